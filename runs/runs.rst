Runs
====

Each row is one flow run that decided something. WNS and TNS are setup in
``func_a`` at SS, hold is the worst hold slack at the stage's corner, and the
area is the standard-cell area with taps after the stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - R01 first synthesis
     - c2c1a53
     - synthesis, scan swap
     - -207.0 ps
     - -518.1 ns
     - +24.0 ps (ideal)
     - not routed
     - not run
     - 19,179 um2
   * - R02 first placement
     - c2c1a53
     - placement, 16 chains
     - -4.1 ps
     - -4.1 ps
     - +35.7 ps (ideal)
     - not routed
     - not run
     - 21,081 um2
   * - R03 pipelined read side
     - 34c04da
     - placement, 16 chains
     - +0.56 ps
     - 0
     - +35.5 ps (ideal)
     - not routed
     - not run
     - 18,826 um2
   * - R04 first clock tree
     - dd805f0
     - global route (detailed route stopped, DRT-0305)
     - -10.59 ps
     - -15.16 ps
     - +9.66 ps (FF, estimated)
     - 0
     - not run
     - 44,960 um2 with the RAMs
   * - R05 smaller RTL
     - 4531115
     - detailed route and fill
     - -6.40 ps (global route)
     - -12.17 ps (global route)
     - +9.43 ps (FF, estimated)
     - 0
     - 8 router violations
     - 44,006 um2 with the RAMs
   * - R06 first clean detailed route
     - c3a538c
     - detailed route, fill and a whole sign-off run
     - -29.5 ps (extracted)
     - -64.5 ps (extracted, 7 endpoints, outputs aside)
     - -9.2 ps (FF, extracted)
     - 0
     - 0 router violations, sign-off drc passes
     - 43,945 um2 with the RAMs (global route)
   * - R07 port buffers and shift hold
     - 1c42e99
     - detailed route; ECO repaired, its route stopped with the session
     - +0.22 ps (ECO repair, extracted)
     - 0
     - +10.06 ps (FF, ECO repair, extracted)
     - 0
     - 0 router violations before the ECO
     - 44,145 um2 with the RAMs (global route)
   * - R08 member areas and scan order
     - b120b4b (branch r08)
     - global route, before repair
     - -203.7 ps (global route, before repair)
     - -10.5 ns
     - -52.9 ps (FF, before repair)
     - 0
     - not routed
     - 43,418 um2 (placement)
   * - R09 clock on M6 and M7
     - dd6e89e
     - detailed route and final (ECO=0); sign-off slack, clocks and electrical
     - -29.6 ps (sign-off, before the ECO)
     - -292.3 ps
     - +3.6 ps (FF); shift -11.7 ps (SS)
     - 0
     - 0 router violations
     - 44,566 um2 with the RAMs (global route)
   * - R10 ECO on R09
     - e10f244
     - ECO on R09's routed database, final; sign-off slack, clocks,
       electrical, drc and routing; R09's whole run
     - +2.7 ps (sign-off)
     - 0
     - +9.7 ps (shift, FF)
     - 0
     - 0 router violations; deck clean (R09: M6.W.3, M7.W.3)
     - 407 hold buffers and 18 resized cells over R09
   * - R11 clock pin slew
     - f77c119
     - ECO on R09's routed database, final, own checks; whole sign-off run, SIGNOFF PASS
     - +2.9 ps (sign-off)
     - 0
     - +9.6 ps (sign-off, FF)
     - 0
     - 0 router violations
     - R10 and one clock buffer, three leaf buffers sized up
   * - R12 clock ECO
     - 08c8ad7
     - R11's ECO on R09's routed database with the clock ECO, final, check-clock
     - -7.19 ps (flow timer, extracted)
     - -0.02 ns
     - +7.88 ps (flow timer, FF)
     - 0
     - 0 router violations
     - R11 less four delay buffers; skew 92.0 ps, insertion 404.1 ps at SS
   * - R13 clock ECO, setup margin
     - c3f34a7
     - R12 with 10 ps of setup margin in the ECO's repair
     - -26.14 ps (flow timer, extracted)
     - -0.49 ns
     - +7.88 ps (flow timer, FF)
     - 0
     - 0 router violations
     - R12 and 22 more resized cells
   * - R11 release
     - e77e72e
     - ``signoff run --release`` on R11's frozen folder, SIGNOFF PASS
     - +2.9 ps (sign-off)
     - 0
     - +9.6 ps (sign-off, FF)
     - 0
     - 0 router violations
     - R11; mutants 28 of 30 with the main bench alone
   * - R14 Vt swap
     - 92d60cc
     - R12's ECO stage, then the Vt swap stage on the routed database, final, own checks; whole sign-off run, SIGNOFF PASS (+5.4 ps setup, +7.0 ps hold at sign-off)
     - +5.40 ps (flow timer, extracted)
     - 0
     - +7.88 ps (flow timer, FF)
     - 0
     - 0 router violations
     - R12 and 18 cells at a faster threshold voltage; skew 92.0 ps, insertion 404.1 ps at SS
   * - R14 release
     - 8fa6acd
     - ``signoff run --release`` on R14's frozen folder, SIGNOFF PASS; own checks at the release commit; clean-checkout rebuild to global placement
     - +5.4 ps (sign-off)
     - 0
     - +7.0 ps (sign-off, FF)
     - 0
     - 0 router violations
     - R14; mutants 28 of 30 with the main bench alone; the place stage does not repeat exactly (two flop orientations)
   * - R15 skew ECO
     - 4e3ba26
     - R14 and the skew ECO stage (one new clock root for member 3's two farthest loads, three nets routed again), final, own checks; whole sign-off run, SIGNOFF PASS (+2.2 ps setup, +1.0 ps hold at sign-off)
     - +2.2 ps (sign-off)
     - 0
     - +1.0 ps (sign-off, ``shift``, FF)
     - 0
     - 0 router violations
     - R14 and one BUFx12f; skew 70.7 ps, insertion 382.8 ps at SS
   * - R15 release
     - 2524eb4
     - ``signoff run --release`` on R15's frozen folder, SIGNOFF PASS
     - +2.2 ps (sign-off)
     - 0
     - +1.0 ps (sign-off, ``shift``, FF)
     - 0
     - 0 router violations
     - R15; mutants 28 of 30 with the main bench alone
   * - R16 repeatable place
     - 9c7096f, 2909b20
     - place stage without ``optimize_mirroring``, then every later stage to final; a second build in a clean clone, equal through the tree stage; own checks; sign-off ``slack`` fails (hold -6.6 ps at 38 receive inputs, FF)
     - +5.00 ps (flow timer, extracted, after the Vt swap)
     - 0
     - +7.37 ps (flow timer, FF)
     - 0
     - 0 router violations
     - R14's flow from a repeatable placement; skew 76.6 ps, insertion 384.3 ps at SS without the skew ECO, which found nothing to move
   * - R17 hold ECO
     - ac97a2d, 9bcbf29
     - hold ECO stage (``flow/eco_hold.tcl``) on R16's routed database, timed at FF alone with the wires read before the SDC, then final; whole sign-off run SIGNOFF PASS (28 checks, recorded); own checks pass except ``check-clock``; clean-clone rebuilds equal in logs, extraction and GDS geometry
     - +4.8 ps (sign-off)
     - 0
     - +5.1 ps (sign-off, ``func_b``, FF)
     - 0
     - 0 router violations
     - R16 with 211 hold buffers on receive inputs; skew 76.6 ps, insertion 384.3 ps at SS
   * - R18a group edit repairs, first form
     - 798ec0e's first form (eight-block reach)
     - global route stage failed: 0 overflow after 52 congestion iterations, then 5,175 repair buffers and ``DPL-0036``
     - -1.53 ps (placement)
     - -2.20 ps (placement)
     - not timed
     - 0 after 2 h 20 min (1,206 after three iterations)
     - not run
     - 81,303 cells at synthesis, 46.19% starting utilization
   * - R18b group edit repairs, final form
     - 798ec0e, 0d03994
     - global route stage, stopped in its third congestion iteration
     - -2.42 ps (placement)
     - not read
     - not timed
     - 1,197 after three iterations (placed database: 1,963)
     - not run
     - 81,549 cells at synthesis, 46.22% starting utilization
   * - R18c idle report registers outside the member area step
     - 868ff24
     - detailed route, seventh iteration (116 violations); stopped by a
       machine restart
     - -26.26 ps (global route, after repair)
     - -140.21 ps (global route, after repair)
     - +9.75 ps (global route, SS)
     - 0 after 39 min (368 after three iterations)
     - not run
     - 44,855 um2 with the RAMs (global route), 19,511 um2 of standard cells
   * - R18c second run, with the setup ECO stage
     - 83925c9 to 26a2bcc
     - hold ECO stage, failed on setup at SS; no final database
     - -19.78 ps (SS, ``func_a``, after the setup ECO's route)
     - -19.78 ps (the ECO route's session)
     - +6.91 ps (FF, ``func_a``), +9.27 ps (FF, ``shift``)
     - 0; detailed route 0 violations after 13 iterations
     - not run
     - 44,855 um2 with the RAMs (global route), 19,511 um2 of standard cells
   * - R19 pulls apart and deep queues (``runs/r19_pulls_and_deep_queues.rst``)
     - 0708ef5 to a846bbb
     - final database (``ECO_SETUP=0``); no whole sign-off run
     - +0.54 ps (SS, ``func_a``, hold ECO stage's routed report)
     - 0.00 ps (the same report)
     - +8.72 ps (FF, ``func_a`` and ``func_b``), +9.61 ps (FF, ``shift``)
     - 0; detailed route 0 violations after 15 iterations
     - not run
     - 44,973 um2 with the RAMs (global route)
   * - R19b ECO stage with the slew step by threshold voltage (``runs/r19c_slew_and_mux_trim.rst``)
     - 6edb41c, on R19's routed database
     - final database; whole sign-off run stopped after 21 checks passed
       (``electrical``, ``slack`` and ``corners`` among them)
     - +0.54 ps (SS, ``func_a``, hold ECO stage's routed report)
     - 0.00 ps (the same report)
     - +8.72 ps (FF, ``func_a`` and ``func_b``), +9.61 ps (FF, ``shift``)
     - 0; ECO route clean in one attempt
     - ``drc`` passed (sign-off)
     - 44,973 um2 with the RAMs (global route)
   * - R19c mux phase trim (``runs/r19c_slew_and_mux_trim.rst``)
     - 5405a54, on R19b's hold ECO database
     - final database; whole sign-off run: SIGNOFF FAIL on ``clocks`` alone
       (clock pin slew 64.1 ps at TT, 3 pins over 60 ps)
     - +0.54 ps (SS, ``func_a``, mux trim stage's routed report)
     - 0.00 ps (the same report)
     - +8.72 ps (FF, ``func_a`` and ``func_b``), +9.60 ps (FF, ``shift``)
     - 0; ECO route of 5 nets clean in one attempt
     - ``drc`` and ``lvs`` passed (sign-off)
     - 44,973 um2 with the RAMs (global route)
   * - R19d clock slew ECO (``runs/r19d_clock_slew_eco.rst``)
     - dfa7e6c, on R19c's mux trim database
     - final database; whole sign-off run at 7032a1f: SIGNOFF PASS, 28
       checks (setup +0.5 ps, hold +8.7 ps, clock pin slew 54.5 ps at TT);
       release run at e22dd20: SIGNOFF PASS, 29 checks
     - +0.54 ps (SS, ``func_a``, clock slew ECO stage's routed report)
     - 0.00 ps (the same report)
     - +8.72 ps (FF, ``func_a`` and ``func_b``), +9.60 ps (FF, ``shift``)
     - 0; ECO route of 2 nets clean in one attempt
     - ``drc`` and ``lvs`` passed (sign-off)
     - R19c's (44,973 um2 with the RAMs at global route) and one ``BUFx12f``
