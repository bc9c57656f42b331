R10 ECO stage on R09's routed database
======================================

R10 is the ECO stage run on R09's routed database (``build/flow/7_route.odb``
of commit dd6e89e), with the stage as committed in e10f244, at 8 threads.
Its database is R09's with the ECO's cells and wires; the placement, tree
and every other net are R09's.

The stage ran three times this session. The first stopped in its repair on
RSZ-0074 (below); the second was stopped by hand in its second route
attempt, once R09's whole sign-off run had shown the trunk's width rule
breaking the deck; the third is the one recorded here.

Whole sign-off run on R09
-------------------------

The session began with a whole sign-off run on R09's routed database
(``signoff run signoff/nilgiri_xc.toml -j 6 --record``, ``final.odb`` of
commit dd6e89e, configuration of commit 9ff70be), beside the ECO work.
Its results are in the section `Whole run on R09`_ below. One of them
changed the ECO before it was run: ``drc`` failed on M6.W.3 (30 markers)
and M7.W.3 (2 markers), "width may not be an even integer multiple of its
minimum width", at (254.70, 269.84), (26.52, 223.12) and (246.29, 89.46)
among others. A session on the database put these markers on the nets of
``clock_repeater_10``, ``clock_repeater_8`` and near ``clock_repeater_3``,
all of them among the 21 trunk nets that ``flow/cts.tcl`` gives the
``clock_trunk`` rule, with double width (64 nm) and double spacing on M6
and M7. The technology LEF's width table for M6 and M7 allows 32, 160, 288,
416 and 544 nm only, so a double-width wire is not legal there. The router
does not check that table.

ECO stage
---------

What the stage does now (``flow/eco.tcl``, ``flow/eco_route.tcl``):

