R19b and R19c: slew by threshold voltage, and the mux phase trim
================================================================

R19b and R19c lay out the same RTL as R19 (0708ef5, with the repairs of
798ec0e and da59de0) from R19's routed database (``7_route.odb``, built at
a846bbb and unchanged since). They differ from R19 only in the stages after
detailed routing:

- R19b: the ECO stage again with the slew step of 95b7817, which takes a
  faster threshold voltage for a driver that has no larger size, then the
  Vt swap, skew ECO, hold ECO and final stages (``THREADS=10 make final`` at
  6edb41c, in ``build/flow``).
- R19c: R19b's hold ECO database with the mux trim stage of 5405a54
  (``flow/eco_mux.tcl``), then the final stage (``THREADS=6 make final`` in
  a second checkout at 5405a54 whose ``build/flow`` is a copy of R19b's
  folder, so that every stage before the trim was up to date by content and
  only ``eco_mux`` and ``final`` ran).

Why
~~~

R19's final database had two pins over the 320 ps slew limit at SS, on one
net: ``_118691_/Y`` (``AOI22x1_ASAP7_75t_L``, 333.1 ps) and the input of the
repeater ``wire37844`` (344.5 ps) that it drives over 56 um (24.8 fF of
wire). The flow's extraction gives the same figures as sign-off's on that
database. ``AOI22x1`` is the largest size of that cell.

R19b's own ``make check-switch`` then failed at TT: PLL A's high phase at
the core clock mux's output was 443.9 ps in every one of the nine runs
(limit 444 ps; 444.0 ps at SS and 444.3 ps at FF). The balance of the mux
path is set by the sizes and threshold voltages of its four cells and by
their wires, and R19 is a new placement and tree
(``doc/clock_mux_phase.rst``, Trim on each layout).

R19b
~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - R19b
     - R19
   * - ECO
     - setup -44.69 ps before any edit, as R19; clock ECO as R19 (7
       registers on leaves of their own); slew step: 13 drivers sized up,
       among them ``_118691_`` from ``AOI22x1_ASAP7_75t_L`` to
       ``AOI22x1_ASAP7_75t_SL`` (``Slew round 1``), 0 pins over 320 ps and
       4 over 288 ps before the route; after its route setup -24.74 ps,
       hold +8.53 ps; 2,873 s
     - the same setup; the slew step left the two pins over 320 ps
   * - Vt swap
     - 20 swaps (7 R to L, 13 L to SL); setup +0.54 ps at SS, hold +8.53 ps
       at FF; 215 s
     - the same figures
   * - Skew ECO
     - sinks from 331.5 to 406.0 ps, spread 74.6 ps, nothing to move; 205 s
     - the same
   * - Hold ECO
     - no endpoint under 5 ps; routed reports: hold +8.72 ps at FF in
       ``func_a`` and ``func_b``, +9.61 ps in ``shift``, +19.36 ps at TT,
       setup +0.54 ps at SS (member 7's ``out_data[5]`` from
       ``fill_below``); 918 s
     - the same
   * - Final
     - 108,134 logic cells; 158 s
     - 108,134

On R19b's ECO database the net of ``_118691_`` reads 286.3 ps at the driver
and 299.8 ps at ``wire37844/A`` (rising, SS, the flow's extraction), against
333.1 and 344.5 ps on R19.

A whole sign-off run on R19b's final database (``signoff run
signoff/nilgiri_xc.toml -j 8 --record --out build/signoff_r19b`` at
1c86485) passed 21 checks (``lock``, ``size``, ``structure``, ``design``,
``equiv``, ``grid``, ``rtl``, ``bench``, ``coverage``, ``placement``,
``lvs``, ``macros``, ``crossings``, ``gatesim``, ``drc``, ``mutants``,
``power``, ``parasitics``, ``electrical``, ``slack``, ``corners``) and was
stopped after 7,041 s, before ``ir``, ``clocks`` and ``routing``, once R19c
had replaced R19b; it gave no verdict. Its ``electrical`` check found no pin
over the slew limit in any mode or corner; the worst slew in ``func_a`` at
SS was 303.2 ps at ``_101230_/A1``.

