Integration notes
=================

The chip places four copies of Nilgiri-XC, one for each set of eight members.
Every copy is the same hardened block, 259.092 x 362.610 um, so whatever
differs between the copies comes in through pins that the chip ties off.

The views (``make handoff``) and the figures in these notes come from run
R19d's routed database, the layout of the current RTL, which is R19c's mux
trim database with the clock slew ECO stage
(``runs/r19d_clock_slew_eco.rst``). The block is not signed off (see Open
items). A figure taken from another run names that run.
``make check-views`` passes on the R19d views in ``func_a`` and ``func_b``,
and in the generated `Port register clock latency <port_latency.rst>`_ page
(R19d's ``make port-latency-SS``, ``-TT`` and ``-FF`` figures, written by
``scripts/port_latency.py --run R19d``) every port register lies within 5%
of its clock's period of the clock mean in all 12 cases, as in R19d's whole
sign-off run.

Views
-----

``make handoff`` writes the views to ``build/flow/handoff/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``nilgiri_xc.gds``
     - layout, as streamed by the final stage
   * - ``nilgiri_xc.v``
     - final netlist, without supply connections
   * - ``nilgiri_xc.lef``
     - abstract: the 2,313 signal pins, the VDD and VSS pins, and an
       obstruction over the whole outline on M1 to M9 and the threshold
       implant layers
   * - ``nilgiri_xc_MODE_CORNER.lib``
     - timing model for ``func_a`` and ``func_b`` at SS, TT and FF
   * - ``nilgiri_xc_CORNER.spef``
     - extracted parasitics, the same wires at every corner because the kit
       has one set of extraction rules
   * - ``nilgiri_xc_MODE.sdc``
     - each mode's constraints, flat, as the timer read them after the tree
   * - ``constraints/``
     - the source constraints, which carry the reasons for every exception

Each timing model is written in an OpenROAD session of its own with only its
corner's Liberty and SPEF loaded, so that a fast model cannot take the slow
corner's clock to output. The models are written from a copy of the SDC
without ``set_driving_cell``, because the chip adds its own drivers, and
without the block's 5% derates, because the chip applies its own. The core
clock is created at the clock mux inside the block, so the models follow the
mode's PLL pin through the mux instead. Their arcs relate to ``clk_pll_a`` in
``func_a``, to ``clk_pll_b`` in ``func_b`` and to ``clk_ring`` for the ring
ports. VDD and VSS are written as supply pins. The shift mode has no model,
and the chip times scan flat with the netlist, the SPEF and
``nilgiri_xc_shift.sdc``.

Note that the setup and hold figures at the model's inputs already include the
block's own clock latency. The largest hold of the ``func_a`` model at SS is
281.2 ps, at ``rx_data[370]`` (R19d; 270.2 ps at the same pin in
``func_b``). At SS the model's clock-tree arcs run from 17.8 to 380.9 ps at
``clk_pll_a`` and from 13.6 to 369.9 ps at ``clk_pll_b``, and the
``func_a`` and ``func_b`` models carry the same arcs (R19d). The chip's
trees should therefore be balanced to the port register latency below, not
to these arcs.

View check
~~~~~~~~~~

``make check-views`` reads the LEF and each Liberty into OpenROAD with a
wrapper of two copies. The west copy takes the wrapper's inputs, and the
east copy takes its receive, ring and scan inputs from the west copy's
outputs. Every receive, pull and ring input of both copies must show a setup
and a hold figure, and every transmit and ring output a path to the
wrapper's ports. The check also holds both views to the netlist's ports and
directions, the pin map below, the supply pins, the obstructions and the
corner's voltage and temperature, and it fails if the FF model's clock to
output is not shorter than the SS one's. ``make test-check-views`` shows it
failing on edited copies of the views (a setup arc taken out, every arc taken
out, a LEF pin or supply pin taken out, a supply written as a signal, the SS
model under the FF name).