- **Setup** on the extracted wires, by resizing and pin swaps only.
- **Slew.** ``repair_design`` stopped the first run with RSZ-0074 ("Failed
  to build tree from global routes for pin load_slew31541/Y ... found route
  to 1 pins, expected 50"): the incremental global route of a routed
  database does not reach every pin of a net that it would buffer. The
  stage now sizes up the driver of every net with a pin over 90% of the
  0.32 ns limit, within its cell family, one step a round.
- **Ring inputs in shift.** In ``shift`` the ring inputs are timed against
  the scan clock's mean arrival, and R09's sign-off read -11.7 ps of hold
  there from ``ring_in_data`` to ``u_ring_node.in_data``, while ``func_a``
  held the same paths. The ``func_a`` hold repair therefore lowers the
  ring inputs' minimum input delay by 40 ps and sets it back after.
- **Hold** in ``func_a`` at FF, then on the scan inputs, as before.
- **Trunk rule.** A non-default rule whose width on a layer is an even
  multiple of the layer's minimum is replaced on its nets by a rule of
  minimum width with the same spacing, and those nets are routed again.
  ``flow/cts.tcl`` gives the trunk double spacing at minimum width from
  now on, so that on a new build this step finds nothing.
- **Detailed route**, one OpenROAD session per attempt. R09's ECO had
  stopped on DRT-1231 and then run the second attempt in the same
  session, which started from the first attempt's 542 violations and held
  them for 64 iterations without working on them. Each attempt now reads
  the database that the one before wrote. An attempt that stops on DRT-1231
  releases the nets of the cell named; one that ends with violations
  releases the nets that its DRC report names; at most four attempts.

The repair, in the flow timer on R09's extraction (``func_a``, SS and FF
scenes)::

    worst slack max -29.62     (before)
    worst slack min 1.77
    [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
    Slew round 1: 47 pins over 288 ps
    Slew round 2: 0 pins over 288 ps
    Slew: 14 drivers sized up; 0 pins over 320 ps, 0 over 288 ps
    Ring input hold in func_a, SS: 14.5 ps at u_ring_node.in_data[43]$_DFF_P_/D
    Ring input hold in func_a, FF: 9.9 ps at u_ring_node.in_data[43]$_DFF_P_/D
    Ring input hold with the shift allowance, SS: -25.5 ps at u_ring_node.in_data[43]$_DFF_P_/D
    Ring input hold with the shift allowance, FF: -30.1 ps at u_ring_node.in_data[43]$_DFF_P_/D
    Ring input hold in func_a after the repair, SS: 75.7 ps at u_ring_node.in_data[8]$_DFF_P_/D
    Ring input hold in func_a after the repair, FF: 50.1 ps at u_ring_node.in_data[53]$_DFF_P_/D
    worst slack max 2.92
    worst slack min 10.00
    Rule clock_trunk has an even width multiple; its nets take clock_trunk_spaced (spacing M6 *2 M7 *2)
    ECO: 21 trunk nets take a rule of minimum width
    ECO: 407 new, 18 resized, 0 moved, 376 reconnected, 0 removed cells, 1260 nets changed, 398 of them with their wires taken out
    ECO: 1267 nets to route, 7 of them not changed by the ECO
    ECO repair session: 3 min

The 14 drivers sized up are 11 scan flops (``SDFHx1`` to ``SDFHx2``, most
of them members' ``u_write.in_data_n`` registers driving the next flop's
scan input), two buffers and one ``AND3``. All 407 new cells are
``BUFx2`` hold buffers; the 376 reconnected cells are the loads that moved
onto their nets.

The route::

    ECO route attempt 1: 1267 nets without wires, 0 of them without a guide
    [ERROR DRT-1231] Pin u_egress.g_member\[1\].u_member.u_read.slot_word_n\[0\]\[128\]$_DFF_P_/SE does not have access point
    ECO route attempt 1: access u_egress.g_member\[1\].u_member.u_read.slot_word_n\[0\]\[128\]$_DFF_P_ 5
    ECO route attempt 2: 1272 nets without wires, 0 of them without a guide
    [INFO DRT-0199]   Number of violations = 1462.
    [INFO DRT-0199]   Number of violations = 117.
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 0.
    ECO route: clean after 2 attempts, 47 min

The first attempt stops at the same scan enable pin as in R09's ECO, a flop
that the ECO does not change, after its first pass (about 20 minutes). The
second attempt, in a session of its own, converges in five passes. Total
wire length is 1,809,992 um (R09: 1,809,431 um), peak memory 22.5 GB.

After the route, on the stage's own extraction (``func_a``)::

    worst slack max 2.74
    worst slack min 10.10

and ``report_check_types -max_slew -max_capacitance -violators`` lists
nothing.

.. image:: ../doc/images/r10_final.png
   :alt: R10 routed layout

*Routed layout of R10 (``scripts/layout_picture.tcl`` on ``final.odb``).*

Own checks on the ECO database
------------------------------

``final.odb`` was written from the ECO database by ``flow/final.tcl``, and
each corner's parasitics by ``flow/views_parasitics.tcl``, in a build folder
of their own (``FLOW_DIR=build/flow_r10``), because R09's ``final.odb`` was
under the whole sign-off run at the time. The checks are the scripts that
``make check-clock``, ``make check-switch`` and ``make check-mux-pulse``
run, on that folder.

``check_clock_tree.py`` (extracted SPEF, no derates, RAM clock pins
counted):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - R09 insertion / skew (ps)
     - R10 insertion / skew (ps)
     - R10 earliest (ps)
   * - func_a SS
     - 420.3 / 105.3
     - 420.1 / 108.0
     - 312.0
   * - func_a TT
     - 333.5 / 87.6
     - 332.4 / 86.7
     - 245.7
   * - func_a FF
     - 293.6 / 91.0
     - 292.5 / 90.0
     - 202.5
   * - func_b SS
     - 416.1 / 105.4
     - 415.9 / 108.2
     - 307.7
   * - func_b TT
     - 329.8 / 87.9
     - 328.6 / 87.0
     - 241.7
   * - func_b FF
     - 290.2 / 91.6
     - 289.0 / 90.6
     - 198.4

CLOCK TREE FAIL on every row. The ECO changed the tree only by the trunk
rule (minimum width instead of double width on 21 nets); the earliest sinks,
the ``tx_data`` launch registers at the east edge, came 2.9 ps earlier at
SS.

Where the spread comes from, read from the same figures:

.. list-table::
   :header-rows: 1

   * - Corner
     - Every sink but members 3 and 4's falling-edge and RAM clock pins
     - Member 3, falling edge and RAM
     - Member 4, falling edge and RAM
   * - SS
     - 312.0 to 390.2 ps (78.2)
     - 389.1 to 407.2 ps
     - 370.2 to 420.1 ps
   * - TT
     - 245.7 to 313.8 ps (68.0)
     - 313.9 to 332.4 ps
     - 288.6 to 329.8 ps
   * - FF
     - 202.5 to 274.7 ps (72.2)
     - 274.8 to 292.5 ps
     - 245.3 to 281.7 ps

A timing session on R09's routed database (``report_checks -format
full_clock_expanded`` to the D pins of the latest registers, no derates)
gave the clock paths behind these groups. Member 4's falling-edge group
reaches its root from the falling hub through ``clock_delay_27``, ``_28``
and ``_29`` in series, 66.2, 25.7 and 25.8 ps, which the tree stage had put
in to balance the group on its estimate. Member 3's falling hub
(``clock_member_3_falling_hub``, BUFx24 at (72.95, 265.95)) sits with the
member's rising hub at the member gate, and drives roots at (88.07, 256.77)
and (88.88, 335.07); its routed net has 217 um of wire (88.1 um on M5, 24.0
on M6, 97.0 on M7) for a span of 85 um, and the far root's output comes
93.4 ps after the hub's. Member 4's falling hub net has 171 um for 86 um.
The next run's ECO takes these on (``flow/eco_clock.tcl``).

