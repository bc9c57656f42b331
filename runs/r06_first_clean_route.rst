R06 First clean detailed route
==============================

R05 took the frozen RTL to GDS and left four classes of sign-off misses that
the flow or the configuration could mend without touching the RTL. This run
carries the four fixes and is the first with a whole sign-off run recorded.

- Synthesis maps register arrays to flops right after ``proc``. The
  crossbar's ``stage_data_n`` (eight words of 132 bits) had reached the
  netlist as ``[0..1][0..527]``, because the memory passes merged its write
  ports into wider ones, so the rtl check matched its registers wrongly (693
  registers "differed" from the RTL). Each word now keeps ``NAME[word][bit]``.
- Each ``fakeram7_256x34`` sits four M4 pitches (0.192 um) from its
  ``fakeram7_256x256`` instead of abutting it. R05's router left one M4
  spacing violation at every member, where the patch on the 256x256's corner
  pin ``rd_out[0]`` (48 nm inside the shared edge) reached the 256x34's
  obstruction.
- ``buffer_ports`` no longer takes the supply ports for inputs, which had left
  two port buffers on VDD and VSS (R05's structure, lvs and grid misses).
- ``signoff/nilgiri_xc.toml`` lists the five crossing schemes: the clock
  mux's cross-coupled enables and the ring handshake's request and
  acknowledge as synchronisers, the held ring request and response as
  qualified data, and the two chip resets into their reset synchronisers.

The run is ``make route THREADS=12`` and then ``make final THREADS=14`` on
commit c3a538c, whose layout stages are those of 011aa4c. Synthesis to the
floorplan ran again for the new netlist. The ECO stage was not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - R05 (4531115)
     - R06
   * - cells at synthesis
     - 80,457
     - 80,154
   * - hold buffers at the tree (func_a + scan)
     - 1,236 + 2,621
     - 1,167 + 2,739
   * - setup / hold after the tree
     - -0.22 / +9.93 ps
     - -1.81 / +9.94 ps
   * - before repair at global route: setup / hold
     - -88.4 / -33.0 ps
     - -83.1 / -29.1 ps
   * - after repair at global route: setup / hold
     - -6.40 / +9.43 ps
     - -12.18 / +2.19 ps
   * - global route overflow, wire
     - 0, 1,730 mm
     - 0, 1,729 mm
   * - detailed route violations, wire, vias
     - 8, 1,499 mm, 1,403,483
     - 0, 1,497 mm, 1,397,855
   * - cells in the final layout (taps aside)
     - 101,742 after global route
     - 101,033

Detailed routing took 63 minutes at 12 threads (peak 20.3 GB). It went from
48,916 violations after the first pass to 9,303, 6,922, 231 and 6, and to 0
in the fifth. From ``logs/route.log``::

    Total wire length = 1497335 um.
    Total number of vias = 1397855.
    Router violations: 0

Hold after the repairs at global route is 2.19 ps against R05's 9.43, and
setup 12.18 ps short. The two repairs there took 75 minutes again.

Sign-off
--------

``make final`` wrote ``final.odb``, the DEF, the netlist and the GDS in
three minutes, and ``signoff run signoff/nilgiri_xc.toml -j 8 --record``
started on it at once as one whole run (every group, ``func_a``, ``func_b``
and ``shift`` at SS, TT and FF). The own checks (``make -k checks``) and
``make port-latency RUN=R06`` ran beside it. The whole run had not finished
when this record was written, three hours in: 25 of its 34 checks had their
verdicts, and it was stopped with the session. The constraint audit that the
sdc, constrained and exceptions checks read takes its ports one at a time,
about 40 a minute, and the shift mode alone has 2,304 of them, so the three
audits need about three hours on their own. ``runs/signoff.csv`` therefore
still has no row.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, equiv, bench, coverage, mutants, gatesim,
       placement, macros, power, parasitics, corners
     - pass (gatesim 24 of 24 items, mutants 28 of 30 and 20 of 20 with the
       same two survivors as R05)
   * - drc
     - pass, on 193 of the die's 962 windows; 85,314 markers in 19 rules
       that stock blocks break too are not judged
   * - ir
     - pass, static drop 1.94% on VDD and 1.49% on VSS with the supplies at
       the M9 pins
   * - structure, rtl, grid, lvs, crossings
     - every item passes (rtl proves 81,817 of 81,819 points, the other two
       rest on random runs); each is marked failed only for its stale R05
       row in ``signoff/pending``, see below
   * - antenna, frozen, rebuilt
     - not applicable (no antenna rules in the kit, nothing frozen, no
       committed view)
   * - electrical
     - fail, 32 pins over the slew limit at SS, two PLL clock ports
       without a buffer
   * - slack
     - open, 61 of 72 items pass (below)
   * - routing
     - not finished; its DRC pass over the routed nets had found 11 and 37
       markers in its first two strips (x below 71.4 um), mostly end-of-line
       keep-out and corner spacing on M3 and M4, where the router's own
       count was 0
   * - clocks, sdc, constrained, exceptions, levels, goals, faults, record
     - not finished when the run was stopped

The structure, rtl, grid and lvs items themselves passed in this run. They
are marked as failed only because their R05 rows were still in
``signoff/pending`` when the run started, and the sign-off asks for a row
that no longer fails to be removed. The rows are now gone.

Timing with extracted parasitics, from the slack check (worst slack, failing
endpoints):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func_a
     - -29.5 ps (7), -33.9 ps at outputs (14) / -4.0 ps (3)
     - +84.6 ps / -1.3 ps (1)
     - +117.6 ps / -9.2 ps (27)
   * - func_b
     - +283.2 ps / -4.2 ps (3)
     - +324.4 ps / -1.4 ps (1)
     - +345.4 ps / -9.2 ps (27)
   * - shift
     - +467.0 ps / -56.3 ps (65)
     - +509.6 ps / -61.9 ps (113)
     - +532.0 ps / -74.8 ps (189)

The setup misses at SS are the RAM write data behind the wrapper's
falling-edge registers (member 3 ``wd_in[74]``) and the transmit outputs
(``tx_data[223]``). The functional hold misses are the hops from the
members' read registers into ``u_tx_port.tx_data_n`` at FF and one receive
input (``rx_data[92]``). The shift misses come from three places: the scan
inputs into the RAM wrappers' falling-edge registers, the chain hops between
the core and the ring node, which the flow's scan hold repair leaves to
sign-off, and the register bank's request synchroniser, whose first stage
the shift mode times against the ring node on the one scan clock.

The electrical check finds 32 pins over the 0.32 ns slew limit at SS (two
at TT), all data inputs of ``u_rx_port.lane_data`` (worst ``lane_data[1051]``
at 0.416 ns), and ``clk_pll_a`` and ``clk_pll_b`` reach the clock mux with no
buffer after the port.

Whole run to its end
~~~~~~~~~~~~~~~~~~~~

The whole run was started again first thing in the next session, on the
same R06 layout (``build/flow/final.odb`` of commit c3a538c) with the
configuration of commit 6755b5b and the stale rows gone, and ran to its end
in 4 h 40 min at ``-j 8``:

::

    signoff run signoff/nilgiri_xc.toml -j 8 --record
    SIGNOFF FAIL nilgiri_xc (not signed off): 24 passed; failed: routing, clocks;
      open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 25 checks of the first attempt gave the same verdicts and figures, the
four stale rows aside. The nine that had not finished:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sdc, constrained, exceptions
     - pass (32, 26 and 3 items); 20 exceptions cover 420 endpoints, and two
       reset pins of ``u_tx_port.u_gate_reset_sync`` are timed in no mode
   * - routing
     - every item passes; it is marked failed only because of its own
       pending row, which the first attempt's partial markers had put there
       and which is now removed
   * - clocks
     - fail, 16 of 24 items (below)
   * - goals
     - pass
   * - levels, faults
     - not applicable (no hardened block, no project fault listed)
   * - record
     - 17 figures written to ``runs/signoff.csv``, which now has its first
       row

The clocks check fails on three counts:

- ``clk_pll_a`` and ``clk_pll_b`` drive four mux side registers with no
  tree between them and the pins, in every mode.
- The core port registers spread over 51.0 ps at SS and 46.2 ps at TT
  against 44.4 ps (``u_tx_port.tx_data_n[83]`` at 414.9 ps against a mean
  of 363.9 ps at SS, 150 of 2,137 registers over).
- The clock pin slew at TT reaches 163.9 ps against 60 ps at member 3's
  ``u_write.word_blocks[124]``, with 314 of 26,050 clock pins over.

Every miss is listed in ``signoff/pending`` with its figure.

Own checks on the final netlist and database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - pass, 26,028 scan flops in 16 chains of 1,626 to 1,627, shifted
       through every chain (1,755 cycles at 10 ns)
   * - ``check-reset``
     - pass
   * - ``check-slvt``
     - pass, 1.44% of the logic cells
   * - ``check-floorplan``
     - pass, 15 rules
   * - ``check-switch``
     - fail, shortest low phase 418.8 / 427.0 / 431.1 ps at SS / TT / FF
       against 444 ps, switches within 6.45 ns against 12.8 ns
   * - ``check-clock``
     - fail, insertion 457.0 / 365.7 / 318.2 ps and skew 144.9 / 118.7 /
       104.4 ps at SS / TT / FF in ``func_a`` (``func_b`` within 1 ps),
       latest at member 6's RAM wrapper falling-edge registers, earliest at
       member 1's write registers
   * - ``make port-latency``
     - the core port registers spread over 78.6 / 68.8 / 63.8 ps at SS / TT
       / FF, so they do not sit within 30 ps of their mean arrival as the
       integration notes state (``doc/port_latency.rst``); the ring port
       registers do

The tree is 62 ps earlier at SS than on R05 with the same scripts. The
placement differs (R05's stacked RAMs and the new synthesis netlist), and
the latest sinks are still the falling-edge RAM wrapper registers.

ECO stage trial on R05
----------------------

The ECO stage ran once on R05's routed database at four threads, beside this
run. On extracted wires its repair took setup from -19.96 to -11.91 ps with
43 resizes and hold from -9.35 to +10.0 ps with 779 hold buffers. The
incremental global route then left an overflow of one on M2 and stopped the
stage (GRT-0116). Allowed to continue, the detailed router stopped after its
first pass (22 minutes, 24 GB) on a pin with no access point (DRT-1231 at the
scan enable of ``u_write.word_blocks[257]`` in member 3), which a new hold
buffer beside it had taken. The stage now also routes again the nets of
every cell within 1 um of a changed cell, and is left out of ``make final``
until it has routed a whole design cleanly.

Next
----

- Run the ECO stage to its end on this database, for the setup and hold
  misses above, with the shift hold misses in its scan repair.
- Buffer the PLL clock ports and mend the receive lane slew.
- Build the region-split tree of ``runs/tree_study.rst`` (44.4 ps of skew and
  423.7 ps of insertion estimated at the tree), then route it.
- Add the balance cell of ``doc/clock_mux_phase.rst`` for the mux phase.
