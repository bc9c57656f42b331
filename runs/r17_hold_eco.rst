R17 Hold ECO
============

R16 (``runs/r16_repeatable_place.rst``) is what ``make`` builds since the
place stage became repeatable, but sign-off's ``slack`` check failed on it:
hold at FF missed by up to 6.6 ps at 38 receive inputs in ``func_a``, 33 in
``func_b`` and 16 in ``shift``, and by 0.4 ps at one in ``func_a`` at TT,
all from ``rx_data`` ports to ``u_rx_port.lane_data`` registers. The flow
timer had read +7.37 ps of hold at FF after the ECO and Vt swap stages
(``logs/eco_vt.log``). R17 finds why the flow did not see these misses,
adds a hold ECO stage that times hold as sign-off does, and rebuilds
``final`` from R16's routed database.

Cause
-----

R16's ``final.odb`` was timed in ``func_a`` with OpenROAD in four ways, at
``rx_data[672] -> u_rx_port.lane_data[672]``. The scripts were one-off probes
outside the project; what they did is stated here.

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register that ``at_mean_arrival`` picked
     - Hold slack
   * - FF libraries alone, sign-off's extraction read before the SDC
     - ``u_crossbar.g_egress[7].g_slice[4].select_copy[4]``
     - -6.60 ps (as sign-off)
   * - FF libraries alone, the flow's extraction (``reports/8_eco.spef``)
       read before the SDC
     - the same
     - -6.60 ps
   * - FF libraries alone, the flow's extraction read after the SDC
     - ``u_crossbar.out_valid[7]``
     - -0.88 ps
   * - SS and FF as two scenes (``flow/cts_corners.tcl``), extraction read
       before the SDC; FF scene
     - ``u_egress.g_member[0].u_member.u_read.slot_word_n[3][18]``
     - +0.44 ps

Two things differ between the flow's ECO sessions and sign-off:

- The order. The ECO, Vt swap and skew ECO stages read the SDC before the
  extraction, so ``at_mean_arrival`` ranks the registers on a timer with no
  wires and picks another reference register for the port budgets. Here
  that moved the slack by 5.7 ps.
- The two scenes. In the two-scene session the FF scene's capture clock at
  the receive register reads 291.19 ps late with a reconvergence credit of
  54.08 ps, the same credit to the hundredth as the SS scene's, where FF
  alone reads 263.6 ps and 9.8 ps. The fast scene of that session is
  therefore not sign-off's FF, and a hold repair judged there can leave
  misses that sign-off sees. ``signoff help closing`` warns of the same
  for timing views written with several corners loaded: the fast view
  gets slow delays.

The ECO stage's hold repair (``flow/eco.tcl``) ran on that fast scene with
10 ps of margin and still left these inputs at -6.6 ps. R15 met hold there
at +3.6 ps by margin alone.

Change
------

Commit ac97a2d adds the hold ECO stage ``flow/eco_hold.tcl`` (``make
eco-hold``, ``ECO_HOLD=1`` by default), after the skew ECO and before the
final stage:

- It loads the FF libraries alone (``FLOW_CORNER=FF``), reads the
  extraction of the database before it and then the ``func_a`` SDC, so that
  the reference register is the one sign-off picks.
- It repairs every hold endpoint under ``ECO_HOLD_MARGIN`` (5 ps) with
  ``repair_timing -hold``, with every placed cell locked and only the new
  cells legalised, and releases the wires of the nets of new or resized
  cells. The ECO stage's route loop (``flow/eco_route.tcl``) routes them in
  the folder ``eco_hold/``.
- Where no endpoint is under the margin, the database passes on unchanged.
- The routed result is then timed in five sessions of one corner each, the
  extraction read first: FF in ``func_a``, ``func_b`` and ``shift``, TT and
  SS in ``func_a``. The stage fails on a hold miss at FF or TT or a setup
  miss at SS.

The ECO and Vt swap stages are unchanged, so R16's databases up to
``eco_skew/8_eco.odb`` stand. ``ECO_HOLD=0`` builds R16.

