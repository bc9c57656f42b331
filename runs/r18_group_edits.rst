R18 Group edit repairs, first layout attempt
============================================

R18 lays out the RTL change of 798ec0e and the reset synchronizer bound of
da59de0. The RTL change mends three bugs, each shown by a bench test that
failed on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Bug
     - Failing test (before the change)
     - Cause
   * - A group cannot insert at low fill
     - ``align_hold``: ``hold_low_fill`` (reference ``INSERT_COUNT`` 0,
       ``UNDERFLOW_COUNT`` 3, ``GROUP_LOSS_COUNT`` 3) and
       ``hold_setpoint_raise`` (no insertion in 2,000 cycles at a fill of 12)
     - the idle report needed ten blocks ready in the read-ahead queue
   * - No group edit with more than five overhead blocks queued
     - ``align_hold``: ``hold_deep_queue`` (reference ``INSERT_COUNT`` 0,
       an underflow and a group loss)
     - a segment that found the four-entry FIFO full marked every later one
       unrecorded until the queue held no overhead block
   * - An edit made in a hunt's flush cycle is not counted
     - ``align``: ``hunt_in_edits`` (8 of 28 writes left ``DELETE_COUNT``
       one short)
     - the flush cleared the event registers in the edge that registered
       the answer

All 18 bench runs pass on 798ec0e.

First form, R18a
----------------

The first form of the idle report kept an eight-block reach and the
aligner's second order register. ``THREADS=8 make final`` built it as far as
the global route stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - R18a
   * - Synthesis
     - 81,303 cells (frozen RTL 80,111), starting utilization 46.19%
       (46.02%)
   * - Global placement, placement
     - 468 s and 440 s, placed wire 1,607,019 um (frozen RTL at this
       session: 1,545,470 um), setup -1.53 ps
   * - Clock tree
     - 555 s, 1,702 hold buffers (R16: 1,610)
   * - Global route
     - 0 overflow after 52 extra congestion iterations (2 h 20 min), then
       2,009 slew and 32 capacitance misses, 5,175 repair buffers, and
       ``DPL-0036`` on 6 of them; the stage failed after 15,506 s

The congestion was read on the clock tree database with three congestion
iterations, beside the same run on the frozen RTL's clock tree database
built in this session from f934ac5:

.. code-block:: text

   R18a      M2 235, M3 7, M4 275, M5 6, M6 580, M7 103; total 1,206; demand 3,190,829
   frozen    M2 5, M3 2, M4 63, M5 0, M6 157, M7 99; total 326; demand 3,031,481

The extra overflow sits in the centre band, between x 40 and 200 um and y 80
and 200 um, on the read-ahead data (``place_data``) and write blocks of
members 4, 5 and 6. The frozen RTL's database has almost none there. A
global placement at 50% density instead of 55% (a trial outside the flow)
gave 1,612 overflow on the same check, with more demand, so it was not
taken.

R18b
----

The final form (four-block reach, orders without the aligner's second
register) synthesizes to 81,549 cells, 46.22% starting utilization against
the floorplan check's 46 +- 0.25%. ``THREADS=8 make final`` at 0d03994 built
it through the clock tree (placement setup -2.42 ps) and was stopped in the
global route's third congestion iteration. The same three-iteration check
read 1,197 overflow on its clock tree database and 1,963 on its placed
database, against 463 on the frozen RTL's placed database.

Placement trials
~~~~~~~~~~~~~~~~

Global placement ends at the same wire length on both netlists (1,149,624
um against 1,146,152 um), and its routability step saw less congestion on
the new one (weighted 1.0075 against 1.0145, both under the 1.01 target, so
no cell was inflated). The overflow comes after it. The member area step
moved 7,169 registers 169,457 um in all on the new netlist, against 6,436
registers and 142,314 um on the frozen one. Each member's 124 idle report
registers lay 15 to 40 um outside its area, and the move put all of them on
one x coordinate at the area's edge (member 0 at x 194 um, member 7 at x 194
um, member 6 at x 147 um). The 20 um tiles there went from 38 to 45% cell
density after global placement to 61 to 67% after the move.