On the R19d views every pin of every group is timed in both modes at all
three corners (``build/flow/logs/check_views.log`` of R19d). The groups
``receive`` and ``ring_in`` run from the wrapper's inputs into the west copy,
``pull`` from the wrapper's inputs into both copies, ``transmit`` and
``ring_out`` from the east copy to the wrapper's outputs, and ``link`` and
``ring_link`` from the west copy's member and ring outputs into the east
copy. The worst setup and hold slack of each group, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - ``receive``
     - ``pull``
     - ``link``
     - ``transmit``
     - ``ring_in``
     - ``ring_link``
     - ``ring_out``
   * - ``func_a``
     - SS
     - 515.8 / -268.2
     - 405.2 / -194.7
     - 383.0 / 166.8
     - -285.6 / 432.2
     - 1868.3 / -130.0
     - 3323.6 / 264.6
     - 1340.6 / 359.5
   * - ``func_a``
     - TT
     - 531.8 / -216.3
     - 376.2 / -162.5
     - 517.6 / 101.7
     - -158.1 / 326.5
     - 1899.6 / -102.8
     - 3507.7 / 170.2
     - 1491.4 / 263.6
   * - ``func_a``
     - FF
     - 539.4 / -188.3
     - 357.6 / -148.0
     - 590.8 / 68.1
     - -90.4 / 269.1
     - 1917.8 / -90.6
     - 3610.7 / 118.0
     - 1570.5 / 210.7
   * - ``func_b``
     - SS
     - 875.1 / -257.1
     - 622.5 / -183.7
     - 1073.4 / 166.8
     - -46.5 / 421.2
     - 1868.3 / -130.0
     - 3323.6 / 264.6
     - 1340.6 / 359.5
   * - ``func_b``
     - TT
     - 894.0 / -208.4
     - 596.4 / -154.7
     - 1207.6 / 101.7
     - 77.9 / 318.6
     - 1899.6 / -102.8
     - 3507.7 / 170.2
     - 1491.4 / 263.6
   * - ``func_b``
     - FF
     - 903.4 / -182.4
     - 579.6 / -142.0
     - 1280.8 / 68.1
     - 143.7 / 263.2
     - 1917.8 / -90.6
     - 3610.7 / 118.0
     - 1570.5 / 210.7

The wrapper's clocks are ideal at the PLL pins, so these figures count the
block's insertion against the neighbours. Adding the reference arrival of the
next section gives the slack with the neighbours clocked as required, still
without derates. The transmit outputs at SS in ``func_a`` then read
-285.6 + 339.9 = +54.3 ps, and the receive hold reads -268.2 + 339.9 =
+71.7 ps. R19d's whole sign-off run, with its 5% derates, meets setup at every
endpoint, the transmit outputs included, with a worst slack of +0.5 ps in
``func_a`` at SS. Between the two copies
both ends carry the same insertion, and the ``link`` and ``ring_link`` paths
are met at every corner.

Pin map
-------

Signal pins are 0.24 um long at the die edge, one track wide, spread evenly
over their span on the layer's own tracks. Positions are those of the R19d
abstract, read from its LEF; they are the positions that these notes gave
for the R15 abstract.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Place
   * - west
     - M4
     - ``rx_valid[7:0]``, ``rx_data[1055:0]``
     - eight member slices of 44.4 um, member 0 at the top (y 317.6 to
       355.6 um) and member 7 at the bottom (y 7.0 to 45.0 um). In each
       slice the data bits rise with y from bit 0 and ``rx_valid[m]`` is
       the top pin.
   * - east
     - M4
     - ``tx_pull[7:0]``, ``tx_valid[7:0]``, ``tx_data[1055:0]``
     - the same slices as the west edge. In each slice the data bits rise
       from bit 0, then ``tx_pull[m]`` and ``tx_valid[m]`` at the top.
   * - north
     - M5
     - ``ring_in_valid``, ``ring_in_data[63:0]``, ``ring_node_id[5:0]``,
       ``ring_out_valid``, ``ring_out_data[63:0]``
     - x 89.9 to 109.4 um, west to east in that order, bits from 0 up
   * - south
     - M5
     - ``rst_core_n``, ``clk_sel``, ``test_mode``, ``clk_pll_a``,
       ``clk_pll_b``, ``clk_ring``, ``clk_scan``, ``scan_en``, ``rst_ring_n``
     - x 89.1 to 110.2 um, 2.64 um apart, west to east in that order
   * - south
     - M5
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 183.0 to 205.3 um, ``scan_in[c]`` then ``scan_out[c]`` for chains
       0 to 15, west to east
   * - top
     - M9
     - VDD, VSS
     - see Supplies

