Core clock phase through the glitch-free mux
============================================

In ``func_a`` the core clock leaves the mux as PLL A passed through four
cells: the PLL A port buffer (``clock_port_buffer_clk_pll_a``, placed by the
tree stage), the side A clock gate (``u_side_a.u_gate.u_icg``) and the two
root cells of ``xc_clock_root`` (``u_root.u_join`` and ``u_root.u_drive``).
The generated clock ``core`` is defined at the output of ``u_root.u_drive``,
and that is where its phases are measured. At 1.125 GHz each phase is
444.44 ps and the clock switch check asks for at least 444 ps, so the path
from the PLL A pin to the mux output may move the edges apart by at most
0.44 ps. PLL B at 625 MHz has 800 ps phases and is not at risk. The duty
distortion of the tree below the mux output is judged by the pulse-width
checks at every sink, not by this figure.

Root cells
----------

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Pins
   * - ``u_side_a.u_gate.u_icg``, ``u_side_b.u_gate.u_icg``
     - ``ICGx6p67DC_ASAP7_75t_SL``
     - set by the tree stage's swap table; the mux trim stage (below) may
       give side A another size or threshold voltage
   * - ``u_root.u_join``
     - ``NOR3x1_ASAP7_75t_SL``
     - ``gated_b`` on A, ``gated_scan`` on B, ``gated_a`` on C
   * - ``u_root.u_drive``
     - ``NOR2x2_ASAP7_75t_SL``
     - ``joined_n`` on A, B tied low

The kit's OR3, which was the root up to run R07, is a NOR3 driving an
inverter. Only its falling output edge passes the three series PMOS of the
NOR3, so it fell about 25 ps later than it rose and cut the PLL A low phase to
418.8 / 427.0 / 431.1 ps at SS / TT / FF on the routed R06 database. In the
new root the NOR3 pulls up for a falling output and the NOR2 pulls up for a
rising one. Each output edge therefore passes exactly one slow series PMOS
transition, and the two shift together from corner to corner, which the
balance AND4 tried before (on the R04 tree) did not do.

The remaining imbalance of the four cells and of the pin's drive is cancelled
by the choice of sizes, threshold voltages and pins. The root cells carry
``set_dont_touch`` from placement on, with the net between them, and the side
gates from the tree stage's swap on, so that no repair resizes or buffers
them.

Phase balance
-------------

The high phase gain is the falling edge's delay less the rising edge's, from
the PLL A pin to the mux output. The figures below are OpenSTA on the R07
routed database (``7_route.odb``) copied and edited by odb to the new cells,
legalized by the detailed placer (1.4 um of total displacement), with the
routed R07 SPEF whose root pins were renamed to the new cells, and without
derates. The root drives the trunk's first repeater (``clock_repeater_1``)
through 102 um of routed wire (10.1 fF).

.. list-table::
   :header-rows: 1

   * - Corner
     - pin drive (ps)
     - port buffer to mux output (ps)
     - total gain (ps)
     - gate clock pin to mux output, rising (ps)
   * - SS
     - -1.11
     - +1.11
     - +0.01
     - 57.1
   * - TT
     - -0.78
     - +0.49
     - -0.28
     - 40.3
   * - FF
     - -0.25
     - +0.26
     - +0.02
     - 31.0

The pin drive is the constraints' driving cell on ``clk_pll_a``
(``BUFx2_ASAP7_75t_R``). The timer writes its delay into the SDF as the wire
from the pin to the port buffer, so the switch simulation sees it and the
balance must include it. With the OR3x4 SLVT root and ICGx2 SLVT gates the
same path gains +27.72 / +17.79 / +13.11 ps and takes 37.9 ps from the gate
clock pin to the root at SS. The new root costs about 19 ps of insertion at
SS, within the mux segment's 60 ps but on top of the tree's own excess.

Search
------

We timed every combination of the following with OpenSTA at SS, TT and FF,
with the port buffer (``BUFx12f_ASAP7_75t_SL``) and the four side flops on
its output as on R07:

- the side gate: ten ICG sizes in RVT, LVT and SLVT
- the NOR3: ``NOR3x1`` and ``NOR3x2`` in three threshold voltages, with PLL A
  on each of its pins
- the inverting stage: ``NOR2x1``, ``NOR2x1p5``, ``NOR2x2`` and ``NOR2xp67``
  with the clock on either pin, or ``NOR3x1`` and ``NOR3x2`` with the clock on
  any pin and the others tied low, each in three threshold voltages

That is 22,680 sets. The 417 sets within 1.5 ps at every corner and within
70 ps of insertion were timed again with the routed R07 trunk net as the root
load, first with the NOR3's other inputs tied low and then with the PLL B
gate and the scan gate on them.

.. list-table::
   :header-rows: 1

   * - Gate, NOR3 (PLL A pin), inverting stage (clock pin)
     - model
     - SS / TT / FF gain (ps)
     - result
   * - ``ICGx6p67DC`` SL, ``NOR3x2`` L (A), ``NOR2x2`` SL (B)
     - other NOR3 inputs tied low
     - -0.08 / +0.06 / +0.03
     - -2.20 ps at SS on the edited database
   * - ``ICGx5p33DC`` L, ``NOR3x2`` L (C), ``NOR2x2`` SL (A)
     - edited database, from the port buffer
     - +0.10 / +0.26 / +0.30
     - high phase 443.4 / 443.9 / 444.5 ps simulated
   * - ``ICGx6p67DC`` SL, ``NOR3x1`` SL (C), ``NOR2x2`` SL (A)
     - edited database, from the port buffer
     - +1.11 / +0.49 / +0.26
     - chosen, passes the switch check

