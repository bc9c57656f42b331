Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock and power plans, and the design's own
hazards. Every finding below was fixed in the plan before the RTL was written,
and each has a testbench run or a flow run that covers it. The bench runs are
the ``+test=`` runs of ``tb/nilgiri_xc_tb.sv``. The pair bench
(``tb/nilgiri_xc_pair_tb.sv``) puts two copies of the block on one ring, and
its ``member_clock`` run watches every member clock through a probe bound to
the kit's clock gate cell. It is an extra bench of the sign-off
configuration, which the coverage and mutant checks run on the RTL, and it
does not count at a release. Where the covering run does not pass yet, the row
says so as open, with its figure and its item in ``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A grouped member that reads nothing before release fills its queue in
       about 740 cycles at 69% valid and drops the word holding its
       multiframe start. A hunt started between two members' starts 500
       blocks apart lets the lead outgrow the queue.
     - high
     - A hunting member discards its stream until its own multiframe start
       and then holds its read pointer there. The hunt restarts when a lead
       passes ``MAX_SKEW`` with a member still missing.
     - bench ``align`` (skews 0 and about 900 blocks, hunt started between
       starts)
   * - DR-2
     - Released at the reference's multiframe start, the reference holds one
       to four blocks, underflows, and each member inserts a different number
       of idles.
     - high
     - Release when the reference's fill reaches its setpoint. No edit while
       a group hunts.
     - bench ``align`` (no underflow, no edit before release, multiframe
       starts leave together)
   * - DR-3
     - With a 100 ppm rate difference each member deletes about four idles per
       overhead period at its own times, so the overhead blocks part and the
       group hunts again.
     - high
     - One edit decision at a time for the whole group, from the reference's
       fill. Every member makes it before its next overhead block.
     - bench ``align_hold`` (sustained rate offset, a member with no idles)
   * - DR-4
     - Two aligned members pulled one cycle apart send their overhead blocks
       in different cycles, which a check in cycles counts as a loss.
     - high
     - Alignment is judged in blocks delivered since release, compared at
       each overhead block.
     - bench ``align_hold`` (differing pull patterns, and members pulled on
       their own credits with holds of up to 24 cycles)
   * - DR-5
     - The throughput figure reads about 4.1 blocks in the first saturated
       cycles, and idles inserted at a low fill are never made up.
     - medium
     - The saturated phase carries no idles, starts at the setpoint, and is
       counted from the fourth cycle of full pulls over whole cycles.
     - bench ``workload`` (``FIGURE blocks_per_cycle``, locked goal 2.0)
   * - DR-6
     - A second ring request arriving while the crossing holds the first has
       nowhere to go and is lost.
     - high
     - One access in flight. A request meeting a busy node gets RETRY.
     - bench ``ring`` (back-to-back requests, no lost write)
   * - DR-7
     - A clock mux reset by ``rst_ring_n`` removes about 112 core edges during
       a 100 ns ring reset and can cut a phase short.
     - high
     - The mux is reset only by a chip reset. A reset of one domain leaves
       the core clock running.
     - bench ``resets`` (ring reset alone in mid-traffic, no lost block),
       clock switch simulation (``make check-switch``), which passes on the
       routed R19d netlist (the layout of the current RTL) with a shortest
       core phase of 444.2 ps over SS, TT and FF, and ``make
       check-mux-pulse``, which passes on R19d in every mode and corner
       (least margin 358.8 ps; R15: 444.1 ps and 373.6 ps).
       Sign-off's timer checks no pulse width at a clock gate's clock pin, so
       that item stays open as a tool item (``clock_switch`` in
       ``signoff/pending``).
   * - DR-8
     - After a ring reset the core's acknowledge is still high, so the next
       write is reported done and never made. A short core reset lets a
       write happen after it was answered with ERROR.
     - high
     - Either reset clears both halves of the crossing. The core acts only on
       a request that rose after its reset, the ring raises one only with the
       acknowledge low.
     - bench ``resets`` (each reset alone at several phases of an access, an
       access in the first cycle after each reset)
   * - DR-9
     - A disabled member keeps its blocks through a core reset, sends them
       when enabled, and can freeze ``tx_valid`` high.
     - high
     - The synchronized core reset forces every member gate on. A disable
       holds the member in reset before its gate closes.
     - bench ``enable``, four-state reset simulation, pair bench
       ``member_clock`` (a disabled member's clock does not toggle from 16
       core cycles after the OK response, every member clock runs in a core
       reset) in mode A. ``member_clock_b`` makes the same checks in mode B,
       with the core clock switched to PLL B and PLL A stopped, and keeps the
       disabled members off through the switch to PLL B and back.
   * - DR-10
     - Gate, OR, test mux and member gate in series with a stock tree give
       435 to 480 ps of insertion against 350 ps.
     - high
     - The scan clock is a third gated mux input, so there is no test mux in
       the core path. Clock cells may be SLVT. The trunk runs on M6 and M7
       with an insertion budget by segment.
     - clock skew and insertion script on the first tree, both functional
       modes, every corner. Open: the routed R19d tree (the layout of the
       current RTL) has 390.6 ps of insertion at SS in ``func_a`` and 384.8 ps
       in ``func_b`` (R15, the frozen RTL's release: 382.8 ps; R14: 404.1 ps,
       R11: 420.1 ps). TT and FF meet 350 ps (``clock_tree`` in
       ``signoff/pending``).
   * - DR-11
     - Clocking the macros early for their 50 ps hold takes about 49 ps of
       the 80 ps skew target at SS.
     - high
     - Falling-edge registers in the RAM wrapper launch the macro inputs, and
       the macro clocks are balanced with the flops.
     - sign-off hold at the macro pins, every corner, and the skew script.
       R19d, the layout of the current RTL, meets hold at every corner in
       every mode, macro pins included (whole sign-off run at 7032a1f,
       ``slack``), with +8.7 ps at FF in every mode (R15, the frozen RTL's
       release: +3.6 ps in ``func_a`` and ``func_b``, +1.0 ps in ``shift``).
       Its skew is 71.0 / 65.2 / 65.7 ps at SS / TT / FF in ``func_a`` and
       ``func_b``, within 80 ps (R15 with the skew ECO: 70.7 ps at SS; R14:
       92.0 ps, R11 before the clock ECO: 108.0 ps). The skew target is met. ``make check-clock`` still
       fails on insertion at SS, which stays open under DR-10.
   * - DR-12
     - An outline sized on plain flops is about 4 um narrower than the bands
       need.
     - medium
     - The outline is sized on the scan-replaced netlist. The channels take
       the remaining width, at least 24 um each.
     - ``scripts/check_floorplan.py`` in CI (utilization, outline, channels)
   * - DR-13
     - An SDC computing 65% of 888.889 ps gives 577.8 ps, under the locked
       578 ps.
     - low
     - The SDCs write the requirements' rounded figures.
     - sign-off ``sdc`` check in every mode (``signoff run --early`` in CI)

