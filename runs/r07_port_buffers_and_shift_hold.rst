R07 Port buffers, slew margin and shift hold
============================================

R07 rebuilds R06 from the clock tree stage, on the same placement
(``5_place.odb`` of commit 011aa4c, unchanged), with fixes for four of
R06's sign-off misses:

- Each PLL pin drives one ``BUFx12f`` at the pin before the clock mux
  (``flow/cts.tcl``). R06 failed ``port_buffers`` on ``clk_pll_a`` and
  ``clk_pll_b``.
- ``repair_design`` runs with a slew margin of 30% after global routing
  (``flow/cts_repair.tcl``). On R06, 32 receive lane inputs reached 0.416 ns
  at SS after extraction, where the estimate after global routing had
  passed them.
- A new stage, ``grt-shift`` (``flow/grt_shift.tcl``), repairs hold in the
  shift SDC on the same global route. R06 missed shift hold at sign-off by
  up to 74.8 ps at FF on three kinds of path that the func_a repairs do not
  see: scan_in to the falling-edge RAM registers at the chain heads, the
  chain hops between the ring node and the core, and the ring request into
  ``u_reg_bank.u_request_sync.u_meta``.
- The region-split, balanced tree of ``runs/tree_study.rst`` is built for
  the first time on a routed run.

The run is ``make final ECO=1 THREADS=6`` from the tree stage to detailed
routing (commit 3471305 with aa7f75b for ``grt-shift``), then the ECO stage
at 10 threads.

.. image:: ../doc/images/r07_route.png
   :width: 420

*R07 after detailed routing (``7_route.odb``, before the ECO), drawn by
``scripts/layout_picture.tcl``.*

Shift hold repair
-----------------

The shift SDC holds ``test_mode`` at 1, so every member clock gate has its
test enable tied high, and OpenSTA passes no edge through such a gate. The
stage lifts that case analysis and puts false paths on the PLL clocks, so
that the member registers are timed on the scan clock through their gates,
as the sign-off timer times them. ``check_setup`` is not used as a gate in
this mode, because scan enable leaves every functional data pin of a scan
flop unchecked.

The session holds the SS and FF scenes together, and its hold figures are
pessimistic against the sign-off timer, which loads one corner at a time.
Before the repair it read -142.3 ps at ``u_reg_bank.scratch[31]`` (scan
input) and -135.6 ps at the request synchroniser, where sign-off read
-74.8 ps on R06. The repair therefore adds more delay than sign-off needs:

::

    Shift mode before the repair:
    worst slack min -142.32
    [INFO RSZ-0046] Found 594 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1138 hold buffers.
    Shift mode after the repair:
    worst slack min 7.60

The buffers do not stay on shift-only paths. We listed the first existing
cell after every new buffer (818 loads): 277 are input buffers of receive
data ports, 319 are earlier hold buffers, 85 are functional data pins in
the register bank and the receive lanes, 28 are scan inputs and the rest
are logic gates and placement buffers. The receive inputs and the register
bank's ring captures are also functional paths, so the shift repair can
cost func_a setup there. The ECO stage below reads func_a on the extracted
wires after it.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Step
     - R06
     - R07
   * - Tree stage, setup / hold after repair (ps)
     - -1.81 / +9.94
     - +0.67 / +9.88
   * - Global route, overflow
     - none
     - none
   * - Global route, setup / hold before repair (ps)
     - -83.1 / -29.1
     - -90.5 / -25.3
   * - Slew repair after global route
     - 35 buffers on 18 nets
     - 599 buffers on 292 nets
   * - Hold buffers after global route (func_a)
     - 1,149 + 1
     - 825 + 1,362
   * - Global route, setup / hold after repair (ps)
     - -12.18 / +2.19
     - -1.22 / +8.44
   * - Shift hold buffers
     - none
     - 1,138
   * - Design area after global route (um2)
     - 43,945
     - 44,145
   * - Detailed route
     - 0 violations, 63 min at 12 threads, 1,500,047 um
     - 0 violations, 98 min at 6 threads, 1,500,413 um, 1,407,482 vias, peak 19.2 GB