Each member's receive and transmit pins lie in its own slice, so the chip
should place each member's neighbours in line with it.

Port budgets
------------

The SDCs take every port delay from the mean arrival of the port's clock at
the block's own registers (``at_mean_arrival`` of the sign-off's
``sdc.tcl``), not from the PLL pin. Outside the block each path gets:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func_a`` (888.889 ps)
     - ``func_b`` (1,600 ps)
     - Least delay outside
   * - ``rx_valid``, ``rx_data``
     - core
     - 400 ps
     - 720 ps
     - 30 ps
   * - ``tx_pull``
     - core
     - 578 ps
     - 1,040 ps
     - 30 ps
   * - ``tx_valid``, ``tx_data``
     - core
     - 578 ps for the gearbox's capture
     - 1,040 ps
     - 0 ps
   * - ``ring_in_*``, ``ring_out_*``, ``ring_node_id``
     - ring, 4 ns
     - 2.0 ns in and out
     - 2.0 ns in and out
     - 30 ps in, 0 ps out
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``, ``clk_scan``
     - core
     - half a period
     - half a period
     - 0 ps

Setup uncertainty is 27 ps (``func_a``), 48 ps (``func_b``) and 120 ps
(ring), hold uncertainty 8 ps. The SDCs drive every input with
``BUFx2_ASAP7_75t_R`` and load every output with 5 fF. The chip's drivers
must be no weaker and its loads no larger.

Port register clock latency
---------------------------

Because the budgets count from the block's own registers, the neighbours'
registers at these ports must be clocked at the same time: the chip's tree
must reach them with the latency, from the same PLL pin, that the block's
tree has to its reference register. Any difference comes straight off the
budgets above, on setup one way and on hold the other. ``make port-latency``
measures the figures on the routed database with each corner's parasitics
and writes them, with each group of port registers, to
`Port register clock latency <port_latency.rst>`_.

The reference arrival in R19d, from the PLL pin of the mode (core) or from
``clk_ring`` (ring) to the reference register, with the range of the port
registers in parentheses, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - SS
     - TT
     - FF
   * - ``func_a``
     - core
     - 339.9 (309.1 to 346.7)
     - 265.3 (245.5 to 275.7)
     - 225.8 (212.3 to 238.6)
   * - ``func_a``
     - ring
     - 243.0 (231.9 to 285.6)
     - 187.3 (179.0 to 223.5)
     - 158.3 (150.0 to 190.8)
   * - ``func_b``
     - core
     - 333.8 (303.1 to 340.6)
     - 260.8 (240.9 to 271.2)
     - 222.2 (208.7 to 235.0)
   * - ``func_b``
     - ring
     - 243.0 (231.9 to 285.6)
     - 187.3 (179.0 to 223.5)
     - 158.3 (150.0 to 190.8)

The figures are R19d's (``make port-latency-SS``, ``-TT`` and ``-FF``).

The port registers of the core clock are not held within a narrow band of
their mean. In R19d they spread over 37.6 ps in ``func_a`` and in
``func_b`` at SS, and the earliest, a transmit launch register, is clocked
30.8 ps before the clock mean and 19.5 ps before the port registers' own
mean in ``func_a``, so a neighbour clocked at the reference arrival still
sees that spread in its slack. The ring port registers spread over 53.6 ps
at SS and stay within 43.4 ps of their clock mean; the latest is a
``ring_out`` launch register. Both lie inside the tolerance of sign-off's
port register rule (44.4 ps for the core clock in ``func_a``, 200 ps for
the ring clock), which R19d's whole sign-off run finds held in all 12 cases
(``clocks`` check).