Second review
-------------

These cases were found after the first review by reading the plan and the
requirements. Each one held for the plan, and the specification now settles
it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Group deletions made on the write side fall on either side of an
       overhead block for members with a large lead, so a healthy group is
       declared misaligned.
     - high
     - Every idle edit is made on the read side, where the members are
       already aligned, so one order falls in the same overhead interval on
       every member.
     - bench ``align_hold`` (rate offset with a lead of several hundred
       blocks)
   * - R2-2
     - Four copies of one hardened block share a ring with no way to know
       their own node address.
     - high
     - A static ``ring_node_id`` input on the north edge, tied off at chip
       level, compared with each request's destination.
     - bench ``ring`` (two node addresses, requests for other nodes
       forwarded), pair bench ``ring`` (two copies one address bit apart on
       one ring: each takes only its own requests, answers from its own
       registers and forwards the other's requests and responses unchanged,
       and one copy in core reset answers ERROR while the other answers OK)
   * - R2-3
     - Port budgets that leave out the core clock's insertion delay either
       fail at the PCS or need hold padding on 1,064 receive pins.
     - high
     - Port delays count from the mean clock arrival at the port registers
       (``at_mean_arrival``). The integration notes publish that latency per
       mode and corner as a requirement on the neighbours' clock trees.
     - sign-off ``clocks`` and ``sdc`` checks, ``doc/integration.rst``,
       ``make port-latency`` (``doc/port_latency.rst``). The ``sdc`` check
       and the ``clocks`` check's port register items pass in R19d's whole
       sign-off run, and R19d's port latency figures (``make
       port-latency-SS``, ``-TT`` and ``-FF``) put every port register
       within 5% of its clock's period of the clock mean, in all 12 cases.
   * - R2-4
     - An edit ordered shortly before an overhead block finds no allowed
       idle on a member inside a long packet, and a healthy group loses
       alignment.
     - high
     - An edit is ordered only when every member holds an allowed idle that
       it will deliver before its next overhead block. Otherwise the decision
       waits.
     - bench ``align_hold`` (a member carrying no idles for a while)
   * - R2-5
     - A chip reset stops the core clock that the synchronous resets need, so
       ``tx_valid`` can stay high through the reset, or the mux hangs in mode
       B with PLL A stopped.
     - high
     - The mux resets with both PLL gates off. ``tx_valid`` is gated by the
       core reset synchronizer, which asserts without a clock.
     - bench ``resets`` in modes A and B (chip reset in mid-traffic, with
       PLL A stopped in mode B), four-state reset simulation
   * - R2-6
     - A ring reset during a write clears the held data before the core
       writes it, so zeros land in a live register.
     - high
     - The held address and data are not reset, and the ring reset is
       synchronized into the core on both edges, so a write in flight is made
       whole or dropped whole.
     - bench ``resets`` in modes A and B (ring reset swept across a write
       one core edge at a time)

