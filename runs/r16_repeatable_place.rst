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
``5_1_gpl.odb``: the tree, global and detailed route, the ECO stage, the
Vt swap and the skew ECO, all built again from the new placement.
