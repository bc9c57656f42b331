R19 Group edits with members pulled apart and deep queues
=========================================================

R19 lays out R18's RTL (the group-edit repairs of 798ec0e and the reset
synchronizer bound of da59de0) together with two more repairs to group
edits, at 0708ef5:

.. list-table::
   :header-rows: 1

   * - Bug
     - Failing test (before the change)
     - Cause and change
   * - Members pulled in different cycles lose alignment
     - ``align_hold``: ``hold_pull_skew`` (``GROUP_LOSS_COUNT`` 4, 4 and 3 at
       spacings 181, 64 and 200, no underflow)
     - an order made while one member had delivered an overhead block that
       another had not was carried out in different overhead periods; the
       aligner now makes no order then, nor in the cycle of such a delivery
   * - No group edit with ten or more overhead blocks queued
     - ``align``: ``hold_very_deep`` (reference ``INSERT_COUNT`` 0, one
       underflow and one loss at leads of 19.4, 24 and 10.5 overhead periods)
     - the record of the parts between overhead blocks keeps the newest
       eight, and an older part reported no idle; the read side now also
       reports an allowed idle of the current overhead period that lies seven
       to eleven blocks ahead in its read-ahead queue, at any depth

The read-ahead report does not make the idle report exact: a member whose
queue holds more than nine overhead blocks can still hold an allowed idle
further than eleven blocks ahead that it does not report, and the group then
orders the edit once the idle comes within reach. An exact report at every
depth needs a mark for every place in the 1,024-block queue for each member,
with its set, clear and search logic. By our estimate that is some 15,000 to
25,000 cells for the eight members, against the 17,294 cells left under the
100,000-cell ceiling at 82,706, so it was not taken. The interface
specification states the limit (Group alignment).

The two changes add 1,157 cells in synthesis (82,706 against 81,549). The
outline is fixed, so the starting utilization rose from 46.22% to 46.38%,
which the floorplan check's old tolerance of 0.25 points failed; it now holds
the figure to the requirement's 46% within half a point (7f1ce39).

Flow
----

``THREADS=8 make grt-shift`` from synthesis, then ``THREADS=10 make route``:

.. list-table::
   :header-rows: 1

   * - Stage
     - R19
     - R18c
   * - Synthesis
     - 82,706 cells, 142 s
     - 81,549 cells
   * - Global placement, placement
     - 403 s and 661 s; placed wire 1,569,440 um; setup met on the
       placement estimate
     - 1,552,497 um
   * - Clock tree
     - 648 s; 1,533 hold buffers; setup -0.84 ps, hold +10.04 ps
     - 1,944 hold buffers
   * - Global route
     - 0 overflow after 22 extra congestion iterations (global route 23
       min); before repair setup -198.16 ps (TNS -13,716 ps), 1,096 slew
       misses; after repair setup -32.48 ps (TNS -321.95 ps), hold +9.91 ps,
       44,973 um2; 6,076 s
     - -26.26 ps (TNS -140.21 ps), hold +9.75 ps; 7,135 s
   * - Shift hold at global route
     - +10.3 ps at FF, nothing to repair; 1,326 s
     - 1,065 s
   * - Detailed route (``THREADS=10``)
     - 0 violations after 15 iterations (57,072 after the first),
       1,832,254 um, 1,592,653 vias, about 20.6 GB; 4,296 s
     - 0 after 13 iterations, 1,822,908 um, 1,579,412 vias (``THREADS=14``,
       3,342 s)

Global route
~~~~~~~~~~~~

Read again on the global route database with its own parasitics, 20 of the
21 setup misses at SS in ``func_a`` end at member 7's read register
``out_data`` and start at ``fill_below`` (the worst, -32.5 ps at
``out_data[2]``) or ``fill_above``. Both registers hang on
``clock_member_7_2_leaf_9`` behind the tree stage's balance buffer
``clock_delay_392`` (42.8 ps), so the launch clock arrives at 389.2 ps
against 324.0 ps at the capture:

