R19d: clock pin slew on the routed wires
========================================

R19d lays out the same RTL as R19c (0708ef5, with the repairs of 798ec0e
and da59de0). It is R19c's mux trim database (``eco_mux/8_eco.odb``) with
the clock slew ECO stage of dfa7e6c (``flow/eco_clock_slew.tcl``, ``make
eco-clock-slew``), then the final stage. It was built with ``THREADS=8 make
final`` in a second checkout at dfa7e6c whose ``build/flow`` is R19c's
folder: every stage up to ``eco_mux`` was up to date by content, and only
``eco_clock_slew`` (2,595 s) and ``final`` (83 s) ran.

Why
~~~

R19c's whole sign-off run failed on ``clocks`` alone: three ring registers
on the clock leaf ``clknet_leaf_5_clk_node`` read 61.3 to 64.1 ps of clock
pin slew at TT against 60 ps (``runs/r19c_slew_and_mux_trim.rst``, The
clock pin slew miss). The leaf's wire runs from its ``BUFx24`` at (97.4,
240.6) um down to two clock slew buffers at y = 193.1 um, and no stage after
the ECO stage's estimate-based clock slew step read clock pin slew on routed
wires.

The stage
~~~~~~~~~

The apply step reads the mux trim's database and extraction with TT's
Liberty alone, the wires before ``func_a``'s SDC, and takes every register
clock pin over 57 ps (``ECO_CLOCK_SLEW_TARGET``, 3 ps under the limit). For
each clock net with such a pin, the loads on the side of its slow pins, from
the nearest slow pin's distance to the driver less 5 um outwards, move behind
a ``BUFx12f_ASAP7_75t_SL`` placed at the one of them nearest the driver. From
``build/flow/logs/eco_clock_slew.log``::

    Clock slew ECO: u_ring_node.request_data[27]$_DFFE_PP_/CLK 64.10 ps at TT
    Clock slew ECO: u_ring_node.request_data[26]$_DFFE_PP_/CLK 63.39 ps at TT
    Clock slew ECO: u_ring_node.request_data[30]$_DFFE_PP_/CLK 61.32 ps at TT
    Clock slew ECO: clock_split_buffer_141527 (BUFx12f_ASAP7_75t_SL) at (90.2, 224.6) um drives 6 of the 25 loads of clknet_leaf_5_clk_node, from 23.1 um of the driver at (97.4, 240.6) um
    Clock slew ECO: 1 nets split, 2 nets changed, 1 of them with their wires taken out
    ECO route attempt 1: 0 violations, 25 min
    ECO route: clean after 1 attempts, 29 min

The six loads are ``request_data[26]``, ``[27]``, ``[30]``,
``read_data[22]`` and the two clock slew buffers. The routed result, each
line from a session of its own:

.. code-block:: text

   Clock slew ECO routed, func_a at TT: worst clock pin slew 54.50 ps at u_ring_node.in_data[12]$_DFF_P_/CLK, 0 pins over 60 ps
   Clock slew ECO routed, func_a at TT: worst hold 19.07 ps at u_clock_control.u_core_mux.u_side_a.u_meta/RESETN
   Clock slew ECO routed, func_b at TT: worst clock pin slew 54.50 ps at u_ring_node.in_data[12]$_DFF_P_/CLK, 0 pins over 60 ps
   Clock slew ECO routed, func_b at TT: worst hold 19.07 ps at u_clock_control.u_core_mux.u_side_a.u_meta/RESETN
   Clock slew ECO routed, shift at TT: worst clock pin slew 54.50 ps at u_ring_node.in_data[12]$_DFF_P_/CLK, 0 pins over 60 ps
   Clock slew ECO routed, shift at TT: worst hold 19.07 ps at u_clock_control.u_core_mux.u_side_a.u_meta/RESETN
   Clock slew ECO routed, func_a at SS: worst setup 0.54 ps at u_egress.g_member[7].u_member.u_read.out_data[5]$_DFF_P_/D
   Clock slew ECO routed, func_b at SS: worst setup 254.82 ps at u_tx_port.pull[4]$_SDFF_PN0_/D
   Clock slew ECO routed, shift at SS: worst setup 474.68 ps at u_clock_control.u_core_mux.u_side_a.u_reset_sync.u_sync/D
   Clock slew ECO routed, func_a at FF: worst hold 8.72 ps at u_egress.u_aligner.g_lane[2].accepted_last[0]$_SDFF_PN0_/D
   Clock slew ECO routed, func_b at FF: worst hold 8.72 ps at u_egress.u_aligner.g_lane[2].accepted_last[0]$_SDFF_PN0_/D
   Clock slew ECO routed, shift at FF: worst hold 9.60 ps at u_clock_control.u_core_mux.u_side_a.u_meta/RESETN

Setup and hold read as on R19c's mux trim report to the hundredth of a ps.
Read again at TT with the stage's extraction, the three registers now see
22.1, 21.7 and 18.3 ps, the clock slew buffers' inputs 28.6 and 28.7 ps
(71.2 ps on R19c), and the split buffer's input 43.4 ps. The buffer sets
``request_data[27]``'s clock 24.6 ps later than ``ring_out_data[6]``'s on
the same leaf (236.6 against 212.0 ps at TT); those registers cross to the
core clock under the ring crossing's maximum delay, which ignores clock
latency.

Sign-off on R19d
~~~~~~~~~~~~~~~~

No whole sign-off run has been made on R19d, so R19d is not signed off. A
run of the checks that the stage can move was started at d8b1ef0::

    signoff run signoff/nilgiri_xc.toml -D flow=build/flow_r19d -j 8 \
        --only drc,lvs,routing,parasitics,electrical,slack,corners,clocks \
        --out build/signoff_r19d_part

Such a run is no sign-off (SIGNOFF PARTIAL at best). What it had reported
when the session ended::

    PASS  drc          3 of 3 items passed, 1088 s
    PASS  parasitics   3 of 3 items passed, 2531 s
    PASS  electrical   19 of 19 items passed, 2532 s
    PASS  slack        72 of 72 items passed, 2534 s
    PASS  corners      14 of 14 items passed, 2534 s
    PASS  lvs          7 of 7 items passed, 4150 s

``clocks`` and ``routing`` had not reported: they wait for the timing
group's constraint audits, which take about 40 minutes a mode and were on
``func_a`` at SS at 17:39 UTC. So sign-off's own clock pin slew figure on
R19d is not known; the flow's extraction, which read sign-off's 64.10 ps on
R19c, reads 54.50 ps at worst. Worst slack of each scenario, from the run's
``sta.tsv`` files (ps):

.. code-block:: text

   scenario   setup    hold
   func_a SS   +0.5   +39.3
   func_a TT  +78.1   +22.4
   func_a FF +103.6    +8.7
   func_b SS +254.8   +38.7
   func_b TT +307.3   +22.4
   func_b FF +331.7    +8.7
   shift  SS +474.7   +39.4
   shift  TT +514.9   +21.9
   shift  FF +534.9    +8.7

Not run on R19d: the own checks (``make checks``), the hand-off views and
port latency, the whole sign-off run and a release run. The stage changed
one ring clock leaf and added one buffer; the core clock mux, the scan
chains and the core tree are the cells and wires of R19c, but no check has
been run to show it.

Layout picture: ``doc/images/r19d_final.png``, drawn by
``scripts/layout_picture.tcl`` from R19d's ``final.odb``.
