R08 Member areas, port registers, new mux root and scan order
==============================================================

R08 rebuilds the layout from synthesis with the first round of fixes for
the closure classes that R06 and R07 left open:

- The clock mux root is a NOR3 followed by a NOR2 wired as an inverter, in
  place of the OR3 that lost 25 ps of the PLL A low phase
  (``rtl/xc_clock_root.sv``, doc/clock_mux_phase.rst). R08 carries the first
  choice of root cells (``NOR3x2_ASAP7_75t_L`` and ``NOR2x2_ASAP7_75t_SL``,
  commit 46c39b8). The later choice of commit d03f227 (``NOR3x1`` in SLVT,
  PLL A on pin C) came after R08 was synthesized and is not in this layout.
- After global placement every member register outside its member's area
  goes to the nearest point inside it. The area is the member's half of the
  shared channel, the pocket beside its 256x34 and its half of the centre
  band before its column (``flow/place.tcl``).
- Every register that drives a RAM input goes level with its pin, and the
  receive lane, transmit data and transmit valid flops go beside their pins
  with their port buffers.
- Scan chains are dealt out by clock branch, with lock-up latches at the
  branch hops, and stitched again in the order of the tree after it is built
  (``flow/scan_stitch.tcl``, ``flow/scan_reorder.tcl``). The shift SDC keeps
  the ring crossing's bounds, and ``grt-shift`` runs one corner a session.
- Global routing repairs setup with a margin of 30 ps.

The run is ``make grt-shift`` at 4 to 8 threads on branch ``r08`` (commit b120b4b,
which holds every stage input as the stages read them). It was not taken
to detailed routing in this session.

.. image:: ../doc/images/r08_cts.png
   :width: 420

*R08 after the clock tree stage (``6_cts.odb``), drawn by
``scripts/layout_picture.tcl``.*

Placement
---------

The placement stage moved 6,349 member registers into their areas (141,315
um of moves in all), placed 2,448 RAM input registers and 2,112 port
registers, and repaired setup to 0 with 43,418 um2 of cells (R07: 43,176
um2). The member registers now span 48 to 60 um in x, against 94 to 209 um
on R07's placement. Their height stays the column's, about 175 um.

.. list-table::
   :header-rows: 1

   * - Member
     - R07 span x / y (um)
     - R08 span x / y (um)
   * - 0
     - 196 / 178
     - 60 / 178
   * - 1
     - 186 / 218
     - 48 / 177
   * - 3
     - 98 / 183
     - 55 / 178
   * - 7
     - 209 / 178
     - 60 / 176

The receive lane flops now lie in a column at the west edge, level with
their pins, over the full height of the die. Before, they sat between 114
and 248 um in y and drove their D pins over up to 160 um of wire from the
pin buffers, which is where R06 and R07 broke the slew limit.

Clock tree
----------

The tree estimate (``flow/cts_report.tcl``, placement parasitics, clock
wires on M6 and M7) barely moved:

.. list-table::
   :header-rows: 1

   * - Corner
     - R07 tree on R06 placement, insertion / skew (ps)
     - R08, insertion / skew (ps)
   * - SS
     - 369.2 / 44.0
     - 390.8 / 56.2
   * - TT
     - 290.2 / 39.7
     - 305.9 / 49.4
   * - FF
     - 250.1 / 43.7
     - 261.5 / 47.6

The clock pin slew in the same estimate is at most 52.5 ps at TT
(``u_tx_port.pull[7]``), under the 60 ps limit at every sink. R07's routed
tree read 188.3 ps at 193 sinks at sign-off, so this has to be confirmed
after routing.

The balancing step adds delay until every sink comes within a window below
the latest sink's natural arrival, so the insertion is set by the latest
branch, not by the spread. We walked every sink and took its arrival less
the delay buffers on its path. On a trial placement of the R07 netlist with these steps
(OR3 root), the latest was member 0's falling-edge group at 398 ps, late
because the OR3 passes the falling edge 25 ps after the rising one. With
the new root, R08's latest sinks are member 0's ``u_write.word_blocks`` at
the north end of its channel, 390.8 ps at SS. Member 0 sits in the north
east corner, and its gate hangs on the trunk end in the middle of the die,
so its clock goes through the gate, a hub, a group root and a leaf over
about 200 um. The south members' natural arrivals are 265 to 310 ps. The
new root itself adds about 14 ps.

