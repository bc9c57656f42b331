Core clock tree study on the R06 placement
==========================================

The core clock must reach every core sink, the 16 RAM clock pins included,
within 350 ps of either PLL pin and with at most 80 ps of skew, in func_a
and func_b. The tree of commit 011aa4c misses both on its own placement.
This note records the trials that led to commits 5fa5db8 and a3a59c1 and
what is still missing.

Every figure below comes from ``flow/cts_report.tcl`` at SS with the
placement estimate (clock wires at the M6 and M7 resistance), on the
placement of this branch (``5_place.odb`` of commit 011aa4c, unchanged by
every trial). The trials T1 to T7 built the tree with ``flow/cts.tcl`` as it
stood, legalized it and stopped before the timing repairs, so their slacks
are before repair. The baseline and the last two rows are whole ``make cts
THREADS=4`` stage runs, whose setup and hold come from ``logs/cts.log``
after repair (setup at SS, hold at FF).

Cause
-----

The tree of 011aa4c runs the trunk from the OR3 up to the middle of the
die, where a branch buffer for each member gate and one for a shared root
buffer leave from the last repeater. The shared root drives one tree over
6,814 flops that lie in the west band (receive port, crossbar, counters),
along the east edge (transmit port) and around the aligner. That tree puts
eight buffers below its root, and its leaves at the east edge hang on runs
of up to 130 um from the last branch point::

    trunk to the member gates                       113.1    128.7      110
    member gate and leaf tree                       140.8    240.1      100
    trunk and leaves to the shared logic            281.0    354.6      210
    insertion from clk_pll_a, 25830 sinks           325.5    428.8      350
    skew                                                     103.3       80

We walked the built tree and took the arrival at every sink. The latest
sinks are member flops that lie far from the rest of their member (member
7's fill registers beside the aligner at 428.8 ps, reached over an 89 um run
from the last branch point), and the shared flops at the east edge at
426.2 ps. The earliest are member 1's write registers at 325.5 ps.

Trials
------

- T1. The shared flops are split into five regions (the halves of the west
  and east bands, and the centre), found from the RAM edges and the middle
  of the core. Each region has a branch buffer at the trunk end and
  repeaters to the middle of its flops, and gets a tree of its own. The
  shared segment fell by about 60 ps, but the tree builder's clock net
  repair put two buffers on the trunk net towards the member gates, which
  it had moved 80 to 150 um away, and the members got later.
- T2. The member gates get their branch buffers before the tree is built,
  so that the trunk net has only loads beside it, and the root buffer that
  the tree builder puts beside each driver is taken out, with the driver
  moved to its place. Without balancing, the shared regions now end between
  285.5 ps (centre) and 371.9 ps (east), and the members between 316.0 and
  432.4 ps.
- T3. The last trunk repeater was left out, so that the repeater halfway
  up the channel drives the 13 branch buffers directly. It was slower by
  about 12 ps, because the 103 um of wire lies in front of 30 fF of branch
  inputs, and it was taken back.
- T4. T2 with balancing (``flow/cts_balance.tcl``). Each tree is measured
  and gets BUFx4 delay buffers in front of its gate or root repeater up to
  15 ps below the latest sink, and each leaf buffer the same up to 5 ps
  below it. 1,192 delay buffers brought the skew under the limit.
- T5. T4, with every leaf whose latest sink was past 360 ps moved up one
  level onto the input net of its parent buffer. The step ran after the
  trees had been delayed, so 845 of 879 leaves moved, the parents were
  overloaded and the latest sink went to 445.1 ps. It was taken back.
- T6. T4, with each member's sinks split in two by a two-means on their
  locations. Each group gets a root buffer at its centre and its own tree,
  and the gate sits between the two. The groups are 283 to 2,092 sinks
  (member 7: 283 around the aligner at (128, 163) um and 2,092 beside its
  RAMs at (227, 85) um).
