R14 Release run
===============

The release run reads R14's frozen folder, the same database as R14's whole
sign-off run with ``--record`` (``runs/r14_vt_swap.rst``)::

    signoff run signoff/nilgiri_xc.toml -D flow=build/flow_r14 -j 6 --release \
        --out build/signoff_r14_release

It ran at commit 8fa6acd, from 22:29 to 01:37 UTC (3 h 7 min), beside R15's
skew ECO stage and own checks and, from 00:16, R15's whole sign-off run. At
8fa6acd:

- ``make final`` builds R14: ``ECO_CLOCK=1`` and ``ECO_VT=1`` became the
  defaults there. Both hash to the stage settings of R14's build, so no stage
  ran again; the final stage, whose stamp was missing, ran again at 4 threads
  and wrote a ``final.odb`` equal to R14's by SHA-256 (``24313740...``). Its
  ``final.gds`` differs from R14's by SHA-256. A GDS stream carries the
  time it was written, but the file was overwritten by R15's final stage
  before the difference was looked at, so its cause is not shown here;
  sign-off read R14's frozen ``final.gds``.
- ``runs/signoff.csv`` holds the record that R14's whole run wrote with
  ``--record`` on the same ``final.odb``, ``final.gds`` and ``1_synth.v``
  (equal by SHA-256 to the inputs in that run's ``report.json``).

Result
------

::

    PASS  mutants      2 of 2 items passed, 2276 s
            note: survivor 10 (all): rtl/xc_reg_member_enable.sv:24: bit 0 of a constant inverted in 'hold_count == 2'd3', ...
            note: survivor 18 (all): rtl/xc_clock_gate.sv:9: u_clock_control.g_member[0].u_gate.test_enable stuck at 1 at pin SE of u_clock_control.g_member[3].u_gate.u_icg
    PASS  drc          3 of 3 items passed, 2816 s
    PASS  slack        72 of 72 items passed, 4047 s
    PASS  clocks       24 of 24 items passed, 10417 s
    PASS  ir           2 of 2 items passed, 10596 s
    PASS  routing      5 of 5 items passed, 11244 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nilgiri_xc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure in ``report.json`` equals the whole run's, apart from the
mutant score and the RTL simulation time: setup +5.4 ps at SS in
``func_a``, hold +7.0 ps at FF, clock pin slew 56.1 ps, IR drop 2.27%,
180.6 mW. The ``record`` check compared the 19 main figures with
``runs/signoff.csv``.

As in R11's release run (``runs/r11_release.rst``):

- At a release the mutant check counts the design's own bench alone, so
  mutant 18, which the pair bench's ``member_clock_b`` run catches, survives
  and the score is 28 of 30 (93.3%) against 96.7% in the whole run, above
  the bar of 26.
- The release passed although ``signoff/pending`` holds two rows, neither a
  check of the command: ``clock_tree`` is the project's own ``make
  check-clock``, which fails on R14 (404.1 ps of insertion and 92.0 ps of
  skew at SS), and ``clock_switch`` is a tool item with its own check
  standing in. The block is not signed off while ``make checks`` fails.

Own checks at the release commit
--------------------------------

``make checks check-views port-latency RUN=R14`` on R14's folder at
8fa6acd (logs copied into ``build/flow_r14/logs``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - pass, 16 chains, 26,028 flops, 1,755 shift cycles
   * - ``check-reset``
     - pass
   * - ``check-switch``
     - pass, shortest phase 444.3 / 444.1 / 444.3 ps at SS / TT / FF,
       longest switch 6.69 ns
   * - ``check-mux-pulse``
     - pass, least margin 373.6 ps
   * - ``check-clock``
     - fail: insertion 404.1 ps at SS (``func_b`` 399.7 ps), skew 92.0 ps
       at SS and 81.8 ps at FF in both modes
   * - ``check-slvt``
     - pass, 2.47%
   * - ``check-floorplan``
     - pass, 16 of 16
   * - ``check-views``
     - pass, 6 views
   * - ``port-latency``
     - every port register within 5% of its clock's period of the clock
       mean in all 12 cases (``doc/port_latency.rst``)

Rebuild from a clean checkout
-----------------------------

A clean clone at 8fa6acd, with ``build/`` in a folder of its own, ran
``THREADS=8 make grt`` while the release run went on. It was stopped during
global routing, to give its cores to R15. The stages it finished compare with
R14's by SHA-256:

.. list-table::
   :header-rows: 1

   * - Output
     - Equal to R14's
   * - ``1_synth.v``, ``2_scan.v``, ``2_scan.odb``, ``3_floorplan.odb``,
       ``4_pdn.odb``, ``5_1_gpl.odb``, ``scan_chains_place.txt``
     - yes
   * - ``5_place.odb``
     - no
   * - ``6_cts.odb`` and later
     - not compared; they follow from ``5_place.odb``

The two ``5_place.odb`` files, written out as DEF, differ in one line: the
receive flop ``u_rx_port.lane_data[8]`` at (2.808, 319.680) um is FN in R14
and N in the rebuild. A third run of the place stage (``flow/place_repair.tcl``
at 8 threads, on R14's ``5_1_gpl.odb``) gave ``lane_data[8]`` FN and
``lane_data[84]`` N, where both others have ``lane_data[84]`` FN. So the place
stage does not repeat exactly from run to run: two flops at the west edge,
on the first site beside their pins, take either orientation, most likely in
the stage's last step, ``optimize_mirroring``, which flips cells to shorten
wires. Every later stage of a rebuild starts from a slightly different
placement, so ``make signoff`` from a clean checkout cannot give R14's
figures exactly. Making the place stage repeat changes its script and
therefore every stage after it, so it needs a whole rebuild and a new
sign-off; it stays open.