Clocks and clock selection
--------------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Use
   * - ``clk_pll_a``
     - 1.125 GHz (888.889 ps)
     - core clock in ``func_a``
   * - ``clk_pll_b``
     - 625 MHz (1,600 ps)
     - core clock in ``func_b``
   * - ``clk_ring``
     - 250 MHz (4 ns)
     - ring node, both functional modes
   * - ``clk_scan``
     - 100 MHz (10 ns)
     - core and ring node in shift

The core clock leaves a glitch-free mux inside the block. ``clk_sel`` picks
PLL A (0) or PLL B (1) through a two-flop synchronizer on each PLL side, and
each side opens its gate only once the other side's gate is seen closed.
``test_mode`` gives both the core and the ring node ``clk_scan`` and closes
both PLL gates without a clock.

``clk_sel`` is static in each mode. A switch is made as follows:

#. Stop traffic: no ``rx_valid``, no ``tx_pull`` and no ring access to the
   block.
#. From A to B, with PLL B running, set ``clk_sel`` to 1. The core clock
   moves to PLL B within eight PLL B cycles (12.8 ns). Only then may PLL A be
   stopped.
#. From B to A, start PLL A first and let it settle, then set ``clk_sel`` to
   0, and wait the same 12.8 ns.
#. Restart traffic.

The old side must keep running until its gate has closed, because the gate
closes on that side's own clock. The clock switch simulation on the R19d
netlist with its routed delays (``make check-switch``) switches within
6.69 ns, with no core phase under 444.2 ps at SS, TT and FF.

Resets
------

Both resets are asserted low and asynchronously, and each is released
through a two-flop synchronizer in every domain that it clears. The chip may
treat both pins as asynchronous. Inside the block their paths to the
synchronizers are bounded to 888.889 ps. ``rst_core_n`` also drops
``tx_valid`` through the set pin of a synchronizer beside the transmit port
flops. The timer does not follow a path through a set or clear pin, so that
drop has no bound of its own.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clears
     - Needs running for the release
   * - ``rst_core_n``
     - the core domain (crossbar, members, aligner, registers) and the core
       half of the ring crossing
     - the core clock, that is the PLL selected by ``clk_sel``
   * - ``rst_ring_n``
     - the ring node and the ring half of the crossing
     - ``clk_ring``
   * - both low (chip reset)
     - both domains, and the clock mux with both PLL gates closed, so the
       core clock stops
     - the selected PLL and ``clk_ring``

The order at power-up and after a chip reset is:

#. Assert both pins. Set ``clk_sel``, hold ``test_mode`` and ``scan_en`` low
   and tie ``ring_node_id``.
#. Start the selected PLL and ``clk_ring``.
#. Release the pins. The core clock starts from the selected PLL within
   eight of its cycles after the first pin rises, and the core reset is
   released at the second core edge at which the clock runs with
   ``rst_core_n`` high. Each pin is synchronized in each domain on its own,
   so they may rise in either order, and one held low for longer is a reset
   of that domain alone.
#. Send the first ``rx_valid`` and ``tx_pull`` from the third core edge after
   ``rst_core_n`` rises, and the first ring flit from the third ring edge
   after ``rst_ring_n`` rises. Transfers before that are ignored.

A reset of one domain alone leaves the core clock running and the other
domain's traffic untouched. The ring node answers every access with ERROR
while the core is in reset, and drops an access in flight when the ring is
reset. ``doc/interface.rst`` (Resets) gives the whole behaviour.

Ring address
------------

Each copy compares the destination of every ring request with its
``ring_node_id`` input. The six bits must be tied to a different constant in
each copy, distinct from every other node on the ring, and kept static while
``rst_ring_n`` is high. A request for a node that is not on the ring travels
round it unchanged. The SDCs time ``ring_node_id`` as a ring input, which a
tie-off meets.

