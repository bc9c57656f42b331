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

A run of the checks that the stage can move was started first, at d8b1ef0::

    signoff run signoff/nilgiri_xc.toml -D flow=build/flow_r19d -j 8 \
        --only drc,lvs,routing,parasitics,electrical,slack,corners,clocks \
        --out build/signoff_r19d_part

Such a run is no sign-off. It passed ``drc``, ``parasitics``,
``electrical``, ``slack``, ``corners`` and ``lvs`` before the session
ended; ``clocks`` and ``routing`` had not reported.

The whole sign-off run, at 7032a1f, from 17:58 to 20:32 UTC (2 h 34 min)::

    signoff run signoff/nilgiri_xc.toml -D flow=build/flow_r19d -j 8 --record \
        --out build/signoff_r19d

ended in ``SIGNOFF PASS nilgiri_xc: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Excerpts of its log and
``report.json``::

    PASS  bench        18 of 18 items passed, 415 s
    PASS  coverage     4 of 4 items passed, 444 s
    PASS  mutants      2 of 2 items passed, 1397 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    PASS  crossings    9 of 9 items passed, 1740 s
    PASS  power        5 of 5 items passed, 2495 s
    PASS  lvs          7 of 7 items passed, 2662 s
    PASS  drc          3 of 3 items passed, 3307 s
    PASS  electrical   19 of 19 items passed, 3738 s
    PASS  slack        72 of 72 items passed, 3741 s
    PASS  corners      14 of 14 items passed, 3741 s
    PASS  ir           2 of 2 items passed, 3905 s
    PASS  exceptions   3 of 3 items passed, 8642 s
    PASS  clocks       24 of 24 items passed, 8644 s
    PASS  sdc          32 of 32 items passed, 8647 s
    PASS  routing      5 of 5 items passed, 9217 s
    slew/func_a/TT       54.504 ps (at most 60), u_ring_node.in_data[12]$_DFF_P_/CLK; 0 of 26347 pins over
    port_skew/func_a/SS/core  0.030765 ns (at most 0.044444), u_tx_port.tx_data_n[783]$_DFF_P_/CLK
    port_skew/func_a/SS/ring  0.04342 ns (at most 0.2), u_ring_node.ring_out_data[37]$_DFF_P_/CLK
    drop/VDD             2.0651 % (at most 3), 14.5 mV at clock_member_1_falling_hub (168.156, 259.47)
    drop/VSS             1.9927 % (at most 3), 13.9 mV at clock_repeater_4 (255.474, 92.88)
    total                181.8 mW on the run test=workload, mode func_a, corner TT
    figures: setup_slack_ns=0.000544 hold_slack_ns=0.008716 timed_endpoints=1.1626e+05 exceptions=20 excepted_endpoints=600

The ``clocks`` check reads the same clock pin slew, 54.50 ps at
``u_ring_node.in_data[12]``, in every mode, against R19c's 64.1 ps. Worst slack of each scenario, from
the run's ``sta.tsv`` files (ps); register setup and hold, as in the
partial run's table, and the removal checks at the reset synchronizers,
which set the run's ``hold_slack`` figures at SS and TT:

.. code-block:: text

   scenario   setup    hold  removal
   func_a SS   +0.5   +39.3    +36.7
   func_a TT  +78.1   +22.4    +19.1
   func_a FF +103.6    +8.7     +9.6
   func_b SS +254.8   +38.7    +36.7
   func_b TT +307.3   +22.4    +19.1
   func_b FF +331.7    +8.7     +9.6
   shift  SS +474.7   +39.4    +36.7
   shift  TT +514.9   +21.9    +19.1
   shift  FF +534.9    +8.7     +9.6

The worst setup path is member 7's ``fill_below`` to ``u_read.out_data[5]``
in ``func_a`` at SS, and the worst hold path member 2's ``accepted[0]`` to
the aligner's ``g_lane[2].accepted_last[0]`` at FF, as on R19c. The run
recorded its figures in ``runs/signoff.csv`` (e22dd20): power 181.837 mW
and cell area 19,332.5 um2 against R19c's 181.835 mW and 19,332.3 um2,
slack, endpoints and exceptions unchanged.

Release run
~~~~~~~~~~~

After the recorded figures were committed (e22dd20), the release run at
that commit, from 20:33 to 23:30 UTC (2 h 57 min)::

    signoff run signoff/nilgiri_xc.toml -D flow=build/flow_r19d -j 12 --release \
        --out build/signoff_r19d_release

Excerpts of its log::

    PASS  mutants      2 of 2 items passed, 1381 s
    PASS  slack        72 of 72 items passed, 3814 s
    PASS  clocks       24 of 24 items passed, 9871 s
    PASS  routing      5 of 5 items passed, 10600 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nilgiri_xc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release, mutants count the design's own bench alone: 28 of 30
(93.3%) and 19 of 20 control. The survivors are 10 (the member enable's
``hold_count == 2'd3``), 18 (``u_clock_control.g_member[0].u_gate.test_enable``
stuck at 1 at member 3's clock gate's SE pin) and, among the control
mutants, 98 (member 3's ``idle_first``). Survivor 18 is a listed miss: no
test of the bench targets it yet.

Own checks, hand-off views and port latency on R19d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beside the whole run, in a third checkout at 7032a1f whose ``build/flow``
is a linked copy of R19d's folder (every stage up to ``final`` up to date
by content), ``make -k -j3 checks``, then ``THREADS=3 make -k -j 3
handoff`` and ``make check-views port-latency RUN=R19d``:

- ``check-scan``: PASS, 26,316 scan flops in 16 chains of 1,644 or 1,645
  with 9 lock-up latches, shifted in 1,773 cycles at 10 ns.
- ``check-reset``: PASS on ``final.v``, 108,151 instances.
- ``check-switch``: PASS, shortest phase 444.2 / 444.2 / 444.3 ps at SS /
  TT / FF, longest switch 6,687.7 ps, nine PLL B offsets.
- ``check-mux-pulse``: PASS in ``func_a``, ``func_b`` and ``shift`` at SS,
  TT and FF, least margin 358.8 ps (side A's clock gate, low pulse, SS).
- ``check-clock``: FAIL on insertion alone, 390.6 / 310.4 / 268.9 ps at SS /
  TT / FF in ``func_a`` (384.8 / 306.0 / 265.5 ps in ``func_b``) against
  350 ps, at member 3's RAM ``u_high`` clock pin; skew 71.0 / 65.2 / 65.7
  ps. The same figures as R19c: the split leaf is a ring clock leaf.
- ``check-slvt``: PASS, 2.86% of 108,135 logic cells.
- ``check-floorplan``: PASS, 16 items.
- ``check-views``: PASS, 6 views in ``func_a`` and ``func_b``, every pin of
  every group timed at all three corners; in ``func_a`` at SS the groups'
  worst setup / hold read as on R19c except ``ring_link`` (3,323.6 against
  3,321.3 ps) and ``ring_out`` (1,340.6 against 1,338.2 ps setup).
- ``port-latency``: every port register within the tolerance of its clock's
  mean in all 12 cases; the furthest core port register -30.8 / -19.8 /
  -13.5 ps from the clock mean at SS / TT / FF in ``func_a``, the furthest
  ring port register (``ring_out_data[37]``) +43.4 / +36.2 / +32.5 ps.
  ``doc/port_latency.rst`` is now this run's page, and the integration notes
  give R19d's figures.

Layout picture: ``doc/images/r19d_final.png``, drawn by
``scripts/layout_picture.tcl`` from R19d's ``final.odb``.
