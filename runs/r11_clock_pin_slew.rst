R11 Clock pin slew in the ECO stage
===================================

R11 is ``make eco`` and ``make final`` on R09's routed database, at 8
threads (the ECO) and 4 (the rest), from commit f77c119. It is R10 with two
more steps in the ECO stage, taken from the ``clocks`` check of R09's whole
sign-off run, which found one register clock pin over 60 ps of slew at TT
(``u_ring_node.read_data[7]$_DFFE_PP_/CLK``, 67.6 ps; R10 gave the same,
67.628 ps, in ``build/signoff_r10``):

- the driver of every clock net with a register clock pin over 60 ps at SS
  is sized up within its family, one step a round;
- a register clock pin still over after that gets a ``BUFx6f`` beside it,
  which the leaf's wire drives.

The clock ECO of ``flow/eco_clock.tcl`` stays off (``ECO_CLOCK=0``), so
that R11 differs from R10 only by these two steps. A run with it was started
first (at commit 894b70e) and stopped by hand in its first route attempt, to
put the clock pin slew in first; it is not recorded.

ECO stage
---------

The repair session, on R09's extraction (``func_a``)::

    worst slack max -29.62     (before)
    Slew: 14 drivers sized up; 0 pins over 320 ps, 0 over 288 ps
    Clock slew round 1: 3 drivers with clock pins over 60 ps at SS
    Clock slew round 1: clkbuf_leaf_7_clk_node BUFx12f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, first pin u_ring_node.read_data[7]$_DFFE_PP_/CLK
    Clock slew round 1: clkbuf_leaf_4_clk_node BUFx12f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, first pin u_ring_node.ring_out_data[2]$_DFF_P_/CLK
    Clock slew round 1: clock_shared_centre_leaf_31 BUFx12f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, first pin u_tx_port.pull[6]$_SDFF_PN0_/CLK
    Clock slew round 2: clkbuf_leaf_7_clk_node BUFx16f_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL, first pin u_ring_node.read_data[7]$_DFFE_PP_/CLK
    Clock slew round 2: clkbuf_leaf_4_clk_node BUFx16f_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL, first pin u_ring_node.ring_out_data[2]$_DFF_P_/CLK
    Clock slew round 3: clkbuf_leaf_7_clk_node (BUFx24_ASAP7_75t_SL) has no larger size, 1 pins over
    Clock slew: clock_slew_buffer_139880 (BUFx6f) in front of u_ring_node.read_data[7]$_DFFE_PP_/CLK on clock_slew_buffer_1_net38752, driven by clkbuf_leaf_7_clk_node
    Clock slew: 0 drivers left with clock pins over 60 ps at SS
    worst slack max 2.92
    worst slack min 10.00
    ECO: 21 trunk nets take a rule of minimum width

``u_ring_node.read_data[7]`` sits at (53.73, 237.06), 82 um from its leaf
buffer at (49.03, 318.87), whose 21 other sinks lie within 24 um of the
buffer; its 100 um leaf wire, mostly on M3, set the slew, so sizing the
buffer up twice did not bring it under 60 ps at SS.

The route took two attempts, as in R10: the first stopped on DRT-1231 at
the same scan enable pin (``u_egress.g_member[1].u_member.u_read.slot_word_n[0][128]``),
the second went 1,471, 101, 51, 19, 5, 0 violations; 44 min for both.
Total wire length is 1,810,005 um. On the stage's extraction after the
route, ``func_a``: setup +2.86 ps, hold +10.10 ps, no slew or capacitance
violator.

A session at TT on ``final.odb`` with the TT parasitics and the ``func_a``
constraints (not sign-off) reads the largest register clock pin slew as
56.1 ps, at ``u_ring_node.ring_out_data[2]``, and 8.5 ps at
``u_ring_node.read_data[7]``.

Own checks
----------

