Nilgiri-XC plan
===============

Nilgiri-XC is the member cross-connect and deskew buffer of a FlexE-unaware
path layer. Eight member ports bring 66-bit block streams in on the west edge,
two blocks per cycle. A crossbar maps each egress member to one ingress member,
and each egress member holds its stream in a 1,024-block SRAM queue until the
transmit gearbox pulls it out on the east edge. The queue is also the skew
buffer: a group aligner sets read offsets so that the members of one FlexE
group leave aligned on the overhead multiframe. The block is hardened once,
flat, on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) and placed four times on the
chip.

The ports, registers and the behaviour seen at them are specified in
``doc/interface.rst``. This note covers how the design meets them: the units
and pipeline, clocking and resets, timing budgets, the floorplan, clock tree,
power grid and scan.

Data flow and pipeline
----------------------

Data flows west to east. Every unit is a module of its own file, and every
SRAM, clock gate, clock mux cell and synchronizer sits behind a wrapper.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Count
     - Job
   * - receive port
     - ``xc_rx_port``
     - 1
     - registers the 8 ingress lanes of 133 bits at the west edge
   * - crossbar
     - ``xc_crossbar``
     - 1
     - 8 x 8 select of 133-bit lanes, registered twice so that each lane can
       travel to its member
   * - member
     - ``xc_member``
     - 8
     - one egress member, gated by its own clock
   * - member write side
     - ``xc_member_write``, ``xc_member_monitor``
     - 8
     - classifies blocks, monitors overhead spacing, discards while hunting,
       packs four blocks into a 290-bit word
   * - member buffer
     - ``xc_member_buffer``, ``xc_ram_290x256``
     - 8
     - slots, pointers and the word check around ``fakeram7_256x256`` and
       ``fakeram7_256x34``, read as one 256 x 290 single-port RAM
   * - member read side
     - ``xc_member_read``, ``xc_member_idle_count``
     - 8
     - read-ahead queue, idle insertion and deletion, the two blocks answering
       each pull, and the count of allowed idles ahead of the next overhead
       block that the aligner's edit orders wait for
   * - transmit port
     - ``xc_tx_port``
     - 1
     - pull registers and east port flops
   * - group aligner
     - ``xc_group_aligner``, ``xc_group_context``
     - 1
     - ``N_GROUPS`` group contexts
   * - ring node and registers
     - ``xc_ring_node``, ``xc_reg_bank``, ``xc_reg_member_enable``,
       ``xc_counter``
     - 1
     - ring flits in the ring domain, registers in the core domain, request
       and acknowledge crossing between them
   * - clock control
     - ``xc_clock_control``, ``xc_clock_mux``, ``xc_clock_mux_side`` and
       the cell wrappers ``xc_clock_gate``, ``xc_clock_root``,
       ``xc_clock_test_mux``, ``xc_reset_sync``, ``xc_sync_bit``
     - 1
     - glitch-free mux, ring test mux, reset synchronizers, member clock gates

The receive path has four register stages from the west pins to the member's
write side: the port flops, two crossbar stages and the member's input
register. Only the 133 bits that a member selects travel east to it, so the
crossbar sits in the west band and no member needs all eight lanes.

A ``tx_pull`` sampled at edge t is answered at edge t+3. The pull register at
the east edge, the member's output register (which takes the next two blocks
from the read-ahead queue or an inserted idle) and the east port flops make
those three cycles. The pull travels west and the selected 133 bits travel
east, one cycle each.

Buffer word and bandwidth
-------------------------

A member sustains two blocks per cycle on both sides. The buffer is a single
port, so it alternates write slots (even cycles) and read slots (odd cycles),
and each access moves one word of four blocks. That is exactly two blocks per
cycle each way, the bandwidth of a member with ``rx_valid`` and ``tx_pull``
high on every cycle.

A write slot that has no word to write carries a read instead. A pull that
deletes an idle takes three blocks, so with reads on odd cycles alone the
read-ahead queue would lose one block at every deletion and never win it back
while pulls run at full rate. A write never loses its slot to a read, so the
write bandwidth is the same.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits per block
     - Bits per word
   * - block
     - 66
     - 264
   * - markers (overhead, multiframe start, allowed idle)
     - 3
     - 12
   * - parity
     - 2
     - 8
   * - word sequence number
     -
     - 6
   * - total
     -
     - 290

``fakeram7_256x256`` holds bits [255:0] and ``fakeram7_256x34`` bits
[289:256]. 256 words of four blocks give the 1,024-block queue.

Idle edits and alignment
------------------------

Every idle edit is made on the read side, where the members of a group are
already aligned, so that one group order falls in the same overhead interval
on every member. The write side only classifies, monitors, discards while
hunting, and drops a whole word when the queue is full. The fill compare is
registered next to the edit point, not in the pointer logic, so that a
threshold crossing reaches the edit logic within four cycles.