- T7. T6 with BUFx12f as the leaf buffer in place of the tree builder's
  BUFx8. The leaf stage was the largest single stage of T2 (median 40.9 ps
  from a leaf buffer input to its sinks, with 30 flops in clusters of 7 by
  11 um), and a BUFx12f drives 23 fF in 24.6 ps against 35.6 ps for the
  BUFx8 (SLVT, SS, 20 ps input slew), at 2.3 fF of input against 0.85 fF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - trunk to gates (ps)
     - gate and leaf tree (ps)
     - shared (ps)
     - insertion (ps)
     - skew (ps)
     - setup / hold (ps)
     - delay buffers
   * - baseline, stage run of 011aa4c
     - 113.1 - 128.7
     - 140.8 - 240.1
     - 281.0 - 354.6
     - 325.5 - 428.8
     - 103.3
     - -1.81 / +9.94
     - none
   * - T1 shared regions
     - 140.9 - 155.4
     - 142.5 - 243.4
     - 220.9 - 305.0
     - 292.6 - 460.5
     - 168.0
     - -118.8 before repair
     - none
   * - T2 gate branches first, root buffers out
     - 117.6 - 141.4
     - 126.7 - 226.4
     - 213.8 - 300.3
     - 285.5 - 432.4
     - 146.9
     - -77.8 before repair
     - none
   * - T3 no end repeater on the trunk
     - 129.3 - 152.8
     - 127.3 - 226.6
     - 225.6 - 312.8
     - 297.3 - 444.7
     - 147.4
     - -77.8 before repair
     - none
   * - T4 T2 with balancing
     - 124.4 - 186.5
     - 140.9 - 226.3
     - 305.4 - 351.5
     - 354.3 - 431.6
     - 77.2
     - -95.9 before repair
     - 1,192
   * - T5 T4 with leaf promotion
     - 124.4 - 186.5
     - 134.2 - 243.1
     - 322.9 - 366.7
     - 339.5 - 445.1
     - 105.7
     - -109.4 before repair
     - 1,596
   * - T6 T4 with member groups
     - 124.7 - 134.4
     - 168.1 - 226.0
     - 307.8 - 349.3
     - 372.0 - 427.5
     - 55.5
     - -136.1 before repair
     - 1,012
   * - T7 T6 with BUFx12f leaves
     - 124.7 - 134.4
     - 175.7 - 225.3
     - 308.8 - 342.1
     - 379.3 - 423.7
     - 44.4
     - -124.1 before repair
     - 996
   * - T6, stage run of 5fa5db8
     - 124.7 - 134.4
     - 168.1 - 226.0
     - 307.8 - 349.3
     - 372.0 - 427.5
     - 55.5
     - +0.50 / +9.96
     - 1,012
   * - T7, stage run of a3a59c1
     - 124.7 - 134.4
     - 175.7 - 225.3
     - 308.8 - 342.1
     - 379.3 - 423.7
     - 44.4
     - +0.67 / +9.88
     - 996

In func_b the stage run of a3a59c1 gives 378.2 to 422.6 ps of insertion from
clk_pll_b and the same 44.4 ps of skew, with +217.8 ps of setup (5fa5db8:
426.3 ps and 55.5 ps). The baseline database was replaced before func_b was
measured on it, so the table has no func_b baseline (R05 differed between
the modes by 0.2 ps). From the report of the stage run of a3a59c1 in
func_a::

    trunk to the member gates                       124.7    134.4      110
    member gate and leaf tree                       175.7    225.3      100
    trunk and leaves to the shared logic            308.8    342.1      210
    insertion from clk_pll_a, 25830 sinks           379.3    423.7      350
    skew                                                      44.4       80
    worst setup slack -11.5 ps, TNS -18.2 ps

The report's own setup estimate was -11.8 ps on the baseline and -2.6 ps
on 5fa5db8. Before repair the stage run of a3a59c1 had -124.1 ps of setup
and -20.4 ps of hold (baseline -91.0 and -39.3 ps). Setup repair added 11
buffers, and hold repair 754 functional and 2,118 scan buffers (baseline
1,167 and 2,739), so the design holds 97,924 cells after the stage against
98,002, with 43,829 um2 of area against 43,722 um2.