``make check-clock check-switch check-mux-pulse check-slvt check-floorplan``
on R11's ``final.odb`` and parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-clock``
     - fail: insertion 420.1 / 332.4 / 292.5 ps and skew 108.0 / 86.7 / 90.0
       ps at SS / TT / FF in ``func_a`` (``func_b`` 415.9 / 328.6 / 289.0
       and 108.1 / 87.0 / 90.6), against 350 and 80 ps; the same as R10
   * - ``check-switch``
     - pass: shortest phase 444.3 / 444.1 / 444.3 ps, switches within
       6.69 ns, nine PLL B offsets each way
   * - ``check-mux-pulse``
     - pass in ``func_a``, ``func_b`` and ``shift`` at SS, TT and FF; least
       margin 373.6 ps (side A's low pulse at SS)
   * - ``check-slvt``
     - pass: 2.46% of the logic cells are SLVT (R06: 1.44%)
   * - ``check-floorplan``
     - pass, 16 rules
   * - ``check-scan``
     - pass: 26,028 scan flops in 16 chains of 1,626 or 1,627 with 9
       lock-up latches, shifted through every chain in 1,755 cycles of 10 ns
   * - ``check-reset``
     - pass: no control output unknown after any reset, modes A and B

Hand-off views
--------------

``make handoff`` wrote the GDS, netlist, LEF, Liberty of ``func_a`` and
``func_b`` at SS, TT and FF, SPEF and SDC from R11, and ``make check-views``
passes on them (``check_views: PASS, 6 views of nilgiri_xc in func_a,
func_b``). ``make port-latency RUN=R11`` rewrote ``doc/port_latency.rst``:
the rule holds in all 12 cases, the furthest core port register 31.2 ps
before the clock mean at SS in ``func_a`` (44.4 ps allowed), the ring port
registers within 13.9 ps.

Whole sign-off run
------------------

The run started in the session that built R11 was ended by that session's
stop. It was run again on a copy of R11's build folder, so that the next
ECO could use ``build/flow``, at commit 08c8ad7, whose flow files are R11's::

    signoff run signoff/nilgiri_xc.toml -D flow=build/flow_r11 -j 6 --record --out build/signoff_r11

It took 2 h 40 min and ended with::

    SIGNOFF PASS nilgiri_xc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv``. A first start with
``--release --record`` stopped at once, because a release compares its
figures with a record that an earlier run wrote.

.. list-table::
   :header-rows: 1

   * - Check
     - R11 (sign-off)
     - R09 (sign-off, before the ECO)
   * - ``slack``, setup at SS
     - ``func_a`` +2.9 ps, ``func_b`` +272.9 ps, ``shift`` +474.2 ps
     - ``func_a`` -29.6 ps at 34 endpoints
   * - ``slack``, hold
     - ``func_a`` +28.6 / +19.5 / +9.6 ps at SS / TT / FF, ``func_b`` the
       same within 2 ps, ``shift`` +18.3 / +17.4 / +9.6 ps
     - ``shift`` -11.7 ps
   * - ``clocks``
     - 24 of 24: largest clock pin slew 56.1 ps at TT
       (``u_ring_node.ring_out_data[2]``), core port registers within
       31.2 ps of the mean at SS (44.4 ps allowed), ring port registers
       within 13.9 ps
     - clock pin slew 67.6 ps at TT
   * - ``electrical``
     - 19 of 19, no slew or capacitance miss
     - 19 pins over 0.32 ns at SS
   * - ``drc``
     - 0 violations in the judged rules
     - M6.W.3 and M7.W.3 on the trunk
   * - ``ir``, ``power``
     - 2.27% (15.9 mV), 180.7 mW at TT
     - 2.27%, 180.6 mW
   * - ``routing``
     - 0 router violations, 1,810,005 um of wire
     - 0

The timer's pulse-width report lists only its least slack in each mode
(``build/signoff_r11/timing/MODE/SS/min_pulse_width.rpt``), and in none of
them is a mux clock gate's clock pin checked::

    func_a  u_egress.g_member[4].u_member.u_buffer.u_ram.write_data_fall_n[256]$_DFF_N_/CLK (low)  0.055466  0.414291  0.358826 (MET)
    func_b  u_clock_control.u_core_mux.u_side_a.u_sync/CLK (high)  0.049206  0.444401  0.395195 (MET)
    shift   u_clock_control.u_core_mux.u_side_a.u_sync/CLK (high)  0.049206  0.444401  0.395195 (MET)

Sign-off's setup report shows the clock gating checks of the two side
gates met at SS in ``func_a`` (``u_side_a.u_gate.u_icg`` +680.2 ps,
``u_side_b.u_gate.u_icg`` +1,365.3 ps) and in ``func_b``. In ``shift``
the gates' enables are held by case analysis, so no gating check exists. ``make check-mux-pulse`` stands in for the pulse
widths at the gates (``signoff/pending``, clock_switch).

R11 is the first database with SIGNOFF PASS. ``make check-clock`` still
fails on it (insertion and skew above), so ``make checks`` does not pass,
and the release run has not been made.