.. code-block:: text

   15   34.4   33.4   55.1  324.0 ^ clock_member_7_2_root/Y (BUFx24_ASAP7_75t_SL)
    1    2.8   17.3   42.8  366.8 ^ clock_delay_392/Y (BUFx4_ASAP7_75t_SL)
   22   13.1   18.2   20.9  387.7 ^ clock_member_7_2_leaf_9/Y (BUFx12f_ASAP7_75t_SL)
               18.5    1.5  389.2 ^ u_egress.g_member[7].u_member.fill_below$_SDFF_PP0_/CLK
   ...
                           -32.5   slack (VIOLATED)

R18c's remaining miss was the same path behind ``clock_delay_421``. Both
registers keep plenty of margin on their other side: 160.8 and 115.0 ps of
setup at their own inputs and 261.8 and 222.7 ps of hold after them. The
clock ECO (``flow/eco_clock.tcl``, 0a0be5e) therefore gives such a register a
leaf buffer of its own on the delay buffer's input net. A dry run on this
database chose ``fill_below`` (gain about 34.6 ps) and then ``fill_above``;
with both moved, ``fill_below``'s worst path read -10.4 ps on the placement
estimate. The 21st miss is the transmit port's ``pull[0]`` register from
its input port (-21.1 ps), whose input wire takes 153.7 ps through the
``AND2x4`` in front of the register.

ECO stages
~~~~~~~~~~