The segment budgets of the report no longer apply as they stand, because
the balancing puts delay in front of early trees and leaves wherever they
are. Before balancing (T2) the shared regions take 214 to 300 ps from the
root and the members 127 to 226 ps from their gates.

What is still missing
---------------------

Insertion is about 73 ps over its limit in both modes. Without balancing,
the member trees end latest: after the trunk end, a member sink sits behind
a branch buffer, the gate, a group root, two or three tree levels and a leaf
buffer with 30 flops, about eight stages from the OR3. The shared regions
end 30 to 60 ps earlier. Shorter member trees need the members' flops placed
closer together, which this study did not try:

- We did not run a placement with member fences. The member logic reaches
  both ends of the die by function: member 0's monitor and fill registers
  (about 130 flops) sit beside the aligner at x = 58 to 125 um, its write
  registers spread towards the crossbar, and its read side runs to the
  transmit slice at the east edge. Exclusive fences over the member columns
  would also push the aligner (x = 62 to 104 um in the centre band) and the
  ring node (in the west channel) out of their places, and setup in func_a
  had +1.95 ps at placement in R05 for the longer wires to the aligner and
  crossbar. A fence trial needs regions that leave the centre band and both
  channels to the shared logic.
- The balance cell of ``doc/clock_mux_phase.rst`` adds about 60 ps to the
  mux segment and is not in these figures.
- The placement estimate is optimistic. On R05 the routed tree ended 62 ps
  later than its estimate (456.7 against 518.6 ps), and the balancing is
  made on the estimate, so the routed skew must be checked with
  ``make check-clock`` after routing.

Risks for routing
-----------------

- The 996 delay buffers (BUFx4 SLVT) are placed on the spot of the tree
  or leaf buffer that they feed and moved by legalization. Where they
  raise the local density was not mapped.
- 24 nets now carry the double-width trunk rule on M6 and M7 (12 before),
  among them the repeater chains to the region roots across the west band
  and the centre band.
- Global and detailed routing were not run.

Second round: member gates on the trunk
=======================================

Commit 3471305 puts a BUFx12f at each PLL pin (sign-off's port_buffers),
which adds a stage in front of the mux. This round took the tree of
a3a59c1 with that buffer from 450.7 to 369.2 ps of insertion at SS. Every
figure in it is a placement estimate at the tree stage: clock wires at the
M6 and M7 resistance, late arrivals without derates, from the PLL pin.
Nothing was routed. Setup and hold are the stage's own after its repair
(``logs/cts.log``: setup at SS, hold at FF, both in func_a with both
scenes loaded). The rows marked "func_a SS" were measured with the same
estimate and the same sink list as ``make check-clock-cts``, but in func_a
at SS only. Where both were taken they agreed to 0.1 ps.

Where the insertion went
------------------------

The baseline (stage run of 3471305) read 450.7 ps and 84.0 ps of skew at
SS. The rising-edge sinks ended between 366.8 and 409.1 ps, but the 2,400
falling-edge registers (the RAM write data of every member) ended between
408.5 and 450.7 ps. The OR3x4 of the mux root passes a falling edge 26 ps
later than a rising one (57.4 against 31.8 ps on 103 um of wire), and the
balancing read every sink by its rising edge, so it had put delay buffers
in front of leaves that held the latest falling-edge sinks.

The latest rising-edge path ran through ten stages, three of which cover
no distance (the trunk end with 13 loads, the group root and the delay
buffer)::

    stage (rising edge, SS)                  cell        out ps   wire ps   run um
    port driver of the SDC                   BUFx2          10.8
    port buffer                              BUFx12f        28.6       0.5
    mux side gate                            ICGx2          42.0       0.1
    mux root                                 OR3x4          73.8      12.9      102
    trunk repeater                           BUFx12f       111.4      11.7      102
    trunk end, 13 loads                      BUFx12f       154.3       3.0
    member branch buffer                     BUFx12f       180.5      14.0      114
    member gate, two wires                   ICGx4         246.7      15.0      180
    group root, two tree levels, delay,      BUFx12f       407.1       2.0
    leaf of 30 flops

The member gate drove two wires of 180 um in all with a slew of 102 ps
(67 ps with its wire). The member groups spanned up to 150 um, so the tree
builder's leaves hung 74 to 141 um from their parents (member 6 had a leaf
at the west edge for its write registers).