Mutants left alive
------------------

The sign-off draw includes a mutant of ``xc_reg_member_enable`` that ends the
reset hold of a member's enable sequence one edge early (``hold_count ==
2'd2`` in place of ``2'd3``). It weakens the fix of DR-9, but no port or
register can see it, so it stays a survivor:

- On a disable the member is reset on three gated clock edges before its
  gate closes, instead of four. The member reset is synchronous, so the first
  of these edges already clears every member register that has a reset, and
  the rest of the hold is hidden behind the reset, the closed gate and the
  low ``tx_valid``.
- On an enable the member leaves reset one core cycle earlier. The
  specification bounds the start only from above (every pull sampled 16 or
  more core cycles after the OK response is answered) and leaves earlier
  pulls, and the first pair that the member takes, free. The bench accepts
  any start within that bound.

A test that pinned the hold to a number of cycles would write the RTL's own
choice into the specification, which states none, so we have not added one.

A second survivor is in the write side of member 3: the first block of a
pair counts as an allowed idle for the idle report even when the pair is not
kept (``kept[0]`` stuck at 1 in ``idle_first``). A pair is not kept in two
cases, and neither is one that the specification lets the bench check:

- A hunting member discards its stream. A copy of the idle report fed with
  the mutated flag beside each member, in every bench run, never differed
  from the real one in its ready output, over 11,472 such pairs.
- A word is dropped above a fill of 1,020. A grouped member reaches that
  fill only with a ``MAX_SKEW``, setpoint and window that Hunt does not
  support, and the dropped word loses the group's alignment at the next
  check whatever the report says. In a trial outside the bench, with member 3
  in a locked group fed at full rate and a partner at 69%, the mutated report
  differed on 72 cycles, all at a fill of 1,020.

A test for it would rest on behaviour outside the supported settings, so we
have not added one.