Each group context of the aligner holds its hunt state machine, a found mask, a
block counter and snapshot per possible member, the reference choice over
eight members, the offsets, the pending edit and the output alignment check.
``N_GROUPS`` scales these contexts, which makes it the parameter that moves the
size most. The first estimate put the block near 50,000 cells with four
groups. The frozen RTL synthesizes to 80,154 cells at ``N_GROUPS`` = 2, the
lowest legal value, so the planned size is corrected to about 80,000 cells
at synthesis. The count is not moved by padding or by cutting function.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``pll_a``
     - ``clk_pll_a``
     - 888.889 ps
     - all, stopped in ``func_b``
   * - ``pll_b``
     - ``clk_pll_b``
     - 1,600 ps
     - all
   * - ``core``
     - clock mux output
     - 888.889 ps in ``func_a``, 1,600 ps in ``func_b``
     - ``func_a``, ``func_b``
   * - ``ring``
     - ``clk_ring``
     - 4 ns
     - all
   * - ``scan``
     - ``clk_scan``
     - 10 ns
     - ``shift``

The glitch-free mux has three gated inputs. ``pll_a`` and ``pll_b`` each pass
a two-flop synchronizer of the select and an integrated clock gate. The two
sides are cross-coupled, so that one side is gated off before the other is
gated on. ``clk_scan`` passes a third gate enabled by ``test_mode``, which also
holds the other two off. The mux root joins the three gated clocks in a NOR3
followed by a NOR2 wired as an inverter, so that either PLL reaches the core
tree through one gate and two root cells, with no test mux in its path. Each
edge at the root output passes exactly one series PMOS pull-up, and the gate
and root sizes are chosen so that PLL A keeps both phases of at least 444 ps.
The mux is reset only by a chip reset (both reset pins low), and it resets
with both PLL gates off. The ring clock gets ``clk_scan`` in test mode through
a plain test mux.

The core clock ``core`` is defined at the mux output
(``u_clock_control.u_core_mux.u_root.u_drive/Y``), and its phases are
measured there: the clock switch simulation requires every high and low phase
at that pin to be at least 444 ps, with the PLL pins driven by ideal edges
through the constraints' driving cell. The duty distortion that the tree adds
below the mux output is not part of that figure. It is judged by the
pulse-width checks at every sink.

Each reset pin is synchronized directly into every domain that it resets, so
no reset crosses between clocks. The crossings that carry exceptions are the
clock-select synchronizers (``clk_sel`` into each PLL domain and the
cross-coupled gate enables) and the ring request and acknowledge with its held
address and data. Each is a bounded ``set_max_delay -ignore_clock_latency``
with ``set_false_path -hold``. There are no clock groups.

Every egress member's logic is behind its own clock gate, enabled from its
enable register and forced on by ``scan_en`` and by the synchronized core
reset, so that a disabled member is still reset.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - ``func_a``
     - ``func_b``
   * - period, setup uncertainty
     - 888.889, 27 ps
     - 1,600, 48 ps
   * - receive input delay (min 30 ps)
     - 400 ps
     - 720 ps
   * - pull input delay (min 30 ps)
     - 578 ps
     - 1,040 ps
   * - transmit output delay
     - 578 ps
     - 1,040 ps
   * - ring in and out, ring clock
     - 2.0 ns of 4 ns
     - same

Hold uncertainty is 8 ps and OCV is 5% early and late in every mode. Inputs
without a stated minimum take 30 ps, and scan and test pins take half of their
clock's period. Port drivers are ``BUFx2_ASAP7_75t_R`` and output loads 5 fF.
The SDCs write the requirements' rounded figures, because 65% of 888.889 ps is
577.8 ps and would fail the 578 ps limit.

The port delays count from the mean clock arrival at the block's registers, so
the neighbours see a boundary clock whose latency matches the port registers
(``doc/integration.rst``). From there the budgets leave:

- receive: 888.889 - 400 - 27 = 462 ps from the pin to the port flop in
  ``func_a``,
- transmit: 888.889 - 578 - 27 = 284 ps for the east flop's clock-to-output
  and the wire to its pin, so these flops sit within a few microns of their
  pins,
- pull: the same 284 ps from the pin to the pull register,
- ring: 4,000 - 2,000 - 120 = 1,880 ps each way.

The SRAM macros have only a typical view, which takes a 10% derate. Their
inputs need 50 ps of hold (55 ps derated). A falling-edge register in the RAM
wrapper launches the address, enables and write data, which gives about 390 ps
of hold margin at every corner and leaves about 250 ps of setup at SS in
``func_a`` for its short hop. The macro clock pins are then balanced with the
flops, with no early clock and no hold buffers on them. Read data leaves the
macro 218 ps after the clock (240 ps derated), which leaves about 590 ps for
the wire and the first register.