Trials
------

- T1. The balancing reads each sink by its own edge. The member gates
  become ICGx8DC beside the trunk end, which becomes a BUFx24, and drop
  their branch buffers. Each gate drives a chain to a BUFx24 hub in the
  middle of its member, and the hub feeds the roots of four rising-edge
  and two falling-edge groups found by k-means.
- T2. The south members' gates move to the first trunk repeater, groups
  nearer the gate than the hub are fed by the gate, and a hub within
  160 um is reached in one hop. The four gate inputs on the repeater slowed
  the trunk by 9 ps, so the north members got later.
- T3. T2 with a tap buffer at the first repeater for the south gates. The
  member group trees are built in the flow (BUFx12f leaves over k-means
  clusters of 20 sinks, a BUFx16f level above ten leaves), because the tree
  builder put a level of buffers with three loads each into the
  falling-edge groups.
- T4. The falling-edge sinks form one group per member, whose root stands
  beside the hub. The shared regions are built in the flow too (one leaf of
  the east edge reached a flop 104 um away), so that the tree builder keeps
  only the ring tree. The falling-edge root drove 16 leaves over 130 um
  with a slew of 146 ps, and the legalized delay buffers left balanced
  sinks up to 8 ps past the latest unbalanced one.
- T5. The falling-edge sinks split in two, fed by a second hub buffer
  beside the hub. Six rising-edge groups, leaves of 24 sinks, and the leaf
  balancing stops 12 ps short of the latest sink instead of 5 ps.
- T6. The hub moved half way towards the falling-edge sinks and a root
  drove up to 24 leaves. Members 0 and 1 got later (member 1's group 4 at
  383.2 ps), and the trial was taken back.
- T7. T5 with a root driving up to 24 leaves and member groups over 576
  sinks split in two. Member 0's group of 849 sinks, which needed a
  BUFx16f level, went from 363.9 to 349.3 ps.
- T8. T7 with a repeater half way to a hub beyond 150 um, because the
  clock net repair had split member 3's gate net 32 um from the gate. The
  repeater went up the channel first and across after, and the member 3
  falling-edge sinks ended 1.1 ps later. It was taken back.
- T9. T7 with the shared tree buffers named after their region. From T4
  on they took the name of the chain's last repeater, and the trunk rule,
  which goes by driver name, reached 291 nets, the shared leaves included.
  It now covers 17 nets. The tree is otherwise that of T7.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - commit
     - insertion (ps)
     - skew (ps)
     - setup / hold after repair (ps)
     - delay buffers
   * - baseline
     - 3471305
     - 366.8 - 450.7
     - 84.0
     - +0.67 / +9.88
     - 996
   * - T1
     - 9da8743
     - 352.3 - 393.3
     - 41.0
     - +1.53 / +10.08
     - 741
   * - T2, func_a SS
     - none
     - 344.0 - 394.5
     - 50.5
     - +0.38 / +9.99
     - 1,049
   * - T3
     - 048db70
     - 329.2 - 374.9
     - 45.7
     - +0.12 / +9.84
     - 1,011
   * - T4, func_a SS
     - fc56f28
     - 325.2 - 371.5
     - 46.2
     - +0.81 / +10.07
     - 1,325
   * - T5, func_a SS
     - c7d5702
     - 329.0 - 369.2
     - 40.3
     - +1.11 / +9.93
     - 652
   * - T6, func_a SS
     - none
     - 339.4 - 383.2
     - 43.7
     - +0.67 / +9.90
     - 754
   * - T7
     - 0caa9c8
     - 325.2 - 369.2
     - 44.0
     - +0.43 / +9.93
     - 751
   * - T8, func_a SS
     - none
     - 325.2 - 370.3
     - 45.0
     - +0.43 / +9.89
     - 735
   * - T9
     - 4f2464f
     - 325.2 - 369.2
     - 44.0
     - +0.43 / +9.93
     - 751