Run
---

``THREADS=8 make final`` in ``/work/main`` found every stage up to the skew
ECO up to date (R16) and ran the hold ECO (2,963 s, of which the route took
38 min) and the final stage (116 s).

Before the repair, the stage read the same figures as sign-off::

    Hold ECO before, func_a at FF: worst hold -6.60 ps at u_rx_port.lane_data[672]$_DFF_P_/D, from rx_data[672]
    Hold ECO: 211 hold endpoints under 5 ps

Of the 211 endpoints under 5 ps, 210 are receive inputs; the other is
``u_egress.u_aligner.g_lane[5].snapshot[0]`` at +3.4 ps. The repair added
211 buffers (``BUFx2``), and 422 nets lost their wires. The ECO route was
clean after one attempt (423 nets routed, 0 violations). The routed result,
each line from a session of its own (``logs/eco_hold.log``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst hold
     - Worst setup
   * - ``func_a``, FF
     - +5.64 ps (``rx_data[905]``)
     - +123.25 ps
   * - ``func_b``, FF
     - +5.05 ps (``rx_data[905]``)
     - +352.07 ps
   * - ``shift``, FF
     - +9.87 ps (removal at the clock mux's side B)
     - +534.71 ps
   * - ``func_a``, TT
     - +7.26 ps (``rx_data[745]``)
     - +91.49 ps
   * - ``func_a``, SS
     - +14.98 ps (``rx_data[779]``)
     - +4.85 ps (member 4's RAM enable register)

After the repair, ``at_mean_arrival`` picks ``u_rx_port.lane_data[769]`` as
the core reference register at FF. Setup at SS is R16's (+4.85 ps against
+4.9 ps in sign-off on R16), as the hold buffers sit on receive inputs with
400 ps of budget.

The final stage then wrote ``final.odb`` (``2ed87dfb...`` by SHA-256),
``final.gds`` (``4f6cd773...``) from the same synthesis as R15 and R16
(``1_synth.v`` ``bfea4297...``). They were copied to ``build/flow_r17``.

Own checks
----------

``make checks`` on R17 (``THREADS=4``), with ``check-slvt`` and
``check-floorplan`` run after ``check-clock`` had stopped ``make``:

.. list-table::
   :header-rows: 1

   * - Check
     - R17
   * - ``check-scan``
     - pass, 16 chains, 26,028 flops, 1,755 shift cycles
   * - ``check-reset``
     - pass, 104,491 instances
   * - ``check-switch``
     - pass, shortest phase 444.2 ps, switches within 6.66 ns
   * - ``check-mux-pulse``
     - pass, least margin 373.6 ps
   * - ``check-clock``
     - **fail** on insertion at SS: 384.3 ps in ``func_a`` (380.1 ps in
       ``func_b``) against 350 ps, at member 6's RAM ``write_fall``
       register; skew 76.6 / 64.6 / 58.3 ps at SS / TT / FF, met. The hold
       ECO changes no clock net, so these are R16's figures.
   * - ``check-slvt``
     - pass, 2.77%
   * - ``check-floorplan``
     - pass, 16 of 16
   * - ``check-views`` (after ``make handoff``)
     - pass, 6 views in ``func_a`` and ``func_b``

Whole sign-off run
------------------

::

    signoff run signoff/nilgiri_xc.toml -D flow=build/flow_r17 -j 8 --record \
        --out build/signoff_r17

It ran at commit ac97a2d, from 12:01 to 14:59 UTC (10,655 s), beside the
own checks, the hand-off views and two rebuilds in a clean clone (below)::

    PASS  slack        72 of 72 items passed, 4247 s
    PASS  ir           2 of 2 items passed, 6237 s
    PASS  clocks       24 of 24 items passed, 9991 s
    PASS  routing      5 of 5 items passed, 10655 s
    SIGNOFF PASS nilgiri_xc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. It wrote its figures to ``runs/signoff.csv`` (kept as
``runs/r17_signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 (whole run)
     - R16 (``slack`` alone)
     - R17 (whole run)
   * - Setup, ``func_a`` SS
     - +2.2 ps
     - +4.9 ps
     - +4.8 ps
   * - Hold at FF, ``func_a`` / ``func_b`` / ``shift``
     - +3.6 / +3.6 / +1.0 ps
     - -6.6 / -6.5 / -5.9 ps
     - +5.6 / +5.1 / +5.4 ps
   * - Hold at TT, ``func_a`` / ``func_b`` / ``shift``
     - +19.5 / +19.5 / +15.9 ps
     - -0.4 / +0.5 / +0.5 ps
     - +7.3 / +7.9 / +8.0 ps
   * - Clock pin slew, TT
     - 56.1 ps
     - not run
     - 54.4 ps
   * - Port register skew (sign-off figure)
     - 32.3 ps
     - not run
     - 35.9 ps
   * - IR drop
     - 2.27%
     - not run
     - 2.31% (16.2 mV)
   * - Power, TT
     - 180.6 mW
     - not run
     - 180.5 mW
   * - Mutants
     - 29 of 30
     - not run
     - 29 of 30 (survivor: mutant 10, the member enable's reset hold)

The worst hold in every mode and corner is now a receive input
(``rx_data[905]`` at FF), with at least 5.0 ps. R15's thin scan hop in
``shift`` (+1.0 ps) is not in R17, whose tree has no skew ECO root.

Rebuild from a clean clone
--------------------------

R16b, the clean clone of ``runs/r16_repeatable_place.rst`` built through
the Vt swap stage, was moved to commit ac97a2d and built with
``THREADS=4 make final``: the skew ECO passed its database on, and the hold
ECO and final stages ran (R17b). Its hold ECO log is equal to R17's line
for line, its routed extraction (``eco_hold/reports/8_eco.spef``) equal apart
from the date line, and its ``final.gds`` equal in geometry and hierarchy
(KLayout's ``LayoutDiff``, 174 cells); the GDS files differ in 1,038 bytes
of record dates, and the databases in 305 bytes of internal ordering, as
R16's did.

Commit 9bcbf29 then folded the wire release loop of the ECO, skew ECO and
hold ECO stages into ``release_net_wires`` in ``flow/eco_common.tcl``. That
file is an input of the ECO stage, so the clone was moved to 9bcbf29 and
built again from the ECO stage with ``THREADS=8 make final`` (R17c). Its
ECO, Vt swap and skew ECO logs equal R17b's (apart from the thread count),
with the same Vt swap list and the same extraction apart from the date line.
Its hold ECO log and routed extraction equal R17's as well, and its
``final.odb`` is equal by SHA-256 to R17b's (``ce3403fe...``), so the fold
changed nothing that the flow builds; its ``final.gds`` is equal to R17's in
geometry and hierarchy.

So ``make final`` from a clean checkout at 9bcbf29 rebuilds R17's layout,
with the same cells, wires and extracted parasitics. What was not run: a
clean checkout built from synthesis at this commit (R17b and R17c started
from R16b's stages, which were built from synthesis in the clone at
9c7096f and are unchanged since), and ``make signoff`` on the rebuilt
database.

Release run
-----------

A release run on the same folder started at commit a72ea79 after the whole
run::

    signoff run signoff/nilgiri_xc.toml -D flow=build/flow_r17 -j 12 --release \
        --out build/signoff_r17_release

It needs about 3 h, and it was stopped unfinished when this session's work
landed. By then ``lock``, ``size``, ``design``, ``structure``, ``bench``,
``coverage``, ``equiv``, ``mutants``, ``rtl``, ``gatesim`` and ``drc`` had
passed. Mutants scored 28 of 30 with the main bench alone (survivors 10 and
18), as in R15's release. The timing, clock, IR, routing and record checks
did not run, so R17 has no release verdict, and R15 stays the release.

.. image:: ../doc/images/r17_final.png

*R17's final database, drawn by ``scripts/layout_picture.tcl``.*
