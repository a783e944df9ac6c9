Runs
====

One row per run that decided something. Timing is setup at SS in the functional mode with 5% derates
and 35 ps uncertainty, ideal clocks before the tree; hold is at FF. Records give the tool lines and the
cause of each change.

.. list-table::
   :header-rows: 1
   :widths: 16 9 10 8 8 8 10 7 10 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - bank trial synthesis, 64 and 32 sets
     - a0009b4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,340.7 cells
     - bank_synth_trial
   * - bank placement 1
     - a0009b4
     - placement
     - -20.7
     - -20.7
     - -10.1
     - 11.7% tiles (estimate)
     - 
     - 6,553 die
     - bank_place_1
   * - bank placement 2
     - 9574c23
     - placement
     - +37.4
     - 0
     - 
     - 
     - 
     - 6,553 die
     - bank_place_1
   * - top placement 1
     - a0009b4
     - placement
     - -174
     - -66,794
     - 
     - 2.94% tiles (estimate)
     - 
     - 67,487 die
     - top_place_1
   * - top placement 2
     - a562a09
     - placement
     - -35.0
     - -104
     - 
     - 
     - 
     - 67,487 die
     - top_place_1
   * - bank route 1 and sign-off
     - c0b8112
     - GDS, sign-off
     - -110.4
     - -1,267
     - +0.4 (SS)
     - 0
     - 0
     - 6,553 die, 2,824 cells
     - bank_route_1
   * - top placement 3, tree and global route
     - 94bf21c
     - global route
     - -4.4 (placed)
     - -6.7
     - +9.93 (tree)
     - 0
     - 
     - 68,826 die
     - top_place_2
   * - bank route 2b (set index copies, upside-down register files)
     - 088d856
     - detailed route
     - +30.7 (global route)
     - 
     - +10.0 (global route)
     - 0
     - 0 (router)
     - 6,553 die
     - bank_route_2
   * - flat timing 1, top tree with routed banks (estimate)
     - 94bf21c
     - clock tree
     - -110.4
     - -11,832
     - -15.8 (FF)
     - 
     - 
     - 
     - flat_timing_1
   * - top route 1 (tree, global route, detailed route stopped)
     - ebe74b6
     - detailed route, 48th iteration
     - +0.88 (tree)
     - 
     - +1.09 (global route)
     - 0
     - 2 (router, unfinished)
     - 68,826 die
     - top_route_1
   * - bank route 3 and sign-off (fixes of route 2)
     - 4f6a1f4
     - GDS, sign-off
     - +46.3
     - 0
     - +3.8
     - 0
     - 0
     - 6,553 die, 2,844 cells
     - bank_route_3
   * - bank route 4, core straps at 2.7 um (SIGNOFF PASS)
     - a49b6ef
     - GDS, sign-off
     - +46.2
     - 0
     - +5.3
     - 0
     - 0
     - 6,553 die, 2,848 cells
     - bank_route_4
   * - top route 2, to GDS and sign-off (bank of c0b8112)
     - ebe74b6 (flow), caf3805 (sign-off settings)
     - GDS, sign-off
     - -70.5
     - -2,022
     - -7.7 (SS)
     - 0
     - 36 (router), 17,119 (V6 deck)
     - 68,826 die, 2,711 cells
     - top_route_2
   * - top route 3, on the bank of route 4 (detailed route stopped)
     - 6bbe3e1
     - global route
     - +0.74 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 
     - 68,826 die
     - top_route_3
   * - top route 4, spine and wire model fixed, to GDS and sign-off (bank of route 4)
     - df1bfaa (flow), final stage and sign-off settings of the next commit
     - GDS, sign-off
     - +2.7
     - 0
     - -22.0 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 68,826 die, 3,090 cells
     - top_route_4
   * - top route 5, clock gates at ICGx4 and nets of at most 24 loads (not in the release)
     - 30925cd
     - GDS, sign-off without drc
     - -33.3
     - -56.7
     - -40.5 (FF)
     - 0
     - 0 (router)
     - 68,826 die, 3,076 cells
     - top_route_5
   * - release 1.0, make signoff of both levels
     - 328e1f8
     - GDS, sign-off, hand-off views
     - +2.7
     - 0
     - -22.0 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 68,826 die, 3,090 cells
     - release_1_0
   * - top route 6, clock tree placed by its clock pins, before the ECO
     - c3e2e71
     - GDS, sign-off without the RTL checks
     - +21.6
     - 0
     - -5.7 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 68,826 die, 3,009 cells
     - top_route_6
   * - top route 6 after its ECO
     - c3e2e71
     - GDS, sign-off of timing, clocks, routing and lvs
     - +0.4
     - 0
     - -3.1 (FF)
     - 0
     - 0 (router)
     - 68,826 die, 3,015 cells
     - top_route_6
   * - top route 6 after its second ECO
     - 2c49dd7
     - GDS, full sign-off: SIGNOFF OPEN (IR, 'tool:')
     - +6.0
     - 0
     - +5.8 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 68,826 die, 3,018 cells
     - top_eco_2
   * - top route 6, second ECO run A: repeater margin 40 ps
     - 6f3c06a
     - GDS, full sign-off: SIGNOFF OPEN (IR, 'tool:')
     - +1.6
     - 0
     - +6.4 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 68,826 die, 3,022 cells
     - top_eco_3
   * - top route 6, second ECO run B: setup margin 25 ps
     - 6aa4fcb
     - GDS, full sign-off: SIGNOFF OPEN (IR, 'tool:')
     - +4.3
     - 0
     - +7.0 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 68,826 die, 3,022 cells
     - top_eco_3
   * - top route 6, second ECO with flat targets at the bank inputs
     - 392982e
     - GDS, full sign-off: SIGNOFF OPEN (IR, 'tool:'); flat timing +14.1 ps at SS
     - +14.1
     - 0
     - +6.2 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 68,826 die, 3,019 cells
     - top_eco_4
   * - power of both levels from sign-off's workloads
     - 
     - sign-off power
     - 
     - 
     - 
     - 
     - 
     - 
     - power_1
   * - top IR retry, the banks' current along their straps, grid variants on scratch copies
     - 387de7d
     - IR only (sign-off --only ir, project's check in three models)
     - 
     - 
     - 
     - 
     - 
     - 
     - top_ir_1
   * - top route 7: grid for the banks' current, ECO routes around kept wires
     - 2682601
     - GDS, full sign-off: SIGNOFF PASS; flat timing +7.1 ps at SS
     - +7.1
     - 0
     - +6.9 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 68,826 die, 3,016 cells
     - top_eco_5
   * - guards on planted faults: ECO stages, flat timing's bank input list, IR spread model
     - 525a836
     - guards only, on route 7's databases: 11 of 11 cases stop on their guard
     - 
     - 
     - 
     - 
     - 
     - 
     - guards_1
   * - release 2.0: ``make signoff`` from an empty build folder, both levels
     - 525a836
     - GDS, sign-off of both levels: SIGNOFF PASS and SIGNOFF PASS; own checks and hand-off pass
     - +7.1
     - 0
     - +6.9 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 68,826 die, 3,016 cells
     - release_2_0
   * - release 2.0's tree rebuilt on two machines: stage checksums compared
     - a6ff18a
     - this machine through global route; other machine through sign-off (SIGNOFF PASS, setup +21.4)
     - +20.0 (global route, views)
     - 
     - +1.8 (FF, global route)
     - 0
     - 
     - 
     - rebuild_2_0
   * - top route 8: bank views with check tables over input transition
     - cddea39
     - first ECO; its views read up to +21.2 ps (setup, SS) and +14.8 ps (hold, FF) above flat timing, the present views (derates, clock transition) at most +2.4 and +1.3 ps
     - +9.1 (flat)
     - 0
     - -6.6 (FF, flat)
     - 0
     - 0 (router)
     - 68,826 die
     - top_route_8
   * - release 2.1 run: ``make signoff`` from an empty build folder on the tabled views, first part
     - 5a3ce0a
     - GDS and part of the top's sign-off; bank SIGNOFF PASS, top port skew 72.0 ps over 62.5 ps
     - +25.9 (views, second ECO's session)
     - 0
     - +8.1 (second ECO's session)
     - 0
     - 0 (router)
     - 68,826 die
     - release_2_1
   * - release 2.1 run, second part: from the top's tree stage after the port skew fixes
     - 1d1ffd3
     - SIGNOFF PASS at both levels; port skew 53.4 ps; own clock report fails, 11 tree pins over 60 ps
       at SS on one net after the first ECO
     - +27.2
     - 0
     - +8.0 (FF)
     - 0
     - 0 (router), 0 (drc)
     - 68,826 die
     - release_2_1
   * - release 2.1 run, second run: ``make signoff`` from an empty build folder after the register port fix
     - 97ed12a
     - bank SIGNOFF PASS; top to GDS, SIGNOFF FAIL ldq_top on port skew (229 ps at SS); the top scan shift
       check's failure was its own 50-buffer limit, lifted in 76950c3
     - +18.9
     - 0
     - +7.8 (FF)
     - 0
     - 0 (router), 0 (drc)
     - 68,826 die
     - release_2_1_run2
   * - release 2.1 run, third run: the top again for both register port mends, clock gates split
     - 7712d56
     - global route without overflow (the first, at 61315a8, ended with 5); tree stage with 0 registers
       more than 62.5 ps from the mean; detailed route without violations after 22 passes; first ECO
       stopped by RSZ-0074 in rebuffering, then run without it (87c4545) and routed without violations
       in its third attempt after two DRT-1231 stops; bank SIGNOFF PASS; rebuilt on a new machine at
       3375b52 with the same results stage by stage, the first ECO routed in one attempt; second ECO routed
       without violations in one attempt; final stage written; that build lost, rebuilt again at 24d21e5
       through the top's global route with the same results (bank SIGNOFF PASS, own checks pass); a
       ``make signoff`` of ec6fc12 run on other machines failed the top's sign-off on slew (36 pins over
       at SS, worst 0.580 ns), setup (-21.7 ps at SS) and the record; rebuilt again at ec6fc12 through the
       top's global route with the same results; a third ECO added, tried on the bank only; the route
       repeated (0 violations, 22 passes, 395,800 vias) and the first ECO too at a772156, without buffer
       removal in the ECOs' setup repairs; the setup miss traced to two hold buffers of the second ECO's
       hold repair; the slow net's cause not found; second and third ECOs, final stage, sign-off and
       own checks not yet run here
     - +67.2 (global route estimate); -71.6 on the route's extraction; -17.9 on the first ECO's;
       -21.7 in the sign-off of ec6fc12 run elsewhere; the failing path +205.2 on the route's extraction
     - -82.8 (route's extraction)
     - -3.6 (route's extraction); -7.2 (first ECO's)
     - 0
     - 0 (router)
     - 68,826 die
     - release_2_1_run3