``THREADS=10 make final`` then ran the ECO stages on the routed database
(the ECO stage at 0a0be5e's clock ECO):

.. list-table::
   :header-rows: 1

   * - Stage
     - R19
     - R18c
   * - ECO, on the routed and extracted database
     - setup -44.69 ps (TNS -300.07 ps) at SS in ``func_a`` before any
       edit; clock ECO: 5 delay buffers out, member 0's falling hub moved,
       7 registers on leaves of their own (below); 627 new, 21 resized, 1
       moved, 567 reconnected and 5 removed cells, 1,864 nets routed clean
       in one attempt (30 min); after its route setup -24.74 ps (TNS -69.26
       ps), hold +8.53 ps, 2 pins over the 320 ps slew limit; 2,578 s
     - -40.51 ps before, -37.80 ps after its route
   * - Vt swap
     - 20 swaps (13 cells L to SL); setup +0.54 ps at SS, hold +8.53 ps at
       FF; 183 s
     - 8 swaps, -13.36 ps
   * - Skew ECO
     - sinks from 331.5 to 406.0 ps at SS, spread 74.6 ps; nothing to move;
       173 s
     - nothing to move
   * - Setup ECO
     - one endpoint under the 5 ps margin (member 7's ``out_data[5]``,
       +0.54 ps); the repair with buffering stopped on ``RSZ-0074`` at the
       net of ``_089380_`` (the first try, at 0a0be5e, failed the stage, and
       so did a second without buffering alone, at ``place19054``'s net);
       from fa3b705 the repair runs again with the ECO stage's flags and
       left +3.41 ps on the estimate of the new wires, by resizing
       ``_089630_`` to ``AO221x2``; its route loop took 38 min for 6 nets
     - resized one cell, swapped pins on three; -19.78 ps once routed
   * - Hold ECO, on the setup ECO's database
     - no hold endpoint under 0 ps in any of its reports (``func_b`` at FF
       +8.72 ps, ``shift`` at FF +9.61 ps, TT +19.36 ps, SS +36.73 ps),
       but setup -1.31 ps at SS in ``func_a`` at the same ``out_data[5]``, so
       the stage failed as on R18c
     - failed on -19.78 ps
   * - Hold ECO, on the skew ECO's database (``ECO_SETUP=0``, a846bbb)
     - 0 hold endpoints under 5 ps at FF in ``func_a``, so nothing to
       repair; routed reports: hold +8.72 ps (``func_a`` and ``func_b`` at
       FF), +9.61 ps (``shift`` at FF), +19.36 ps (TT), +36.73 ps (SS);
       setup +0.54 ps at SS in ``func_a`` (member 7's ``out_data[5]`` from
       ``fill_below``)
     - not reached
   * - Final
     - ``final.odb`` and ``final.gds``, 129 s; 108,134 logic cells (44,711
       RVT, 60,332 LVT, 3,091 SLVT)
     - not reached

The clock ECO's new step chose these registers, each fed from a new
``BUFx4`` (``clock_launch_1`` to ``_7``) on the input net of the delay
buffers above its old leaf:

.. code-block:: text

   member 7 fill_below      launch -44.7 ps, gain about 21.0 ps, input setup 147.4 ps, hold after 132.0 ps
   member 0 fill_above      launch -19.7 ps, gain about 33.1 ps, input setup 124.6 ps, hold after 123.9 ps
   member 0 in_data_n[57]   launch  -5.9 ps, gain about 31.3 ps, input setup 483.2 ps, hold after 211.7 ps
   member 7 fill_above      launch -17.5 ps, gain about 21.4 ps, input setup 112.3 ps, hold after 110.2 ps
   member 0 pending_insert  launch  -6.9 ps, gain about 29.9 ps, input setup 176.0 ps, hold after 119.1 ps
   member 7 pending_insert  launch  -8.8 ps, gain about 19.9 ps, input setup 185.3 ps, hold after 114.7 ps
   member 0 pending_delete  launch  -5.7 ps, gain about 29.9 ps, input setup 147.5 ps, hold after 141.4 ps

Member 0's ``fill_below`` stayed, with 15.2 ps of setup at its input. After
the ECO route the worst path was still member 7's ``fill_below`` to
``out_data[5]`` (-24.7 ps), now launched at 338.6 ps through
``clock_launch_1``; its data path crosses an ``OAI22x1`` that drives 22.9 fF
at 210 ps of slew. The Vt swap stage then met setup on the stage's own
report.

The ECO stage's slew step sized up 10 drivers, but two pins stay over the
320 ps limit at SS, because their drivers have no larger size in their
threshold voltage: ``_118691_`` (``AOI22x1_ASAP7_75t_L``, 333.1 ps) and
the input of ``wire37844`` (344.5 ps). No later stage repairs slew, so
these two stand open for sign-off's ``electrical`` check.

Own checks on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-slvt check-floorplan check-clock``:

- ``check-slvt``: PASS, SLVT 2.86% of the logic cells (limit 25%).
- ``check-floorplan``: PASS, 16 of 16 rules; starting utilization 46.38%,
  placed 49.98% with taps, 16 chains of 1,644 to 1,645 flops.
- ``check-clock``: FAIL on insertion alone, as on R15 and R17 (the
  ``clock_tree`` row of ``signoff/pending``). From the PLL pin, on the
  final extraction of each corner:

  .. code-block:: text

     mode    corner insertion ps  skew ps  earliest ps
     func_a  SS        386.7       71.0      315.7
     func_a  TT        307.8       65.2      242.6
     func_a  FF        267.1       65.7      201.4
     func_b  SS        384.8       71.0      313.7
     FAIL: func_a SS: insertion 386.7 ps at u_egress.g_member[3].u_member.u_buffer.u_ram.u_high/clk

  Skew is within 80 ps at every corner in both modes; insertion misses
  350 ps at SS by 36.7 ps (R15: 382.8 ps, R17: 384.3 ps).

Not run on R19: ``check-scan``, ``check-reset``, ``check-switch``,
``check-mux-pulse``, the hand-off views and the port latency.

Sign-off timing, partial
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/nilgiri_xc.toml --only timing --out
build/signoff_r19_timing -j 8`` at a846bbb on R19's final database was
still timing ``func_b`` at TT when the session ended, so it gave no verdict.
Its per-scenario reports, read as they were written (worst slack in ns;
pins over the 320 ps slew limit):

.. code-block:: text

   scenario    setup    hold     slew over
   func_a SS   0.0005   0.0367   _118691_/Y, wire37844/A
   func_a TT   0.0781   0.0194
   func_a FF   0.1036   0.0087
   func_b SS   0.2555   0.0367   _118691_/Y, wire37844/A
   func_b FF   0.3312   0.0087
   shift  SS   0.4744   0.0367   _118691_/Y, wire37844/A
   shift  TT   0.5143   0.0194
   shift  FF   0.5350   0.0087

Setup and hold are met in every scenario read, with +0.5 ps at the worst
(member 7's ``out_data[5]`` from ``fill_below``, as in the flow) and +8.7 ps
of hold at FF. The ``electrical`` check would fail on the two slew pins.
The clock, constraint and exception checks of the group were not read.

Routed layout
~~~~~~~~~~~~~

.. image:: ../doc/images/r19_route.png

The routed database, drawn by ``scripts/layout_picture.tcl`` from
``7_route.odb``. The final database (``doc/images/r19_final.png``) looks the
same at this scale.
