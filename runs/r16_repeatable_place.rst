R16 Repeatable place stage
==========================

A clean checkout at 8fa6acd rebuilt R14's stages equal by SHA-256 up to
``5_1_gpl.odb``, but its ``5_place.odb`` differed from R14's in the
orientation of one flop, and a third run of the place stage in another
(``runs/r14_release.rst``). So ``make`` could not rebuild R14's figures
exactly. R16 finds the cause, takes it out of the place stage and rebuilds
every later stage.

Cause
-----

Each run below starts from R14's ``5_1_gpl.odb``. The legal placement before
the mirroring step was written out (``5_2_legal.odb``) and compared by
SHA-256; the placements after it were written as one line per cell (name,
master, place, orientation) and compared with R14's ``5_place.odb``.

.. list-table::
   :header-rows: 1

   * - Run
     - Legal placement
     - Cells placed otherwise than in R14
   * - Place stage, 4 threads, twice (``/work/main``)
     - equal (``fcabef37...``)
     - 5 orientations, equal in both runs
   * - Place stage with the mirroring in a session of its own (commit
       33dcd0b), 8 threads
     - equal
     - 9 orientations
   * - Place stage, 1 thread (same commit)
     - equal
     - 8 orientations
   * - ``optimize_mirroring`` alone on the legal placement read from its
       file, 1, 4 or 8 threads set before reading, or 4 set before reading
       and 1 or 8 after
     - (input)
     - 4, 6, 9 and 11 orientations; each setting gave the same result every
       time it ran (twice, twice, three times, seven times)

Every run placed every cell on the same site with the same master; only
``optimize_mirroring``, the place stage's last step, chose another
orientation for a few flops. Its result is repeatable within one setting
but changes with the thread count set before the database is read, with
the script that runs it and with what the session did before. That points
to an order of visit that depends on where objects lie in memory (the
public source keeps the nets' boxes in a map keyed by the net's address);
this was not traced further. A clean checkout at another path, with
another environment, could therefore mirror differently again, so a
session of its own is no cure.

Change
------

Commit 9c7096f leaves ``optimize_mirroring`` out of ``flow/place_repair.tcl``
(the separate session of 33dcd0b is withdrawn with it). In R14 the step
shortened the placed wire by 0.6% (``DPL-0023``), but the tree stage's
legalisation undid it: R14's ``5_place.odb`` has 41,241 cells in a flipped
orientation (MY or R180), its ``6_cts.odb`` 4,489, as many as R16's
placement without the step and R16's ``6_cts.odb``. Every later stage is
built again from the new placement.

The place stage then repeats:

.. list-table::
   :header-rows: 1

   * - Run
     - ``5_place.odb``
     - ``scan_chains_place.txt``
   * - ``THREADS=8 make final`` in ``/work/main`` (R16)
     - ``f51f4d50...``
     - ``d34858bd...``
   * - ``flow/place_repair.tcl`` at 1 thread, in a fresh clone of 9c7096f
       at another path
     - ``f51f4d50...``
     - ``d34858bd...``

The placed design has 43,427 um2 of cells (48% utilization), no setup miss
on the placement estimate and +35.66 ps of hold, as in R14.

Rebuild
-------

R16 is ``THREADS=8 make final`` at 9c7096f on the unchanged
``5_1_gpl.odb``. The tree, global and detailed route, the ECO stage and the
Vt swap were all built again from the new placement. A second build, R16b,
ran the same command in a fresh clone of 9c7096f with its own ``build/``
folder, from synthesis on.

.. list-table::
   :header-rows: 1

   * - Output
     - R16 and R16b
   * - ``1_synth.v`` to ``5_1_gpl.odb``
     - equal by SHA-256, and equal to R14's
   * - ``5_place.odb``, ``scan_chains_place.txt``
     - equal
   * - ``6_cts.odb``, ``scan_chains.txt``
     - equal
   * - ``7_0_grt_unrepaired.odb``
     - equal
   * - ``7_1_grt.odb``, ``7_2_grt.odb``, ``7_route.odb``
     - 320 bytes differ. Every cell's master, place and orientation, every
       net's pins and rule, and every net's guides are equal, and so are the
       stage logs apart from run times.
   * - ``8_eco.odb``, ``8_eco_vt.odb``
     - 305 bytes of ``8_eco_vt.odb`` differ, cells and connections equal;
       the SPEF files differ only in their date; the Vt swap lists are equal

The 320 bytes are lists of object numbers inside the database, which come
out in another order after the global route stage's repairs. They changed
neither the detailed route nor the ECO stages. R16b's ECO stage (stopped by
mistake once and run again from its start) and Vt swap stage gave the same
logs apart from run times, the same Vt swap list, and extracted parasitics
(``7_route.spef``, ``8_eco.spef``) that differ only in the ``*DATE`` line.
Their ``8_eco_vt.odb`` files differ in 305 bytes, with equal cells, places,
orientations, connections and rules.

