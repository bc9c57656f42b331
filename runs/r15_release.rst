R15 Release run
===============

The release run reads R15's frozen folder, the same database as R15's whole
sign-off run with ``--record`` (``runs/r15_skew_eco.rst``)::

    signoff run signoff/nilgiri_xc.toml -D flow=build/flow_r15 -j 6 --release \
        --out build/signoff_r15_release

It ran at commit 2524eb4, from 04:12 to 06:51 UTC (2 h 39 min), beside the
place stage trials and two rebuilds of R16 at 8 threads
(``runs/r16_repeatable_place.rst``).
At 2524eb4:

- ``ECO_SKEW=1`` is the Makefile's default, so ``make final`` takes the skew
  ECO stage's database, as R15 did.
- ``runs/signoff.csv`` holds the record that R15's whole run wrote with
  ``--record``, on the same ``final.odb``, ``final.gds`` and ``1_synth.v``
  (``2bb836d3...``, ``892b2991...`` and ``bfea4297...`` by SHA-256, equal to
  the inputs in both runs' ``report.json``).

Result
------

::

    PASS  mutants      2 of 2 items passed, 2050 s
            note: survivor 10 (all): rtl/xc_reg_member_enable.sv:24: bit 0 of a constant inverted in 'hold_count == 2'd3', ...
            note: survivor 18 (all): rtl/xc_clock_gate.sv:9: u_clock_control.g_member[0].u_gate.test_enable stuck at 1 at pin SE of u_clock_control.g_member[3].u_gate.u_icg
    PASS  drc          3 of 3 items passed, 2271 s
    PASS  slack        72 of 72 items passed, 3724 s
    PASS  ir           2 of 2 items passed, 7680 s
    PASS  clocks       24 of 24 items passed, 9141 s
    PASS  routing      5 of 5 items passed, 9557 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nilgiri_xc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure in ``report.json`` equals the whole run's, apart from the
mutant score and the RTL simulation time:

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 release
     - R15 release
   * - Setup, ``func_a`` SS
     - +5.4 ps
     - +2.2 ps
   * - Hold, worst (FF)
     - +7.0 ps (every mode)
     - +3.6 ps (``func_a``, ``func_b``), +1.0 ps (``shift``)
   * - Clock pin slew, TT
     - 56.1 ps
     - 56.1 ps
   * - Port register skew
     - 32.3 ps
     - 32.3 ps
   * - IR drop
     - 2.27%
     - 2.27%
   * - Power, TT
     - 180.6 mW
     - 180.6 mW
   * - Mutants, main bench alone
     - 28 of 30
     - 28 of 30

As in R14's release run (``runs/r14_release.rst``), the mutant check counts
the design's own bench alone at a release, so mutant 18, which the pair
bench's ``member_clock_b`` run catches, survives, and the score is 28 of 30
(93.3%) against 96.7% in the whole run, above the bar of 26.

The release passed although ``signoff/pending`` holds two rows, neither a
check of the command. ``clock_tree`` is the project's own ``make
check-clock``, which fails on R15 on insertion alone (382.8 ps at SS in
``func_a`` against 350 ps, skew 70.7 ps within 80), and ``clock_switch`` is
a tool item with ``make check-mux-pulse`` standing in. The block is not
signed off while ``make checks`` fails.

Own checks
----------

R15's own checks ran on the same folder in R15's session and are in
``runs/r15_skew_eco.rst``: every one passes except ``check-clock``. They
were not run again at 2524eb4, whose change to the flow is only the
Makefile's default.

What the release commit rebuilds
--------------------------------

At 2524eb4 ``make final`` does not rebuild R15's ``final.odb`` exactly,
because the place stage did not repeat (``runs/r14_release.rst``). The next
commits take the cause out of the place stage (``runs/r16_repeatable_place.rst``),
which changes every stage after it, so the database that ``make`` builds
from them is R16, not R15.