Own checks on R19b's final database (``THREADS=3 make -k -j 2 checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - R19b
   * - ``check-scan``
     - PASS: 16 chains of 1,644 or 1,645 flops, 26,316 scan flops, 1,773
       shift cycles
   * - ``check-reset``
     - PASS, 108,150 instances
   * - ``check-switch``
     - FAIL at TT: high phase 443.9 ps in all nine runs (SS 444.0 ps, FF
       444.3 ps; switches within 6.69 ns)
   * - ``check-mux-pulse``
     - PASS in ``func_a``, ``func_b`` and ``shift`` at SS, TT and FF
   * - ``check-clock``
     - FAIL on insertion alone: 386.7 / 307.8 / 267.1 ps at SS / TT / FF in
       ``func_a``, skew 71.0 / 65.2 / 65.7 ps (``func_b`` 384.8 ps, 71.0 ps)
   * - ``check-slvt``
     - PASS, 2.86%
   * - ``check-floorplan``
     - PASS, 16 of 16

R19c: the mux trim
~~~~~~~~~~~~~~~~~~

The trim stage timed the path from ``clk_pll_a`` to the mux output for
1,944 sets of masters at SS, TT and FF, each in a session of its own, on
R19b's hold ECO database. The cells in place read 444.03 / 443.89 / 444.34
ps, the simulated phases. It chose the set with the largest least margin
within 4 ps of rising arrival::

    Mux trim: now BUFx12f_ASAP7_75t_SL + ICGx6p67DC_ASAP7_75t_SL + NOR3x1_ASAP7_75t_SL + NOR2x2_ASAP7_75t_SL,
      SS high 444.03 ps, TT high 443.89 ps, FF high 444.34 ps, least margin -0.11 ps
    Mux trim: chosen BUFx10_ASAP7_75t_SL + ICGx4DC_ASAP7_75t_L + NOR3x1_ASAP7_75t_SL + NOR2x2_ASAP7_75t_SL,
      SS high 444.62 ps, TT high 444.11 ps, FF high 444.23 ps, least margin 0.11 ps,
      rising arrival moved by up to 3.33 ps
    Mux trim: 5 nets changed, 5 of them with their wires taken out
    ECO route: clean after 1 attempts, 38 min

Its routed reports, each in a session of its own:

.. code-block:: text

   Mux trim routed, SS: high 444.66 ps, low 444.23 ps, rising arrival 93.49 ps
   Mux trim routed, TT: high 444.19 ps, low 444.70 ps, rising arrival 67.20 ps
   Mux trim routed, FF: high 444.30 ps, low 444.59 ps, rising arrival 52.35 ps
   func_a at SS: worst setup 0.54 ps at u_egress.g_member[7].u_member.u_read.out_data[5]
   func_b at SS: worst setup 254.82 ps
   shift at SS: worst setup 474.68 ps
   func_a at FF: worst hold 8.72 ps at u_egress.u_aligner.g_lane[2].accepted_last[0]
   func_b at FF: worst hold 8.72 ps at u_egress.u_aligner.g_lane[2].accepted_last[0]
   shift at FF: worst hold 9.60 ps at u_clock_control.u_core_mux.u_side_a.u_meta/RESETN
   func_a at TT: worst hold 19.07 ps at u_clock_control.u_core_mux.u_side_a.u_meta/RESETN

The port buffer and the side A gate moved the mux output's rising arrival,
and with it every core sink, by +3.87 / +2.59 / +1.80 ps at SS / TT / FF.
No set of the 1,944 had more than 0.20 ps of least margin, and TT is the
shortest phase in every set, so the margin at TT stays thin (0.19 ps
routed).

Own checks on R19c
~~~~~~~~~~~~~~~~~~

``THREADS=2 make -k -j 2 checks`` in the second checkout, on R19c's final
database:

.. list-table::
   :header-rows: 1

   * - Check
     - R19c
   * - ``check-scan``
     - PASS: 16 chains, 26,316 scan flops, longest 1,645, 1,773 shift cycles
   * - ``check-reset``
     - PASS, 108,150 instances
   * - ``check-switch``
     - PASS: shortest phase 444.2 / 444.2 / 444.3 ps at SS / TT / FF in
       nine PLL B offsets each, switches within 6.69 / 6.66 / 6.65 ns
   * - ``check-mux-pulse``
     - PASS in ``func_a``, ``func_b`` and ``shift`` at SS, TT and FF; least
       margin 358.8 ps (side A gate's low pulse in ``func_a`` at SS, against
       the ``ICGx4DC`` arc of 78.4 ps)
   * - ``check-clock``
     - FAIL on insertion alone: 390.6 / 310.4 / 268.9 ps at SS / TT / FF in
       ``func_a`` (``func_b`` 384.8 / 306.0 / 265.5 ps), skew 71.0 / 65.2 /
       65.7 ps in both modes; the trim added 3.9 ps at SS
   * - ``check-slvt``
     - PASS, 2.86% of the logic cells
   * - ``check-floorplan``
     - PASS, 16 of 16 (starting utilization 46.38%, placed 49.98%)

Whole sign-off run on R19c
~~~~~~~~~~~~~~~~~~~~~~~~~~

A first run (``-j 7``, started at 5405a54 at 06:52 UTC) passed 22 checks
and was ended by the end of its session during the constraint audits, with
no verdict. The whole run was then made again on the same database, at
fd4140e, from 11:21 UTC::

    signoff run signoff/nilgiri_xc.toml -D flow=build/flow_r19c -j 8 --record \
        --out build/signoff_r19c

It took 13,195 s and ended in SIGNOFF FAIL, on ``clocks`` alone::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 74 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  placement    4 of 4 items passed, 569 s
    PASS  bench        18 of 18 items passed, 720 s
    PASS  rtl          7 of 7 items passed, 821 s
    PASS  coverage     4 of 4 items passed, 822 s
    PASS  gatesim      24 of 24 items passed, 2514 s
    PASS  drc          3 of 3 items passed, 3073 s
    PASS  mutants      2 of 2 items passed, 3183 s
    PASS  lvs          7 of 7 items passed, 4294 s
    PASS  power        5 of 5 items passed, 4522 s
    PASS  crossings    9 of 9 items passed, 4689 s
    PASS  grid         7 of 7 items passed, 5229 s
    PASS  parasitics   3 of 3 items passed, 5592 s
    PASS  electrical   19 of 19 items passed, 5592 s
    PASS  slack        72 of 72 items passed, 5602 s
    PASS  corners      14 of 14 items passed, 5602 s
    PASS  macros       11 of 11 items passed, 7799 s
    PASS  exceptions   3 of 3 items passed, 12452 s
    PASS  constrained  26 of 26 items passed, 12453 s
    FAIL  clocks       21 of 24 items passed, 12454 s
            fail slew/func_a/TT: 64.102 ps (at most 60), u_ring_node.request_data[27]$_DFFE_PP_/CLK; 3 of 26347 pins over
            fail slew/func_b/TT: 64.102 ps (at most 60), u_ring_node.request_data[27]$_DFFE_PP_/CLK; 3 of 26347 pins over
            fail slew/shift/TT: 64.102 ps (at most 60), u_ring_node.request_data[27]$_DFFE_PP_/CLK; 3 of 26347 pins over
    PASS  sdc          32 of 32 items passed, 12456 s
    PASS  ir           2 of 2 items passed, 12739 s
    PASS  routing      5 of 5 items passed, 13195 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL nilgiri_xc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

R19c is therefore not signed off. Its figures, as the run wrote them to
``runs/signoff.csv``: setup +0.544 ps, hold +8.716 ps, power 181.835 mW,
82,690 synthesised cells, cell area 19,332.3 um2, wire 1,833,020 um,
116,259 timed endpoints.

Worst slack of each scenario, from its ``sta.tsv`` (ps), the same in both
runs:

.. code-block:: text

   scenario   setup    endpoint                                   hold    endpoint
   func_a SS   +0.5    member 7 out_data[5] (from fill_below)     +39.4   u_rx_port.lane_data[264]
   func_a TT  +78.0    u_tx_port.pull[0]                          +22.4   u_reg_bank.u_request_sync.u_sync
   func_a FF +104.9    u_tx_port.pull[0]                           +8.7   aligner lane 2 accepted_last[0]
   func_b SS +254.8    u_tx_port.pull[4]                          +38.7   u_rx_port.lane_data[264]
   func_b TT +307.3    u_tx_port.pull[0]                          +22.4   u_reg_bank.u_request_sync.u_sync
   func_b FF +331.7    u_tx_port.pull[0]                           +8.7   aligner lane 2 accepted_last[0]
   shift  SS +474.7    side A reset synchronizer                  +39.4   u_rx_port.lane_data[264]
   shift  TT +514.9    side A reset synchronizer                  +21.9   member 1 RAM write_data_fall_n[150] (scan)
   shift  FF +534.9    side A reset synchronizer                   +8.7   aligner lane 2 accepted_last[0]

Static IR drop 2.07% (14.5 mV) on VDD and 1.99% (13.9 mV) on VSS. The
worst slew is 303.2 ps at ``_101230_/A1`` in ``func_a`` at SS (limit 320
ps). Mutants 28 of 30 (93.3%) and 19 of 20 control, survivors 10 and 98 as
before. Port skew (``clocks``): the furthest core port register is 30.8 ps
from the clock mean at SS in ``func_a`` (``u_tx_port.tx_data_n[783]``,
tolerance 44.4 ps), the furthest ring port register 43.7 ps
(``u_ring_node.ring_out_data[37]``, tolerance 200 ps).

The clock pin slew miss
~~~~~~~~~~~~~~~~~~~~~~~

The three pins over 60 ps at TT are ``u_ring_node.request_data[27]``,
``[26]`` and ``[30]`` (64.10, 63.39 and 61.32 ps), read again with the
flow's TT extraction of the final database, which gives sign-off's 64.10
ps. All three hang on the ring clock leaf ``clknet_leaf_5_clk_node``, a
``BUFx24_ASAP7_75t_SL`` at (97.4, 240.6) um with 30 loads: 28 ring
registers from y = 212.8 to 274.1 um and the two ``BUFx6f`` clock slew
buffers that the ECO stage's clock slew step put at y = 193.1 um in front of
the ring's core reset synchroniser (``u_ring_core_reset_sync``). The
buffers' inputs read 71.2 ps; the three registers are the southernmost on
the way to them. That step judges SS on the placement's wire estimate,
before the ECO route, and no later stage read clock pin slew on the routed
wires. The clock slew ECO stage (``flow/eco_clock_slew.tcl``, dfa7e6c) is
the repair; its layout is R19d.

Hand-off views and port latency on R19c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``THREADS=3 make -k -j 3 handoff``, then ``make check-views port-latency
RUN=R19c``, in the second checkout:

- ``make handoff`` wrote the GDS, netlist, abstract LEF, the SPEF of each
  corner, the SDC of each mode and the Liberty models of ``func_a`` and
  ``func_b`` at SS, TT and FF, each corner's model in a session of its own.
- ``check-views``: PASS, 6 views in ``func_a`` and ``func_b``, every pin of
  every group timed at all three corners. In ``func_a`` at SS, with the
  wrapper's clocks ideal at the PLL pins, the worst setup / hold slack of
  each group reads, in ps: receive 515.8 / -268.2, pull 405.2 / -194.7,
  link 383.0 / 166.8, transmit -285.6 / 432.2, ring_in 1868.3 / -130.0,
  ring_link 3321.3 / 264.6, ring_out 1338.2 / 359.5. As on R15 these count
  the block's insertion against ideal neighbours; the integration notes
  add the reference arrival back.
- ``port-latency``: every port register lies within the tolerance of its
  clock's mean in all 12 mode, clock and corner cases. The furthest core
  port register is -30.8 / -19.8 / -13.5 ps from the clock mean at SS / TT
  / FF in ``func_a`` (tolerance 44.4 ps), the furthest ring port register
  +43.7 / +36.4 / +32.7 ps (tolerance 200 ps); the core clock mean is
  339.9 ps at SS and 265.3 ps at TT.

The integration notes and ``doc/port_latency.rst`` stay those of R15, the
release; the page that ``make port-latency RUN=R19c`` writes was not
committed.

.. image:: ../doc/images/r19c_final.png

*R19c's final database, drawn by ``scripts/layout_picture.tcl``. At this
scale it looks as R19's.*