Two effects moved the result away from the first search and decided the
choice:

- The timer merges the slews of all three NOR3 inputs at its output, so the
  PLL B and scan gates on the other pins slow the inverting stage's rising
  edge by about 2 ps at SS. The search must drive those pins as the design
  does.
- The pin drive of the constraints is part of the simulated path, so the
  block must gain 1.11 / 0.78 / 0.25 ps to cancel it.

The gain depends on the root load. On the first set above, a 20% change of
the trunk's routed capacitance and resistance moved the SS gain by about
0.6 ps and the FF gain by 0.05 ps, and 0.05 to 0.5 fF on the net between the
root cells moved it by 0.4 ps at SS. The margin at TT is 0.16 ps. The balance
must be checked again on every rebuilt trunk, and the gate size is the first
trim if it moves.

Clock switch on the edited database
-----------------------------------

``scripts/sim_clock_switch.py`` ran on the netlist of the edited R07 database
with an SDF per corner, written by OpenSTA from the renamed R07 SPEF with the
``func_a`` constraints and the select, test mode and scan enable case analysis
taken off. Nine PLL B offsets spread over the 1,600 ps period were run, each
with three round trips from PLL A to PLL B and back.

.. list-table::
   :header-rows: 1

   * - Corner
     - shortest high / low phase (ps)
     - longest switch (ns)
   * - SS
     - 444.4 / 444.4
     - 6.68
   * - TT
     - 444.2 / 444.7
     - 6.66
   * - FF
     - 444.5 / 444.4
     - 6.65

Every switch finished within the 12.8 ns of eight PLL B cycles. These figures
are estimates: the database was edited, not rebuilt, so the new cells sit
within 2 um of the old OR3 and keep its routed wires, and the net
between the root cells takes 0.15 fF instead of an extracted value.

Trim on each layout
-------------------

The balance moves with every rebuilt layout: R19b's final database, a new
placement and tree of the RTL of 0708ef5 with the cells above, simulated a
high phase of 443.9 ps at TT in ``make check-switch`` (444.0 / 444.3 ps at
SS / FF). From R19c on, the mux trim stage (``flow/eco_mux.tcl``, ``make
eco-mux``, between the hold ECO and the final stage) times the path from
the ``clk_pll_a`` pin to the mux output on the routed and extracted database
at SS, TT and FF, each corner in a session of its own with ``pll_a`` as the
only clock, for 1,944 sets of masters: the port buffer in six sizes from
``BUFx8`` to ``BUFx24``, the side A gate as ``ICGx4DC``, ``ICGx5p33DC``,
``ICGx6p67DC`` or ``ICGx8DC``, and the two root cells in their own sizes,
each in three threshold voltages. On R19b's final database these timings
gave 444.03 / 443.89 / 444.34 ps for the cells in place, the simulated
phases to 0.1 ps. Where a phase has less than 0.2 ps over 444 ps, the stage
takes the set with the largest least margin among those that move the
mux output's rising arrival by at most 4 ps, legalises the cells that
changed size and routes their nets again.

.. list-table:: R19c, on R19b's hold ECO database (``make eco-mux`` at 5405a54)
   :header-rows: 1

   * - Set (port buffer, side A gate, NOR3, NOR2)
     - high phase SS / TT / FF (ps)
     - rising arrival moved (ps)
   * - ``BUFx12f`` SL, ``ICGx6p67DC`` SL, ``NOR3x1`` SL, ``NOR2x2`` SL (R19b)
     - 444.03 / 443.89 / 444.34
     - 0
   * - ``BUFx10`` SL, ``ICGx4DC`` L, ``NOR3x1`` SL, ``NOR2x2`` SL (chosen)
     - 444.62 / 444.11 / 444.23
     - up to 3.33
   * - the same set, routed and extracted again
     - 444.66 / 444.19 / 444.30
     - 3.87 / 2.59 / 1.80

No set of the 1,944 within 4 ps had more than 0.11 ps of least margin
before the route, and none at all more than 0.20 ps: the high phase at TT
is the shortest in every set, and the search gains little on it. The
margin at TT, 0.19 ps on the routed R19c database (R19d, which changes
no core clock cell, reads the same 444.2 ps), stays the thinnest
figure of the switch check. Raising it further needs another root, which
is a change of the RTL.

Pulse width
-----------

Only the clock gates and the flops of the PLL sides carry
``min_pulse_width`` arcs. The NOR3 and NOR2 of the root have none.

What was run
------------

The first search and the edited database's timing (Search, Clock switch on
the edited database) are OpenSTA runs outside the flow, on R07's database
edited to the new root. The layouts built since with this root were checked
by ``make check-switch`` on their final netlist and routed SDF: R15 read
444.3 / 444.1 / 444.3 ps at SS / TT / FF, R19b 444.0 / 443.9 / 444.3 ps,
R19c, after the mux trim stage, 444.2 / 444.2 / 444.3 ps
(``runs/r19c_slew_and_mux_trim.rst``), and R19d the same
(``runs/r19d_clock_slew_eco.rst``). The trim stage's own timing (Trim
on each layout) runs in the flow, in ``make eco-mux``.