The routed database was extracted at the start of the ECO stage. Before the
ECO the flow timer reads setup -55.8 ps at SS (13 endpoints, worst at member
4's RAM ``addr_in[3]``) and hold -22.5 ps at FF (TNS -613 ps) in func_a.

ECO stage
---------

The ECO stage ran four times on the routed database at 10 threads:

- With the incremental global route started before the repairs, the setup
  repair stopped on RSZ-0074 when it tried to rebuffer a write data net of
  member 4's RAM from the global routes.
- With the route started after the repairs, buffer removal crashed in its
  slew estimate. Without buffer removal, the router's callbacks were still
  registered and the first VT swap crashed in ``addDirtyNet``.
- The stage now starts the incremental route first and repairs setup by
  resizing and pin swapping only (``-skip_buffering -skip_buffer_removal
  -skip_gate_cloning``).

On the fourth attempt the repairs on extracted wires gave:

::

    worst slack max -55.84          (func_a, SS, before)
    worst slack min -22.53          (func_a, FF, before)
    [INFO RSZ-0051] Resized 13 instances: 1 up, 0 up match, 0 down, 12 VT
    [INFO RSZ-0032] Inserted 14 hold buffers.
    worst slack max 0.22
    worst slack min 10.06
    scan input hold in func_a: -45.921 -> -7.925 ps, 29 hold buffers
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    ECO: 1505 cells new, 13 resized and 0 moved, 4406 cells with their neighbours, 9180 nets to route again

The repairs report 43 new buffers, and the stage counts 1,505 new cells.
The difference was not read before this record was written. The
incremental global route rerouted 1,138 nets with no overflow, and the
detailed route of the ECO had started when the session ended, so the ECO
database, the final GDS and the timing after the ECO do not exist yet. Its
first pass ended with 19,036 violations, about as many as the first pass of
the whole route (26,802 at 70%), so the router works over far more than the
9,180 nets whose wires were taken out, and the stage costs about as much as
the route stage itself.

ECO route of the changed nets
-----------------------------

We read the stage's log and ran its steps again on a copy of R07's
``7_route.odb`` at 4 threads, with the SPEF that the stage had extracted
from the same database.

**The 1,505 new cells.** Every new cell is a ``BUFx2_ASAP7_75t_R`` named
``hold``, with both pins connected. Counted after each repair, the func_a
hold repair adds 394 of them and the scan input repair 1,111, where the
repairs print 14 and 29. OpenROAD's hold repair sets its buffer count back
to zero each time it backs out a trial buffer that worsened setup or slew,
which fits these figures, so RSZ-0032 and the ``Buffers`` column count only
the buffers inserted since the last such trial. No filler, tap, tie or
cloned gate is among the new cells, the 13 resized cells are counted apart,
and no cell was removed.

::

    [INFO RSZ-0032] Inserted 14 hold buffers.
    New cells after the func_a hold repair: 394
    [INFO RSZ-0032] Inserted 29 hold buffers.
    New cells after the scan hold repair: 1505
    ECO cells: new BUFx2_ASAP7_75t_R hold 1505

**Why the route covered the whole design.** The global router does not cause
it. After ``global_route -end_incremental`` only 11 nets had lost their
wires beyond the 9,180 that the stage took out itself, and the detailed
router leaves every net that keeps its wires alone in its first pass. The
stage took out too much. Besides the nets of the 1,518 new and resized
cells, it released the nets of 4,406 cells within one micron of them in
their rows, as a guard against DRT-1231. The repairs themselves change 5,303
nets, most of them through the 1,505 hold buffers. The router still reads
the guides of every net (1,243,232) and visits every window of the die in
each pass, so even a small change costs a pass over the whole die.

**The fix.** The stage now records each cell's master, place, orientation
and the net on each pin before the repairs, and takes the wires out only of
nets on a cell whose record changed. Unchanged cells are locked around
``detailed_placement``, and the taps keep their own LOCKED status. The
neighbour sweep is gone, and a DRT-1231 stop releases only the nets of the
cell named.

::

    Cells in the routed database: logic 51313, sequential 26061, buffer 21611, inverter 2837, tie 28, tap 11743, macro 16, filler 1451888
    ECO: 1505 new, 13 resized, 0 moved, 1435 reconnected, 0 removed cells, 5303 nets changed, 2384 of them with their wires taken out
    [INFO GRT-0009] rerouting 1138 nets.
    ECO: 5318 nets to route, 15 of them not changed by the ECO
    [INFO DRT-0199]   Number of violations = 9779.
    [INFO DRT-0199]   Number of violations = 642.
    [ERROR DRT-1231] Pin u_egress.g_member\[5\].u_member.low\[0\]$_DFF_P_/D does not have access point

The reconnected cells are 558 scan flops and 754 earlier hold buffers whose
pins moved to the new buffers' nets, 105 logic cells and 18 other buffers.
Of the 5,303 changed nets, 1,505 are new and 1,414 had already lost their
wires during the repairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage of R07
     - Stage of this change
   * - Nets released besides the changed ones
     - 4,406 neighbour cells
     - none
   * - Nets without wires before the detailed route
     - 9,191
     - 5,318
   * - Pin access
     - 4 min 43 s at 10 threads
     - 13 min 21 s at 4 threads
   * - First pass
     - 19,036 violations, 13 min at 10 threads
     - 9,779 violations, 27 min at 4 threads
   * - Second pass
     - not reached
     - 642 violations, 26 min
   * - Third pass
     - not reached
     - stopped on DRT-1231 after 60%, at 359 violations
   * - Router's peak memory
     - 25.9 GB
     - 24.2 GB
   * - Setup / hold before the ECO (ps)
     - -55.84 / -22.53
     - -55.84 / -22.53
   * - Setup / hold after the func_a repair (ps)
     - +0.22 / +10.06
     - +0.22 / +10.06

The first pass of the whole route ended with 49,782 violations (35 min at 6
threads), so the figure given above for it was read at 70% and is too low.
The ECO's first pass now ends with a fifth of that, not with hundreds.
Counted per released net, both ECO runs leave about two violations, so the
count follows the size of the change, and 1,505 hold buffers are not a small
change.

The route stopped in its third pass, 82 min into the stage, on the D pin of
a flop that the ECO did not touch (its row neighbours and its nets are
unchanged). The stage was meant to release that cell's nets and route again,
but it looked the cell up with the escapes taken out of the name, found
nothing and stopped. The database keeps the escapes, and the lookup now uses
the name as printed. That retry has not run, and each retry costs a whole
detailed route, because the router writes nothing back when it stops.

Sign-off on the routed database
-------------------------------

We judged the routed database without the ECO (``make final ECO=0``, then
``signoff run signoff/nilgiri_xc.toml --only slack,clocks,electrical -j 4``
on commit 4ac26ba, 4 h in all, most of it in the clocks audits). The sign-off timer reads the flow's own setup figure
after detailed routing, and shows that the shift repair of ``grt-shift`` did
not reach sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - R06
     - R07
   * - Setup, func_a SS
     - -29.5 ps, 7 endpoints
     - -55.8 ps, 13 endpoints (member 4 ``address_fall_n[3]`` to ``u_low/addr_in[3]``)
   * - Setup, func_b SS
     - +283.2 ps
     - +236.4 ps
   * - Hold, func_a and func_b FF
     - -9.2 ps, 27 endpoints
     - -22.3 ps, 68 endpoints (member 5 read slot registers)
   * - Hold, func_a TT
     - -1.3 ps
     - -3.1 ps, 2 endpoints (crossbar ``out_data`` into member 5)
   * - Hold, func_a SS
     - -4.0 ps (from ``rx_data[92]``)
     - +22.2 ps
   * - Hold, shift SS / TT / FF
     - -56.3 / -61.9 / -74.8 ps
     - -66.4 / -88.6 / -108.2 ps (91 / 112 / 262 endpoints)
   * - Slew, every mode at SS
     - 32 pins, worst 0.416 ns
     - 14 pins, worst 0.370 ns (``u_rx_port.lane_data[165]/D``)
   * - Port buffers on ``clk_pll_a``, ``clk_pll_b``
     - fail
     - pass
   * - Clock tree between each PLL pin and its registers
     - fail
     - pass
   * - Port register skew, func_a SS
     - 51.0 ps, 150 of 2,137 registers over 44.4 ps
     - 44.6 ps, 1 register over (``u_tx_port.pull[7]``, early)
   * - Clock pin slew at TT
     - 163.9 ps, 314 pins over 60 ps
     - 188.3 ps, 193 pins over (member 5 ``u_read.slot_word_n[1][107]``)

The worst shift hold paths run from the ring node's registers into member
scan inputs (``u_ring_node.request_data[18]`` to member 1
``fill_above/SI`` at FF), hops between the ring and core branches that the
old stitcher made at nearly every strip. The flow session of ``grt-shift``
had mixed the SS and FF scenes and lifted the ``test_mode`` case analysis, so
it repaired other paths than sign-off reads. R08 replaces it with lock-up
latches, a chain order by tree leaf and one corner a session.

What was not run
----------------

The ECO stage has not yet run to its end. ``8_eco.odb``, its fillers, its
extracted timing and the final GDS after the ECO do not exist, and the slack
after the ECO route is not known. The scan input hold after the repair (-7.9
ps in func_a) is still negative. Sign-off judged R07 only on slack, clocks
and electrical, without the ECO, and the own checks (``make -k checks``) have
not run on it. The figures above are the
flow's own timer on estimated wires after global routing and on extracted
wires after detailed routing. The shift hold repair has not been judged by
the sign-off timer. The tree of this run is the one of
``runs/tree_study.rst`` before its second round, which came later and is not
in this layout.