Scan
----

The block has 16 scan chains, shifted by ``clk_scan`` at 100 MHz with
``test_mode`` and ``scan_en`` high. Chain c runs from ``scan_in[c]`` to
``scan_out[c]``. The RAM wrappers' falling-edge flops sit at the head of
their chains, so the tester launches ``scan_in`` on the falling edge of
``clk_scan``. The kit's scan flop has only an inverted output, so a chain
inverts at every flop and a chain of odd length returns its input
complemented. ``scan_out`` is low in the functional modes.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (R19d)
     - Output
   * - 0, 4, 8, 12
     - 1,644
     - as shifted in
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - 1,645
     - complemented

In R19d the 26,316 scan flops and 9 lock-up latches shift through all 16
chains in 1,773 cycles of 10 ns on the final netlist (``make check-scan``).
The PLL and ring clock pins may stay low during shift, and both resets may be
held asserted, as in that simulation. The block defines no capture mode.

Supplies
--------

VDD and VSS are block pins on M9, each twelve vertical straps of 1.6 um,
21.6 um apart, from y 3.771 to 358.839 um (R19d abstract). Underneath, the
block's grid has M1 and M2 rails, M5 and M6 straps every 5.4 um over the
whole core and over the RAMs' M4 supply bars, M7 every 21.6 um and an M8
mesh joining M7 to the M9 straps. The abstract blocks M1 to M9 over the
whole block, so the chip routes nothing across it. The chip reaches the
straps from the Pad layer through V9, or with bumps on the straps.

The IR drop check of the sign-off (``ir``) is static, at the power of the
``func_a`` workload on the final netlist (181.8 mW at TT in R19d's whole
sign-off run, 85.3 mW of it in the RAMs, whose power is only what their
Liberty states, an estimate). The configuration names no supply points, so the check feeds
each net at its block pins, that is along the whole length of every M9
strap. R19d's whole run reads 2.07% (14.5 mV) on VDD and 1.99% (13.9 mV) on
VSS against the 3% limit, worst under member 1's falling-edge clock hub on
VDD and at a clock repeater near the east edge on VSS.

The 3% is this block's share of the drop, because the drop from the bumps to
the M9 straps adds to it. The chip must therefore hold its own drop to every
point of every strap within its share of the chip's budget. Where the chip
feeds the straps at a few points only, its share must also cover the drop
along the M9 straps, which the block's figure leaves out.

Timing exceptions
-----------------