Each trial below starts from the same global placement and reads the placed
database with the three-iteration global route:

.. list-table::
   :header-rows: 1

   * - Placement
     - Placed wire length
     - Overflow
   * - R18b as built
     - 1,593,618 um
     - 1,963
   * - route stage's layer adjustment (0.25) set before global placement,
       so that its routability step reads the same resources (weighted
       congestion 1.11 to 1.08, 1% inflation)
     - 1,593,760 um
     - 1,936
   * - registers moved into their area mirrored about its edge instead of
       onto it
     - 1,775,217 um
     - 2,027
   * - idle report registers left where global placement put them
     - 1,552,033 um
     - 725
   * - frozen RTL (f934ac5)
     - 1,545,470 um
     - 463

A second global placement around the moved registers, held in place, did
not converge (overflow stayed at 0.354 while the wire length grew past
2,500,000 um) and was stopped. A global route of R18b's clock tree database
with the layer adjustment lowered to 0.20 had not converged after 25
congestion iterations and was stopped.

R18c
----

Commit 868ff24 leaves the idle report's registers out of the member area
step. The idle report has 13 input bits and one output, so its registers
stay beside their own logic, and their clock sinks sit 15 to 40 um beyond
their member's area. ``THREADS=8 make final`` rebuilt from global placement,
and its placed database is byte-equal to the four-thread trial's.