All figures are at SS in func_a. From ``make check-clock-cts``:

.. list-table::
   :header-rows: 1

   * - Run
     - SS insertion / skew (ps)
     - TT insertion / skew (ps)
     - FF insertion / skew (ps)
     - func_b SS insertion / skew (ps)
   * - baseline
     - 450.7 / 84.0
     - 351.9 / 69.1
     - 302.0 / 67.6
     - 451.4 / 84.8
   * - T1
     - 393.3 / 41.0
     - 311.1 / 37.0
     - 269.3 / 37.1
     - 393.1 / 40.9
   * - T3
     - 374.9 / 45.7
     - 296.6 / 37.1
     - 255.7 / 40.2
     - 375.3 / 46.2
   * - T7
     - 369.2 / 44.0
     - 290.2 / 39.7
     - 250.1 / 43.7
     - 369.9 / 44.8
   * - T9
     - 369.2 / 44.0
     - 290.2 / 39.7
     - 250.1 / 43.7
     - 369.9 / 44.8

Before repair, setup fell from -124.1 ps (baseline) to between -180 and
-227 ps in every trial. The worst endpoint is a member gate's enable
(``g_member[3].u_gate.u_icg/ENA`` in T4), whose clock now arrives at the
trunk end, about 170 ps before the enable register's own clock. Repair
closed it each time with 1 to 10 buffers and 23 to 42 resized cells.

What is still missing
---------------------

Insertion is about 19 ps over its limit at SS, and about 50 ps over the
320 ps that the tree stage needs, since routing added about 30 ps on R06.
TT and FF pass. The latest sinks are the falling-edge RAM write registers
of the north members, which leave the OR3 26 ps behind the rising edge and
lie at the top of their RAM columns, 350 um of wire from the mux. The
latest path of T7 (member 3, falling edge)::

    stage (falling edge, SS)                 cell        out ps   wire ps   run um
    mux root                                 OR3x4         100.1      13.3      103
    trunk repeater                           BUFx12f       144.1      12.3      104
    trunk end, 9 loads                       BUFx24        194.1       3.4
    member gate                              ICGx8DC       217.3       2.7       32
    clock net repair buffer                  BUFx12f       239.7      18.8      122
    falling-edge hub                         BUFx24        295.7      10.2       88
    falling-edge group root, 8 leaves        BUFx24        340.1       2.9
    leaf of 36 flops                         BUFx12f       367.5       1.7

- Four of its eight stages are fan-out stages that cover no distance (the
  trunk end, the hub, the root and the leaf), at 25 to 40 ps each. At about
  0.35 ps/um for a repeated M6 and M7 wire, the 350 um alone take about
  125 ps. No trial of this shape came under 369 ps.
- The OR3 cannot be made symmetric within the kit. An OR3x2 or OR3x1
  driving a buffer beside it is slower on both edges than the OR3x4 on
  its wire (by the Liberty tables, 4 to 17 ps).
- The PLL pins stand at the south edge at x = 97 to 100 um, and the
  member columns reach the north edge. Pins in the middle of a long edge
  or of the core, or member fences that keep each member's flops in its
  column (the first round's note), change the floorplan and placement and
  were not tried here.
- The balance cell of ``doc/clock_mux_phase.rst`` is still not in these
  figures.

Risks for routing
-----------------

- The member gates moved to the trunk end, so the gating setup check of
  each member enable now relies on the stage's repair. It was not checked
  after routing.
- 17 nets carry the double-width trunk rule on M6 and M7 (24 in the first
  round): the trunk and the nets of its tap, branch buffers and repeaters.
- The trees are built by the flow from k-means clusters, and the tree
  builder only builds the ring tree. Clock net repair still runs on every
  clock net and added one buffer on member 3's gate net.
- Global and detailed routing were not run.