``sim_clock_switch.py`` on ``final.v`` with the routed SDF, nine PLL B
offsets each way::

    corner SS  shortest phase 444.3 ps (limit 444), longest switch 6686.0 ps (limit 12800), 9 runs
    corner TT  shortest phase 444.1 ps (limit 444), longest switch 6661.5 ps (limit 12800), 9 runs
    corner FF  shortest phase 444.3 ps (limit 444), longest switch 6647.7 ps (limit 12800), 9 runs
    CLOCK SWITCH PASS

``check_mux_pulse.py`` (``func_a``, ``func_b`` and ``shift`` at SS, TT and
FF): MUX PULSE WIDTH PASS. The least margin is side A's low pulse at SS,
437.5 ps against the kit's 63.9 ps; the scan gate, clocked only in
``shift``, keeps 4,953 ps.

``port_latency.py`` (``doc/port_latency.rst``, generated for R10): every
port register lies within 5% of its clock's period of the clock mean in all
12 cases. The furthest core port register is 31.1 / 19.7 / 16.5 ps before
the mean at SS / TT / FF in ``func_a`` (tolerance 44.4 ps); the ring port
registers are within 11.3 ps (tolerance 200 ps).

Whole run on R09
----------------

``signoff run signoff/nilgiri_xc.toml -j 6 --record`` on R09's routed
database (``final.odb`` of commit dd6e89e, no ECO), from commit 9ff70be,
ran to its end in 10,702 s (2 h 58 min)::

    SIGNOFF FAIL nilgiri_xc (not signed off): 24 passed; failed: drc; open: slack, clocks, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R09
   * - lock, size, design, structure, bench, coverage, equiv, rtl, gatesim,
       mutants, crossings, placement, grid, power, macros, parasitics,
       corners, lvs, ir, exceptions, constrained, sdc, routing, goals
     - pass (24 checks)
   * - drc
     - fail: M6.W.3 (30 markers) and M7.W.3 (2) on the trunk's
       double-width wires, in the 193 of 962 windows that the deck ran on
   * - slack
     - open: ``func_a`` SS setup -29.6 ps at 34 endpoints; ``shift`` hold
       -11.7 / -6.5 / -4.3 ps at SS / TT / FF from ``ring_in_data`` to
       ``u_ring_node.in_data``; hold in ``func_a`` and ``func_b`` met at
       every corner
   * - electrical
     - open: 19 pins over the 0.32 ns slew limit at SS in every mode, worst
       ``place21370/A`` at 0.382 ns
   * - clocks
     - open, 21 of 24 items: the tree item and the port register item
       pass; one clock pin is over 60 ps of slew at TT in every mode,
       ``u_ring_node.read_data[7]$_DFFE_PP_/CLK`` at 67.6 ps (R07: 193
       pins, 188.3 ps)
   * - record
     - 17 figures written to ``runs/signoff.csv`` (R09's, before the ECO)

The core port registers now lie within 44.4 ps of the core clock's mean
arrival at every corner (R07: 44.6 ps at SS, 1 register over), and every
core clock pin is within 60 ps of slew at TT. The 24 passing checks include
those that judge the RTL and bench (bench, coverage, mutants, gatesim, rtl,
equiv). The RTL's last change, the mux root cells (46c39b8 to d03f227), came
after R06's whole run, so these are the first whole-run results on it.

Sign-off on the ECO database
----------------------------

``signoff run signoff/nilgiri_xc.toml --only slack,clocks,electrical,drc,routing
-D flow=build/flow_r10 --out build/signoff_r10 -j 5`` on R10's ``final.odb``:

::

    PASS  drc          3 of 3 items passed, 2336 s
    FAIL  electrical   19 of 20 items passed, 3649 s
            fail pending/*: nothing fails under the pending row nilgiri_xc:electrical: remove the row
    FAIL  slack        72 of 73 items passed, 3652 s
            fail pending/*: nothing fails under the pending row nilgiri_xc:slack: remove the row

Every slack and electrical item passes; the two checks fail only on their
pending rows, which R09's misses had put there and which are now removed.
The ``drc`` check no longer finds M6.W.3 or M7.W.3 in its windows. Worst
slack by mode and corner, from the sign-off timer's tables of this run
(``build/signoff_r10/timing/MODE/CORNER/{setup,hold}.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
     - R09 (before the ECO)
   * - func_a
     - +2.7 / +92.6 / +121.2
     - +30.6 / +19.5 / +9.8
     - setup -29.6 at SS, hold +3.6 at FF
   * - func_b
     - +270.9 / +320.9 / +348.3
     - +29.4 / +19.5 / +9.8
     - hold +3.6 at FF
   * - shift
     - +474.2 / +514.7 / +534.7
     - +18.0 / +17.4 / +9.7
     - hold -11.7 / -6.5 / -4.3