.. list-table::
   :header-rows: 1

   * - Stage
     - R18c
   * - Global placement, placement
     - 317 s and 371 s, placed wire 1,552,497 um, setup 0.00 ps
   * - Clock tree
     - 386 s, 1,944 hold buffers (R16: 1,610); ``check_clock_tree.py`` on
       ``6_cts.odb`` (placement estimate): skew 48.5 ps, insertion 388.3 ps
       at SS in ``func_a``
   * - Global route
     - 0 overflow after 39 min 20 s of routing; before repair setup
       -221.0 ps (member 5's write input register to ``fill_count``) and
       hold -17.7 ps, with 1,139 slew misses; repair put 2,806 buffers on
       1,227 nets, 382 setup buffers and 1,632 resized cells, and 302 hold
       buffers; after it setup -26.26 ps (TNS -140.21 ps) and hold +9.75
       ps; the stage took 2 h 13 min
   * - Shift hold (``grt-shift``)
     - worst 22.4 ps on shift endpoints at TT, nothing to repair

The three-iteration check on R18c's clock tree database, beside the frozen
RTL's:

.. code-block:: text

   R18c      M2 42, M3 13, M4 67, M5 8, M6 197, M7 41; total 368; demand 3,029,841
   frozen    M2 5, M3 2, M4 63, M5 0, M6 157, M7 99; total 326; demand 3,031,481

What is left over the frozen RTL lies at x 80 to 100 um and x 140 to 160 um
in the centre band, 15 to 19 per 20 um tile, on member 5's read-ahead data.

Detailed route, first attempt
-----------------------------

Detailed route started from the global route database and cut its
violations to 56,102, 12,255 and, by the seventh iteration, 116. The
machine was then restarted and the run ended in its eighth iteration; its
build folder was lost with it, so nothing after the global route stage was
kept. ``THREADS=8 make final`` was started again from synthesis at the same
commit's design files; the section below records that second run.

R18c, second run
----------------

``THREADS=8 make final`` at 83925c9 (the same design and flow files as
868ff24) rebuilt every stage from synthesis into an empty build folder. Each
stage's log figures equal the first run's: placed wire 1,552,497 um, 1,944
hold buffers at the clock tree, before repair at global route setup -221.04
ps and hold -17.72 ps with 1,139 slew misses, after it setup -26.26 ps (TNS
-140.21 ps) and hold +9.75 ps, 44,855 um2 with the RAMs. Stage times: synthesis
90 s, global placement 319 s, placement 347 s, clock tree 403 s, global route
7,135 s, shift hold 1,065 s. Global route and its repair run mostly on one
thread, so the run was stopped as detailed route began and ``make final``
was started again with ``THREADS=14`` from there on, where each stage runs
alone; the thread count is kept out of the stage hashes, so the routed
stages read the same global route database (``7_2_grt.odb``, SHA-256
``3f2f9c5a33ffee45...``).

Detailed route (``THREADS=14``) took 3,342 s and ended with no violations
after 13 iterations (56,102, 12,255, 10,972, 798, 240, 141, 130, 116, 85,
19, 4, 4, 0), at the first run's figures for the iterations that both
reached. Signal wire 1,822,908 um, 1,579,412 vias, peak memory 21.8 GB
(``logs/route.log``).

.. figure:: ../doc/images/r18c_route.png

   R18c's routed database ``7_route.odb``, drawn by
   ``scripts/layout_picture.tcl``.

ECO stages
~~~~~~~~~~

The ECO stages ran with ``THREADS=14``, each figure from its stage log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ECO (``eco``), 2,348 s
     - Routed and extracted at SS, before the ECO: setup -40.51 ps (TNS
       -436.00 ps), hold +1.94 ps. The clock ECO read 26,119 sinks from
       339.2 to 439.8 ps, took out six delay buffers and moved member 3's
       falling hub. The setup repair, which only resizes and swaps pins,
       reached -9.99 ps on the estimate at member 7's read register
       ``out_data[91]``; the hold repairs added 270 cells. After the ECO
       route (clean after two attempts, 33 min): setup -37.80 ps (TNS
       -157.01 ps), hold +5.07 ps.
   * - Vt swap (``eco-vt``), 158 s
     - Eight swaps (four R to L, four L to SL); setup -13.36 ps, then no
       cell on the paths under 5 ps left to swap.
   * - Skew ECO (``eco-skew``), 118 s
     - No late group to move; the database passes on unchanged.
   * - Hold ECO (``eco-hold``), 592 s, **failed**
     - No hold endpoint under 5 ps at FF in ``func_a`` (worst +6.91 ps), so
       nothing was repaired. Routed result: hold met at FF in ``func_a``,
       ``func_b`` and ``shift`` (+6.91, +6.91, +9.27 ps), at TT (+18.75 ps)
       and at SS (+36.04 ps); setup in ``func_a`` at SS -13.36 ps at member
       7's ``out_data[91]``, from ``fill_above``, so the stage failed as it
       should.

The two setup misses at SS, read in a session of the SS libraries alone
with the hold ECO's extraction read before the SDC:

- -13.4 ps, ``u_egress.g_member[7].u_member.fill_above`` to
  ``u_read.out_data[91]``: the launch register's clock arrives at 389.2 ps
  through ``clock_delay_421`` and leaf 6 of member 7's root 2, the capture
  register's at 304.0 ps, and the last ``OR4x2`` drives 25.7 fF at 124 ps
  of slew (71.3 ps in the cell and 39.5 ps of wire to the D pin).
- -2.2 ps, the core reset synchronizer to member 3's RAM ``enable_fall``, a
  half-cycle path to the falling edge, through two ``BUFx6f`` of the
  placement repair with 137.8 ps of slew at the second.

Neither stage in the flow could repair them: the ECO stage's setup repair
runs without buffering (rebuffering stopped there on RSZ-0074 on R09), and
the Vt swap stage had no cell left to swap.

Setup ECO stage
~~~~~~~~~~~~~~~

The flow therefore gains a setup ECO stage, ``flow/eco_setup.tcl`` (``make
eco-setup``, ``ECO_SETUP=1`` by default), between the skew ECO and the hold
ECO. It loads the SS libraries alone, reads the extraction of the database
before it and then the ``func_a`` SDC, and repairs every setup endpoint
under ``ECO_SETUP_MARGIN`` (5 ps) with ``repair_timing -setup``, buffering
allowed, the SLVT cells freed as in the ECO stage, every placed cell locked
and only new and resized cells legalised. Every net of a new, resized,
moved or removed cell, and every net of a pin that the repair swapped,
loses its wires, and the ECO stage's route loop routes them in the folder
``eco_setup/``. Where no endpoint is under the margin, the database passes
on unchanged. ``ECO_SETUP=0`` leaves the stage out.

A first run of the stage took only the nets of new and resized cells. Its
repair had swapped pins on three cells, whose nets would have kept wires to
the old pins, so it was stopped before its route and the stage now compares
each cell's master, place and pin connections, as the ECO stage does.

On R18c the repair found two endpoints under 5 ps, resized one cell
(``_078068_`` to ``NAND2x1p5``) and swapped pins on three (``_087992_``,
``_088564_``, ``_088570_``, the ``OR4x2`` before ``out_data[91]``); it
could not buffer ``_087992_``'s net (RSZ-0075). On the estimate of the new
wires the worst setup was then +5.57 ps, at member 5's ``fill_count[10]``.
Nineteen nets went to the route loop.

The stage's route loop routed the 19 nets clean in one attempt (19 min);
the stage took 1,581 s. The hold ECO stage then ran on its database (579
s): no hold endpoint under 5 ps at FF in ``func_a`` (+6.91 ps), so nothing
to repair, and its routed reports read hold met at FF in ``func_a``,
``func_b`` and ``shift`` (+6.91, +6.91, +9.27 ps), at TT (+18.75 ps) and at
SS (+36.04 ps), but setup in ``func_a`` at SS **-19.78 ps**, at the same
``out_data[91]`` from ``fill_above``, 6.4 ps worse than before the setup
ECO. The stage failed, so ``final`` was not built. The pin swaps that
gained 18.9 ps on the estimate of the new wires lost it once the three
cells' nets were routed to the swapped pins. Read in a session of the SS
libraries alone on the setup ECO's database and extraction, the routed
path now enters ``_087992_`` (``AO21x2``) at ``A1``, at the far end of
``wire37719``'s 29.5 fF net: 134.3 ps of slew and 44.2 ps of wire there,
against the 88.2 ps that the cell and its input took before. The launch
side is unchanged (``fill_above``'s clock at 389.2 ps through
``clock_delay_421``, the capture clock at 304.0 ps), and the ``OR4x2``
still drives 25.7 fF to the D pin (74.0 ps and 39.5 ps of wire).

The setup ECO stage's repair therefore needs moves that hold on routed
wires: pin swaps judged on the estimate of a net whose wires stay long did
not, and rebuffering failed on ``_087992_``'s net (RSZ-0075). A one-off
session outside the project repeated the stage's repair on the skew ECO's
database with pin swaps left out (``-skip_pin_swap``): the estimate reached
-4.22 ps, with rebuffering failing (RSZ-0075) on the nets of ``_087992_``,
``_088506_`` and ``fill_above``, so sizing alone does not close the path
either. ``fill_above``'s clock pin hangs on ``clock_member_7_2_leaf_6``
(``BUFx12f``, 37 loads) behind ``clock_delay_421`` (``BUFx4``, one load)
under ``clock_member_7_2_root`` (15 loads). Neither a buffered repair on
routed nets nor a clock-side change at that register was routed in this
run.

An error in the run
~~~~~~~~~~~~~~~~~~~

``make final`` was started once with a comment changed in
``flow/eco_common.tcl``, which is one of the ECO stage's inputs, and was
stopped at once. The stage runner had already deleted the ECO stage's
outputs (``8_eco.odb``, ``reports/7_route.spef`` and
``reports/8_eco.spef``), so the later stages were run from their own
``make -n final`` command lines, one at a time, on the databases that
remained (``eco_skew/8_eco.odb`` and its extraction, byte-equal to the Vt
swap stage's). A later ``make final`` builds the ECO stage again before
them.

Not run
-------

The final stage, sign-off and the project's own checks have not run on any
R18 form, as the hold ECO stage fails on R18c's setup at SS. What is open
on R18c: member 7's ``fill_above`` to ``out_data[91]`` path, whose launch
clock arrives 85 ps after the capture clock at SS (``clock_delay_421`` on
the launch side) and whose last ``OR4x2`` drives a long wire, and the
setup ECO stage's choice of moves, which must hold on the routed wires.
R17 stays the last layout with a whole sign-off run, on the frozen RTL,
and R15 the release.