Every exception below has its comment in the source constraints, and the
sign-off's ``exceptions`` check, which finds each one's paths in some mode,
passed in R19d's whole sign-off run (20 exceptions, 600 endpoints,
``runs/r19d_clock_slew_eco.rst``). The crossings are proved structurally by the
sign-off's ``crossings`` check against the five schemes of
``signoff/nilgiri_xc.toml``, which passed in the same run.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
     - Proof
   * - generated clock ``core`` at the output of the mux's root, the
       ``NOR2`` that drives the tree
       (``u_clock_control.u_core_mux.u_root.u_drive/Y``)
     - all
     - the core clock is the mux output, from PLL A, PLL B or the scan
       clock by mode
     - clock switch simulation (``make check-switch``)
   * - ``set_case_analysis`` on ``clk_sel`` (0 in ``func_a``, 1 in
       ``func_b``)
     - functional
     - the select is static and changes only with traffic stopped
     - clock selection procedure above, ``crossings`` (synchronizer
       gated by ``clk_sel``)
   * - ``set_case_analysis`` 0 on ``test_mode`` and ``scan_en``, 1 in
       shift
     - all
     - test pins are held in each mode
     - held by the chip as the Clocks and Scan sections state
   * - ``set_disable_timing`` from CLK to SI on every ``SDF*`` cell
     - functional
     - with ``scan_en`` low no scan flop takes its scan input, but the
       kit's cells check SI without a condition and would time the chain
       hops between the ring node and the core as crossings
     - the SI checks are timed in the shift mode
   * - ``set_max_delay 888.889 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_core_n`` and ``rst_ring_n`` to
       the reset synchronizers
     - all
     - asynchronous assertion, release through two-flop synchronizers
     - ``crossings`` (reset scheme), four-state reset simulation
       (``make check-reset``), bench ``resets``
   * - the same from ``clk_sel`` to the first stage of each PLL side's
       select synchronizer
     - all
     - static select entering both PLL domains through two-flop
       synchronizers
     - ``crossings`` (synchronizer), clock switch simulation
   * - the same between each side's gate enable and the other side's first
       synchronizer stage, both ways
     - all
     - each side opens only after the other side's enable is seen low
       through its own synchronizer, between asynchronous PLLs, bounded to
       the faster one's period
     - ``crossings`` (synchronizer), clock switch simulation
   * - ``set_max_delay`` of one core period ``-ignore_clock_latency`` and
       ``set_false_path -hold`` from the ring node's request flag, address,
       data and write flag to the core's request synchronizer and capture
       registers
     - functional
     - the ring node holds the fields from before the request rises until
       the acknowledge, and the core takes them at its synchronized rising
       edge
     - ``crossings`` (synchronizer and qualified), bench ``ring`` and
       ``resets``
   * - the same from the core's acknowledge, read data and error flag to the
       ring node's acknowledge synchronizer and capture registers
     - functional
     - the core holds the response while the acknowledge is high, and the
       node takes it only once it has seen the acknowledge
     - ``crossings`` (synchronizer and qualified), bench ``ring`` and
       ``resets``

Two settings are not exceptions but are unusual. In the shift mode
``scan_in`` is constrained against the falling edge of the scan clock, for
the falling-edge chain heads. The RAMs have only a typical view, so every
mode derates them by 10% each way.

``signoff/nilgiri_xc.toml`` also lists the scan ports under
``[[inserted]]`` (held with ``scan_en`` and ``test_mode`` low, because the
chains are stitched at placement) and one coverage exclusion, which is not a
timing matter.

Open items
----------

R19d, the layout of the current RTL, gives SIGNOFF PASS in its whole
sign-off run at commit 7032a1f, with 28 checks passed over ``func_a``,
``func_b`` and ``shift``, and in its release run at commit e22dd20 (29
checks, ``runs/r19d_clock_slew_eco.rst``). R15, the layout
of the RTL frozen at a5f54bb, gave SIGNOFF PASS in its whole run and in its
release run at commit 2524eb4 (``runs/r15_release.rst``). The block is still
not signed off, because ``make check-clock`` fails on R19d. The items in
``signoff/pending`` that the chip sees are:

- The core tree's insertion at SS is 390.6 ps in ``func_a`` and 384.8 ps in
  ``func_b`` against 350 ps, at member 3's RAM clock pin
  (``u_egress.g_member[3].u_member.u_buffer.u_ram.u_high/clk``; R19d,
  ``make check-clock``). TT and FF meet the limit, at 310.4 and 268.9 ps
  in ``func_a``. The skew is within 80 ps at every corner in both modes, at
  71.0, 65.2 and 65.7 ps at SS, TT and FF in ``func_a``. The chip's trees
  are to be balanced to the port register latency above, which already
  carries this insertion.
- Sign-off's timer checks no pulse width at a clock gate's clock pin, so
  the mux's gates are judged by ``make check-mux-pulse`` instead (passes on
  R19d in every mode and corner, least margin 358.8 ps at side A's clock
  gate at SS).

Three more weaknesses of these notes:

- The IR figure feeds the grid along every M9 strap, not at bump points, so
  it is the best case for the chip's connection.
- The shift mode has no timing model, and no capture mode is defined.
- Hold at FF has +8.7 ps at worst in R19d's sign-off, in every mode, so the
  chip's flat scan timing in ``shift`` has that margin and no more.
