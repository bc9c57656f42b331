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