Floorplan
---------

The macros take 8 x (33.25 x 84 + 8.93 x 42) = 25,344 um2. The frozen
netlist has about 16,100 um2 of standard cells after the scan swap, and a
starting utilization of 46% at 1:1.4 gives it a core of 253.692 x 355.050 um
(90,073 um2, 1:1.3995) in a die of 259.092 x 362.610 um (93,949 um2). The
outline is fixed at these figures in the floorplan settings. The floorplan
check reports the utilization that the current netlist has in it.

- West band, about 35 um wide: the receive port flops in eight lane slices of
  42 um, lane 0 at the top, and the crossbar beside them. Each received bit
  runs the height of the die to the eight egress selects. That is about 1,064
  vertical wires against 2,250 vertical tracks on M3, M5 and M7 in 35 um, of
  which about 1,300 are free of the grid and the cells' own wiring, so this
  band is sized for wiring, not cells.
- Two macro rows, on the north and south core edges, 126 um tall. A member
  column is its ``fakeram7_256x256`` with its ``fakeram7_256x34`` stacked on
  the side toward the die centre, both pin edges in line. Members face each
  other in pairs (MY and R0) across a shared channel of 24 to 28 um, so each
  row is four member columns of 33.25 um and two channels, 181 to 189 um
  wide. The member's RAM-side registers sit in its half of the channel.
- Centre band, about 85 um tall: the write and read sides where the channel is
  full, the read-ahead queues, the group aligner, the ring node and registers,
  and the clock control at the middle of the die as the root of the core tree.
- East band, about 15 um wide: the transmit port flops and pull registers in
  eight member slices of 42 um, member 0 at the top.
- Pins: ``rx_`` on M4 along the west edge and ``tx_`` on M4 along the east
  edge, each member's bits within its 42 um slice. ``ring_`` on M5 along the
  north edge. Clock, reset and test pins on M5 along the south edge, the
  clocks in line with a south channel.

Signals route on M2 to M7. The macros block M1 to M4, so east-west buses cross
them on M6 and north-south ones on M5 and M7.

Clock tree
----------

The core tree starts at the mux in the middle of the die and reaches the eight
member gates, the shared logic and the sixteen macro clock pins with at most
80 ps of skew and at most 350 ps of insertion from either PLL pin, in
``func_a`` and ``func_b``.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at SS
   * - PLL pin to mux, buffered up a south channel
     - 80 ps
   * - clock gate and root of the mux
     - 60 ps
   * - trunk to the member gates and shared logic
     - 110 ps
   * - member gate and leaf tree
     - 100 ps

The trunk runs on M6 and M7, whose resistance per micron is about 0.6 of
M5's, with a double-width rule. Clock buffers, clock gates and the mux cells
may be SLVT, a few hundred cells within the 25% SLVT limit, while flops stay
RVT or LVT.

Power grid
----------

The grid has M1 rails, M5 and M6 straps over the whole core and over the
macros' M4 supply pins, and a top mesh on M8 and M9 for the block's supply
pins. The static IR check feeds the grid at points that model the chip's bumps
on a stated pitch, never over every top strap. The limit is 3% of the supply
per rail, with 3 mW for each ``fakeram7_256x256`` and 0.6 mW for each
``fakeram7_256x34``, 28.8 mW in all for the macros. Because the four copies of
the block sit under the chip's own grid, the 3% is this block's share of the
drop from the bumps.

Scan
----

Every flop but the synchronizers is replaced by a scan flop (``SDFH``, and
``SDFL`` for the falling-edge RAM registers) by an odb script right after
synthesis, because ``scan_replace`` fails on ASAP7. Placement stitches 16
chains of balanced length, with the falling-edge flops at the head of their
chains so that no shift races. ``SDFH`` has only QN, so each chain inverts at
every flop. The kit cells that the RTL instantiates (synchronizers, reset
synchronizers, clock gates and the mux) stay out of the chains.

Verification
------------

The Python reference model in ``model/`` came first, from the specification,
and ``tests/test_model.py`` holds it to the stated outcomes. The self-checking
testbench in ``tb/`` was written from the specification by a different author
from the RTL. Its runs are listed in ``doc/design_review.rst`` against the
findings they cover. Sign-off is the ``signoff`` command with
``signoff/nilgiri_xc.toml``. The project's own scripts cover what it does not
measure: the scan shift through every chain, a four-state reset simulation,
the clock switch on the final netlist, clock skew and insertion, SLVT share,
utilization and the floorplan rules.