Flow timer figures, ``func_a`` at SS for setup and at FF for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - R09 / R14
     - R16
   * - Tree
     - -10.9 / +10.0 ps, 1,610 hold buffers
     - -10.93 / +10.04 ps, 1,610 hold buffers
   * - Global route, after repair
     - +0.14 / +9.92 ps
     - -31.27 / +9.63 ps, two endpoints left
   * - Detailed route
     - 0 router violations
     - 0 router violations
   * - ECO stage, on the extracted route
     - -29.6 ps at sign-off before it
     - -59.95 ps before, -22.53 / +7.37 ps after its route
   * - Vt swap
     - +5.40 / +7.88 ps
     - +5.00 / +7.37 ps, 20 cells swapped

On R16 the clock ECO took out 10 delay buffers (R14: 4). The skew ECO
stage found its spread at 80.4 ps with the derates (323.1 to 403.5 ps at
SS) against its 75 ps window. The late sinks were member 6's falling-edge
RAM registers and eleven single-load delay buffers of member 6, each group
either more than a quarter of its root's loads or sharing a load with
on-time sinks, so nothing qualified and the stage stopped the build
("no late group to move"). ``make check-clock ECO_SKEW=0``, on the Vt swap
stage's database, then read:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Insertion
     - Skew
   * - ``func_a`` SS / TT / FF
     - 384.3 / 302.2 / 258.9 ps
     - 76.6 / 64.6 / 58.3 ps
   * - ``func_b`` SS / TT / FF
     - 380.1 / 298.2 / 254.9 ps
     - 76.7 / 64.7 / 58.3 ps

So the skew of R16 is within 80 ps without the skew ECO, and the insertion
misses at SS as in R15 (382.8 ps), at member 6's RAM write registers.
Commit 2909b20 lets the skew ECO stage pass the database on unchanged where
no late group qualifies, so that ``make final`` completes with the
release's settings.

Own checks
----------

``THREADS=8 make check-clock`` at 2909b20 (the skew ECO stage passed the Vt
swap stage's database on unchanged, so ``final.odb`` equals
``8_eco_vt.odb`` by SHA-256) gave the figures above, and ``make -k
check-scan check-reset check-switch check-mux-pulse check-slvt
check-floorplan`` then ran on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - R15
     - R16
   * - ``check-clock``
     - fail, insertion 382.8 ps at SS, skew 70.7 ps
     - fail, insertion 384.3 ps at SS, skew 76.6 ps
   * - ``check-scan``
     - pass, 1,755 shift cycles
     - pass, 16 chains, 26,028 flops, 1,755 shift cycles
   * - ``check-reset``
     - pass
     - pass
   * - ``check-switch``, shortest phase SS / TT / FF
     - 444.3 / 444.1 / 444.3 ps
     - 444.4 / 444.2 / 444.3 ps, switches within 6.69 ns
   * - ``check-mux-pulse``, least margin
     - 373.6 ps
     - 373.6 ps
   * - ``check-slvt``
     - 2.47%
     - 2.77%
   * - ``check-floorplan``
     - pass, 16 of 16
     - pass, 16 of 16

Sign-off timing
---------------

R16's final files were copied to ``build/flow_r16`` (``final.odb``
``1d114a92...``) and timed alone::

    signoff run signoff/nilgiri_xc.toml -D flow=build/flow_r16 --only slack,electrical \
        -j 8 --out build/signoff_r16_slack

It ran from 08:52 to 09:30 UTC. ``electrical`` passes. ``slack`` fails on
hold at the receive inputs::

    FAIL  slack        68 of 72 items passed, 2282 s
      fail hold/func_a/TT: -0.000448 ns (at least 0), rx_data[672] to u_rx_port.lane_data[672]$_DFF_P_/D; 1 of 28538 endpoints miss
      fail hold/func_a/FF: -0.006601 ns (at least 0), rx_data[672] to u_rx_port.lane_data[672]$_DFF_P_/D; 38 of 28538 endpoints miss
      fail hold/func_b/FF: -0.006528 ns (at least 0), rx_data[672] to u_rx_port.lane_data[672]$_DFF_P_/D; 33 of 28538 endpoints miss
      fail hold/shift/FF: -0.005922 ns (at least 0), rx_data[672] to u_rx_port.lane_data[672]$_DFF_P_/D; 16 of 54564 endpoints miss

Setup is met in every mode (+4.9 ps in ``func_a`` at SS). The worst hold
path is a receive register on the west-south shared leaf, clocked at
263.6 ps at FF, whose input delay counts from the port registers' mean
arrival. R15 met hold there (+3.6 ps at FF). The flow timer read +7.37 ps
of hold, so it does not see these port paths as sign-off does. On R16 the
clock ECO took out 10 delay buffers where R14's took out 4, which may have
moved the port registers' mean; the cause was not traced in this session.

R16 therefore cannot replace R15 as the release yet. It needs a hold
repair on these receive inputs, then a whole sign-off run with ``--record``
and a release run. Its views were not written.

.. image:: ../doc/images/r16_final.png

*R16's final database, drawn by ``scripts/layout_picture.tcl``.*