The member areas took the member sinks out of the west band, which was the
limiter in ``runs/tree_study.rst``, but the tree's topology (every member
gate at the trunk end, a hub, group roots) now sets the insertion.

We tried the obvious change of topology on R08's placement: each member
gate moved to where its hub stood, fed from the trunk node by a ``BUFx24``
branch buffer and repeaters, and drove its group roots itself, with no hub.
It was worse (a trial copy of ``flow/cts.tcl``, not committed):

.. list-table::
   :header-rows: 1

   * - Segment at SS (ps)
     - R08
     - gate at the member, no hub
   * - trunk to the member gates
     - 78.5 to 95.4
     - 103.1 to 180.4
   * - member gate and leaf tree
     - 142.8 to 200.2
     - 120.6 to 232.9
   * - insertion
     - 333.8 to 390.0
     - 386.2 to 438.5
   * - skew
     - 56.2
     - 52.3

The branch to a gate 100 to 160 um away costs more than the hub stage it
saves, because the gate's own delay then comes after the long wire instead
of before it. The fixed part of every path is also larger now: the PLL pin
to the mux output takes 103 ps at SS (32.9 ps to the side gate, 70.0 ps
through the gate and the two root cells, against a budget of 60 ps), and
the trunk to the middle of the die another 80 to 95 ps. From the south edge
pin the north corners of the die lie about 500 um away, and each member's
registers span the whole height of its column, about 175 um.

Scan order
----------

The tree stage's first attempt stitched the chains again after its timing
repairs and left each chain's ``scan_out`` gate at the old tail. The
transmit flop ``u_tx_port.tx_data_n[99]`` then drove 58 fF over 330 um to
``scan_out_gate_4``::

    tx_data[99] (output)          646.37  930.25 -283.88 (VIOLATED)
    u_egress.g_member[5]...u_low/ce_in 1164.73 1386.16 -221.44 (VIOLATED)

Global routing of that database had no overflow (27.67% of the resources
against 23.09% on R07), but its timing before repair read -407.1 ps setup
and -36.2 ps hold, and its ``repair_design`` ran for over 30 minutes without
a result, so we stopped it. The reorder now runs before the tree stage's
repairs, and each ``scan_out`` gate moves beside its chain's last flop
(commit 604f554, cherry-picked on the branch). The second attempt of the tree
stage also stopped, because the stage runner deletes a stage's outputs
before it runs, and the chain file was then both the tree stage's input and
its output. The place stage now writes ``scan_chains_place.txt`` and the
tree stage reads it and writes ``scan_chains.txt``.

With both fixes the tree stage removed 185 scan path cells of the place
stage's stitching, kept 9 lock-up latches at 22 branch changes and 1,380
leaf changes, and its repairs ended at -3.5 ps of setup at SS and +10.1 ps
of hold at FF (placement estimate), with 1,729 hold buffers in func_a and 8
on scan inputs. The tree estimate is the same as above within 1 ps (390.0
ps at SS).

Global route
------------

The global route of the second tree has no overflow, but it is 19% longer
than R07's and its timing before repair is worse:

.. list-table::
   :header-rows: 1

   * - Global route, before repair
     - R07
     - R08
   * - Wirelength
     - 1,729,572 um
     - 2,058,793 um
   * - Resource usage, all layers
     - 23.09%
     - 27.80%
   * - Overflow
     - 0
     - 0
   * - Setup, func_a SS
     - -90.5 ps
     - -203.7 ps (TNS -10.5 ns)
   * - Hold, func_a FF
     - -25.3 ps
     - -52.9 ps (TNS -29.1 ns)

Each member's logic now gathers in front of its own RAM pair, so the 133
bits that the crossbar sends to each member run further east than before,
and the receive lane flops at the west edge drive the crossbar from up to
170 um away. Those wires are where we expect the extra length, but we have
not yet read the paths.

``repair_design`` with its 30% slew margin had not finished after 27
minutes on the global route parasitics, when this record was written. On the
tree stage's database with placement parasitics the same command finished
in 115 s and found one net to repair. Both attempts of this stage were
stopped, the first one by hand and the second one by the end of the session.

What was not run
----------------

R08 has no repaired global route, no ``grt-shift`` result, no detailed route
and no sign-off run. The shift hold figures of the new ``grt-shift`` stage
come from R07's databases (commit 2fa250c) and have not been seen on R08.
The own checks have not run on R08, and ``make check-switch`` has not run on
its netlist. Every tree figure above is a placement estimate.
