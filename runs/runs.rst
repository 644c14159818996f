Runs
====

One row per run that decided something. Slack is setup at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the locked uncertainty, on placed
databases with ideal clocks unless a row says otherwise. Hold, overflow and
DRC figures come only from routed runs; the lane's first detailed route
(R08) was stopped after its first iteration.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage
     - cells
     - cell area (um2)
     - util. (%)
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - record
   * - R01
     - lane
     - 897a560 with TAPS 3
     - synthesis (4 mappings)
     - 47,535 to 96,690
     - 5,140 to 7,836
     - --
     - -86 to +128 (netlist)
     - --
     - --
     - --
     - --
     - ``r01_lane_mapping.rst``
   * - R02
     - lane
     - 897a560 with TAPS 3
     - placement
     - 74,384
     - 6,731
     - 47.2
     - +1.3
     - 0
     - --
     - --
     - --
     - ``r02_lane_taps.rst``
   * - R03
     - lane
     - 897a560 (TAPS 2)
     - placement
     - 62,203
     - 5,613
     - 49.0
     - +4.0
     - 0
     - --
     - --
     - --
     - ``r02_lane_taps.rst``
   * - R04
     - top
     - 897a560 (TAPS 2)
     - placement
     - 35,844
     - --
     - --
     - -252
     - -11.0
     - --
     - --
     - --
     - ``r03_top_first_placement.rst``
   * - R05
     - top
     - 0ffb257
     - placement
     - 35,677
     - 3,397
     - --
     - -14.0
     - -0.052
     - --
     - --
     - --
     - ``r03_top_first_placement.rst``
   * - R06
     - lane
     - 897a560 (TAPS 2)
     - clock tree
     - 63,182
     - 5,748
     - 50.0
     - +9.4
     - 0
     - -3.5 ps at FF
     - --
     - --
     - ``r04_lane_clock_tree_route.rst``
   * - R07
     - lane
     - 897a560 (TAPS 2)
     - global route
     - 63,295
     - --
     - 50.1
     - -16.4
     - -0.241
     - -9.5 ps at FF
     - 0
     - --
     - ``r04_lane_clock_tree_route.rst``
   * - R08
     - lane
     - 897a560 (TAPS 2)
     - detailed route, stopped after iteration 0
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 12,298 after iteration 0
     - ``r04_lane_clock_tree_route.rst``
   * - R09
     - lane
     - 897a560 (TAPS 2), 75.6 um outline
     - global route, detailed route stopped after pass 0
     - 63,490
     - 5,793
     - 50.4
     - -15.9
     - -0.246
     - +9.9 ps at FF
     - 0
     - 11,011 after pass 0
     - ``r05_outline_and_band.rst``
   * - R10
     - top
     - 0ffb257 on the lane's tree-stage views
     - global route trials, no congestion iteration
     - --
     - --
     - --
     - --
     - --
     - --
     - 30,161 / 15,101 / 4,402
     - --
     - ``r05_outline_and_band.rst``
   * - R11
     - lane
     - 897a560 (TAPS 2), 71.28 um outline
     - clock tree
     - 63,392
     - 5,778
     - 53.3
     - +8.3
     - 0
     - -27.5 ps at FF
     - --
     - --
     - ``r05_outline_and_band.rst``
   * - R12
     - lane
     - 897a560 (TAPS 2), 71.28 um outline
     - global route, one repair round
     - 63,432
     - 5,787
     - 53.4
     - -67.3
     - -1.119
     - +1.1 ps at FF
     - 0
     - --
     - ``r05_outline_and_band.rst``
   * - R13
     - lane
     - 897a560 (TAPS 2), 71.28 um outline
     - global route, two repair rounds
     - 63,467
     - --
     - --
     - -4.4
     - --
     - +10.0 ps at FF
     - 0
     - --
     - ``r05_outline_and_band.rst``
   * - R14
     - top
     - 8f4964b on the lane's R13 views
     - clock tree; global route trials
     - 37,800
     - 3,658
     - --
     - +12.0
     - 0
     - +8.6 ps at FF
     - 5,630 / 3,612 before iterations
     - --
     - ``r05_outline_and_band.rst``
   * - R15
     - top
     - 8f4964b on the lane's R13 views
     - global route, one repair round, stopped
     - --
     - --
     - --
     - -196.8
     - --
     - -143.9 ps at FF
     - 0 after 16 iterations
     - --
     - ``r05_outline_and_band.rst``
   * - R16
     - lane
     - 897a560 (TAPS 2), 71.28 um outline
     - detailed route and finish, extracted
     - 63,467
     - 5,791
     - 53.4
     - +0.2
     - 0
     - +5.7 ps at FF
     - 0
     - 21 router markers
     - ``r05_outline_and_band.rst``
   * - R17
     - lane
     - 897a560 (TAPS 2), 71.28 um outline
     - sign-off, four partial runs
     - --
     - --
     - --
     - slack pass
     - --
     - slack pass
     - --
     - 21 markers, 2 shorts
     - ``r06_lane_signoff.rst``
   * - R18
     - top
     - 8f4964b on the lane's R19 tree-stage views
     - global route trials B, C and D (band, register file)
     - 37,922 to 38,093 after the tree
     - 3,659 to 3,679
     - --
     - C: +0.2 (B stopped, D -3.3)
     - --
     - C: +10.2 ps at FF
     - 0 after 6 (C), 7 (B), 9 (D) iterations
     - --
     - ``r07_top_band_and_clocks.rst``
   * - R19
     - lane
     - 8f4964b (TAPS 2), 71.28 um outline, pins clear of the straps
     - detailed route and finish, extracted, before the ECO
     - 63,648
     - 5,809
     - 53.6
     - -4.4
     - -0.006
     - +5.4 ps at FF
     - 0
     - 0 router markers; 14 slew misses at SS
     - ``r07_top_band_and_clocks.rst``
   * - R20
     - lane
     - 8f4964b, R19's routed database
     - routed ECO trial (``flow/eco.tcl``), stopped in the router
     - 63,674 after repair
     - --
     - --
     - +6.4 before routing
     - 0
     - +6.6 ps at FF before routing
     - --
     - 1,440,574 after the first pass
     - ``r08_lane_eco_and_signoff.rst``
   * - R21
     - lane
     - 8f4964b, R19
     - whole sign-off run
     - 63,648
     - 5,809
     - 53.6
     - -1.7 (open)
     - -0.002
     - +6.2 ps
     - --
     - routing and DRC pass; IR 1.86% fails
     - ``r08_lane_eco_and_signoff.rst``
   * - R22
     - top
     - 8f4964b on the lane's R19 views
     - synthesis to GDS (``make final-top``)
     - 38,083
     - 3,670
     - --
     - -5.7 (flow's extraction)
     - -0.006
     - -3.5 ps at FF
     - 0 after 5 iterations
     - 8 router markers
     - ``r09_top_route_and_signoff.rst``
   * - R23
     - top
     - 8f4964b, R22
     - whole sign-off run; flat timing of R19 and R22
     - 38,083
     - --
     - --
     - +10.2; flat -35.5
     - --
     - +4.9 ps at FF; flat -9.0 ps
     - --
     - 8 routing markers
     - ``r09_top_route_and_signoff.rst``
   * - R24
     - top
     - 8f4964b, R22; bench counts power-up as a link reset
     - sign-off bench and gate-level runs only
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 24 of 24 gate-level runs pass
     - ``r09_top_route_and_signoff.rst``
   * - R25
     - lane
     - 8f4964b, R19
     - whole sign-off run, bench with the power-up line
     - 63,648
     - 5,808.8
     - 53.6
     - -1.7
     - --
     - +6.2 ps
     - --
     - SIGNOFF OPEN
     - ``r10_whole_runs_and_power_grid.rst``
   * - R26
     - top
     - 8f4964b, R22
     - whole sign-off run, bench with the power-up line
     - 38,083
     - 3,669.5
     - --
     - +10.2
     - --
     - +4.9 ps at FF
     - --
     - SIGNOFF OPEN
     - ``r10_whole_runs_and_power_grid.rst``
   * - R27
     - lane
     - 8f4964b; register-file M5 straps, repair margins
     - routed, extracted (``make final-lane``)
     - 63,757
     - 5,819.3
     - 53.7
     - -8.3
     - --
     - +4.8 ps at FF
     - 0
     - 0 router markers
     - ``r10_whole_runs_and_power_grid.rst``
   * - R29
     - lane
     - 8f4964b, R27
     - whole sign-off run
     - 63,757
     - 5,819.3
     - 53.7
     - -12.2
     - --
     - +6.3 ps
     - --
     - SIGNOFF FAIL (routing: 6 M1 markers); IR 0.81%
     - ``r10_whole_runs_and_power_grid.rst``
   * - R28
     - top
     - 8f4964b; M8/M9 mesh, V6 cut pitch, named link registers
     - global route; detailed route stopped (memory)
     - 38,141
     - 3,677.5
     - --
     - +10.1 (global route)
     - --
     - +10.1 ps at FF (global route)
     - 0
     - 71 router markers at the 12th pass, 59 of them M3 shorts to the supplies
     - ``r10_whole_runs_and_power_grid.rst``
   * - R30
     - lane
     - 8f4964b, R27
     - routed ECO trial (``flow/eco.tcl``, outside the flow)
     - --
     - --
     - --
     - -8.3 before
     - --
     - --
     - --
     - 562,484 markers 30% into the first pass; stopped
     - ``r10_whole_runs_and_power_grid.rst``
   * - R31
     - top
     - 8f4964b, R22's netlist
     - power grid stage only, two forms of the rail-to-M7 vias
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - ``-ongrid`` keeps V6 at 78 nm and V2/V3 on the M3 tracks
     - ``r10_whole_runs_and_power_grid.rst``
   * - R32
     - lane
     - 8f4964b; last slew pass at global route
     - routed, extracted (``make final-lane``)
     - 63,773
     - 5,820.7
     - 53.7
     - -7.6 (+2.0 at global route)
     - --
     - +5.0 ps at FF
     - 0
     - 1 router marker; 0 slew pins (R27: 14)
     - ``r10_whole_runs_and_power_grid.rst``
   * - R33
     - lane
     - 8f4964b, R32
     - whole sign-off run
     - 63,773
     - 5,820.7
     - 53.7
     - -11.5
     - --
     - +5.4 ps
     - --
     - SIGNOFF FAIL (a stale row: electrical now passes); IR 0.81%
     - ``r11_first_pass_signed_off_open.rst``
   * - R34
     - top
     - 8f4964b; -ongrid rail stacks, bump-fed mesh, on R32's views
     - routed, extracted (``make final-top``)
     - 38,140
     - 3,677.7
     - 81.8
     - +12.9
     - --
     - +1.5 ps at FF
     - 0
     - 2 router markers; 3 slew pins
     - ``r11_first_pass_signed_off_open.rst``
   * - R35
     - lane
     - 8f4964b, R32
     - whole sign-off run
     - 63,773
     - 5,820.7
     - 53.7
     - -11.5
     - --
     - +5.4 ps
     - --
     - SIGNOFF OPEN (routing, ir, slack)
     - ``r11_first_pass_signed_off_open.rst``
   * - R36
     - top
     - 8f4964b, R34
     - whole sign-off run
     - 38,140
     - 3,677.7
     - 81.8
     - +14.1
     - --
     - +6.0 ps
     - --
     - SIGNOFF OPEN (equiv, rtl, routing, ir, drc, electrical, levels, goals); IR 2.48% VDD, 2.65% VSS
     - ``r11_first_pass_signed_off_open.rst``
   * - R37
     - top
     - 8f4964b, R34's floorplan
     - power grid stage only, two ``-ongrid`` forms of the rail stacks
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - V4 cut gap 54 nm in both (R34: 24 nm)
     - ``r11_first_pass_signed_off_open.rst``
   * - R38
     - lane
     - 8f4964b, R32's ``8_route.odb``
     - detailed route in a fresh session, no change, three passes
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 107 markers after each pass (R32: 1)
     - ``r11_first_pass_signed_off_open.rst``
   * - R39
     - both
     - 8f4964b, R32 and R34 routed
     - timing under the kit update's RC (M1-M5 capacitance x1.12), trial outside make
     - --
     - --
     - --
     - lane -26.2, top -16.1, flat -20.2 (kit rules: -7.6, +12.9, +9.3)
     - --
     - lane +5.1, top +1.3 ps
     - --
     - --
     - ``r12_kit_update_trial.rst``
   * - R40
     - lane
     - 8f4964b, commits 23f9c54 to 775f8e3
     - global route (make; the stage stopped the tool three times before 775f8e3)
     - 64,051
     - 5,848.5
     - 53.9
     - +9.7
     - 0
     - -0.7 ps
     - 0
     - --
     - ``r13_closure_causes.rst``
   * - R41
     - top
     - 8f4964b, commit 23f9c54's flow, R32's lane views
     - trial to global route outside make (new grid, stitch order, margins)
     - 38,380
     - 3,701.1
     - 81.8 (free area)
     - +10.0
     - 0
     - +10.1 ps
     - 0
     - --
     - ``r13_closure_causes.rst``
   * - R42
     - lane
     - 8f4964b, R32's ``8_route.odb``, ``flow/eco.tcl`` of 4af11df
     - routed ECO stage by hand: one Vt swap, 3 nets, then 55 pins without access point rerouted; stopped
     - --
     - --
     - --
     - -7.6 before
     - --
     - +5.0 ps before
     - --
     - --
     - ``r13_closure_causes.rst``
   * - R43
     - lane
     - 8f4964b, the commits of R40
     - the same stages built again in a second checkout
     - 64,051
     - 5,848.5
     - 53.9
     - +9.7
     - 0
     - -0.7 ps
     - 0
     - every database byte for byte R40's
     - ``r13_closure_causes.rst``
   * - R40
     - lane
     - 8f4964b, commits 23f9c54 to 775f8e3
     - detailed route (12 threads) and the routed ECO's mend (stopped at 104 markers); ``--only`` sign-off on ``8_route.odb``
     - 64,051
     - 5,848.5
     - 53.9
     - -10.8 (flow extraction); sign-off: outputs -7.3, all else pass
     - --
     - +5.7 ps (flow), +7.0 ps (sign-off)
     - 0
     - router 0; sign-off routing pass
     - ``r13_closure_causes.rst``
   * - R44
     - lane
     - 8f4964b, commit bc4d790
     - global route (40 ps setup margin); detailed route stopped
     - 64,064
     - 5,852.1
     - 53.9
     - -2.4 (one input; the tree's window-gate branch swapped to SLVT)
     - 0
     - +9.1 ps
     - 0
     - --
     - ``r14_closure_second_round.rst``
   * - R45
     - top
     - 8f4964b, commit a376085
     - floorplan and power grid on trial views (outside make)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - no M7 supply shape under the strap width
     - ``r14_closure_second_round.rst``
   * - R46
     - top
     - 8f4964b, commit a376085
     - floorplan to global route on views of R44's tree stage (outside make)
     - 38,096
     - 3,690.6
     - 81.8
     - +20.2
     - 0
     - +10.1 ps
     - 0
     - --
     - ``r14_closure_second_round.rst``
   * - R47
     - lane
     - 8f4964b, commit 61db346
     - detailed route and final stage; whole sign-off (not recorded)
     - 64,058
     - 5,851.4
     - 53.9
     - +26.3 (flow extraction)
     - 0
     - +6.3 ps
     - 0
     - router 0; sign-off FAIL (grid, clocks, ir; stale rows)
     - ``r14_closure_second_round.rst``
   * - R48
     - lane
     - 8f4964b, commit 218d026
     - detailed route, final stage, views; whole sign-off with ``--record``
     - 64,018
     - 5,848.6
     - 53.9
     - +24.6 (flow), +29.5 (sign-off)
     - 0
     - +3.4 ps (flow), +7.2 ps (sign-off)
     - 0
     - router 0; SIGNOFF PASS
     - ``r14_closure_second_round.rst``
   * - R49
     - top
     - 8f4964b, commits 218d026 to 0d9146d, on R48's views
     - route (14 threads), routed ECO (one hold buffer kept), final stage; whole sign-off with ``--record``
     - 38,288
     - 3,700.8
     - 81.8
     - +43.7 (flow), +41.6 (sign-off)
     - 0
     - +7.3 ps (flow), +8.2 ps (sign-off)
     - 0
     - router 0; SIGNOFF FAIL, clocks only (port skew 55.6 ps)
     - ``r14_closure_second_round.rst``
   * - R50
     - lane
     - 8f4964b, R47's routed lane
     - kit-update ECO stage (outside make)
     - 65,174
     - 6,364
     - 58.3
     - +6.9 (scaled rules)
     - 0
     - +4.6 ps
     - 0
     - router 0; 0 banned instances
     - ``r14_closure_second_round.rst``
   * - R51
     - top
     - 8f4964b, commits 2d9f5cb and ba35cbe, on R48's views
     - floorplan to final stage; routed ECO mend rejected (217 markers)
     - 38,218
     - 3,694.8
     - 81.8
     - +37.8 (flow)
     - 0
     - -10.4 ps (flow)
     - 0
     - router 1 (short to VDD on M3)
     - ``r15_top_closure_and_kit_eco.rst``
   * - R52
     - top
     - 8f4964b, commit 09e1d7f, on R48's views
     - global route to final stage; routed ECO mend (9 cells moved out of a supply stack's column, 29 nets); whole sign-off with ``--record``
     - 38,219
     - 3,694.9
     - 81.8
     - +32.8 (flow), +32.8 (sign-off)
     - 0
     - +1.1 ps (flow), +3.1 ps (sign-off)
     - 0
     - router 0; SIGNOFF PASS (30 passed)
     - ``r15_top_closure_and_kit_eco.rst``
   * - R53
     - lane
     - 8f4964b, R48's routed lane
     - kit-update ECO by make (repair, route, final, GDS, views); whole sign-off with ``--record``
     - 65,073
     - 6,354.8
     - 58.2
     - +5.4 (flow, scaled rules), +9.0 (sign-off)
     - 0
     - +4.7 ps (flow), +5.5 ps (sign-off)
     - 0
     - router 0; 0 banned instances; SIGNOFF PASS
     - ``r15_top_closure_and_kit_eco.rst``
   * - R54
     - top
     - 8f4964b, R52's routed top, on R53's views
     - kit-update ECO by make (repair, route, final, GDS); whole sign-off with ``--record``
     - 39,215
     - 4,033.3
     - 82.3
     - +17.5 (flow, scaled rules), +17.5 (sign-off)
     - 0
     - +0.3 ps (flow), +6.4 ps (sign-off)
     - 0
     - router 0; 0 banned instances; SIGNOFF PASS (31 passed)
     - ``r15_top_closure_and_kit_eco.rst``
   * - R55
     - both
     - 8f4964b, R48, R52, R53 and R54
     - ``make signoff`` from a fresh checkout of d96aa1a with the build folder kept: four whole sign-off runs with ``--record`` and the own checks
     - as R48, R52, R53, R54
     - as R48, R52, R53, R54
     - 53.9 and 58.2 (lane)
     - +29.5, +9.0, +32.8, +17.5 (sign-off)
     - 0
     - +7.2, +5.5, +3.1, +6.4 ps (sign-off)
     - 0
     - four SIGNOFF PASS (28, 29, 30, 31 passed); own checks 14 passed, 1 failed (``check-targets-eco``)
     - ``r16_release_build.rst``
   * - R56
     - both
     - 8f4964b, as R55
     - ``signoff run --release`` of the four configurations
     - --
     - --
     - --
     - as R55
     - 0
     - as R55
     - --
     - four SIGNOFF PASS (29, 30, 31, 32 passed)
     - ``r16_release_build.rst``
   * - R57
     - both
     - 8f4964b, as R55
     - ``signoff run --only drc --seed N``: further DRC window draws
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 0 violations in every draw; at least 129 of 136 lane windows (20 seeds), 329 and 330 of 665 top windows (5 seeds)
     - ``r16_release_build.rst``
   * - R58
     - both
     - 8f4964b, as R55
     - ``make handoff`` and ``make handoff-record`` at 8b2f732
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 52 files, 1,785,558,541 bytes (``runs/handoff_manifest.txt``)
     - ``r16_release_build.rst``
   * - R59
     - lane
     - 8f4964b, commits d86cd5d and dc46990
     - from an empty build folder: synthesis to views, and the kit-update ECO
     - 64,018; ECO 65,073
     - 5,848.6; ECO 6,354.8
     - 53.9; ECO 58.2
     - +24.6 (flow), as R48; ECO +5.4
     - 0
     - +3.4 ps (flow); ECO +4.7 ps
     - 0
     - router 0; database, DEF, netlist, LEF, Liberty identical to release 1.0's
     - ``r17_builds_from_empty.rst``
   * - R60
     - top
     - 8f4964b, commit dc46990 (release 1.0's stages to global route), on R59's views
     - from an empty build folder, synthesis to global route (folder A)
     - 38,244
     - 3,697.4
     - 81.8
     - +20.1
     - 0
     - +10.1 ps
     - 0
     - --; tree mirrored 16,911 cells; its detailed route with the stack keep-out stopped after two passes
     - ``r17_builds_from_empty.rst``
   * - R61
     - top
     - 8f4964b, commits dc46990 and 3f5c60a, on R59's views
     - from empty build folders, synthesis to global route (folders B and C)
     - 38,219
     - 3,694.9
     - 81.8
     - +20.0
     - 0
     - +10.1 ps
     - 0
     - --; dc46990: tree as R60's but one orientation (16,910 mirrored); 3f5c60a: B and C the same checksums through global route
     - ``r17_builds_from_empty.rst``
   * - R63
     - top
     - 8f4964b, commit 3f5c60a, on R59's views
     - folder C: stack keep-out (1,267 crossings, 4,213 cells moved), detailed route (14 threads), routed ECO
     - 38,219
     - 3,694.9
     - 81.8
     - +42.0 (flow), +34.9 (extracted)
     - 0
     - +8.2 ps (flow), +5.2 ps (extracted)
     - 0
     - router 1 (M3 short to VDD at a stack); routed ECO mend: 8 cells, 28 nets
     - ``r17_builds_from_empty.rst``
   * - R64
     - top
     - 8f4964b, commit 1172917's keep-out, on folder C's global route
     - stack keep-out trial outside make: crossings counted by overlap, one side moved, landing outside every stack's zones
     - 38,219
     - 3,694.9
     - 81.8
     - +6.5 (full global route, new session)
     - 0
     - +2.2 ps at FF
     - 0
     - --; 2,178 crossings to 0 in one round, 1,804 cells moved (R62's moving: 35 left, 6,524 moved)
     - ``r17_builds_from_empty.rst``
   * - R65
     - all
     - 8f4964b, commit 1d93021, from an empty build folder (folder R)
     - ``make signoff``: lane, lane ECO, top with keep-out, top ECO, sign-off of all four, own checks
     - top 38,219; top ECO 39,247
     - top 3,694.9; top ECO 4,036.4
     - 81.8; 82.4
     - top +31.0, top ECO +12.1 (sign-off)
     - 0
     - top +6.2 ps, top ECO +2.8 ps at FF (sign-off)
     - 0
     - 0 router and DRC markers at all four; peq_top_eco SIGNOFF FAIL on port registers' skew 53.0 ps at SS
     - ``r18_release_1_0_1.rst``
   * - R66
     - lane, top
     - 8f4964b, commit 1d93021, from an empty build folder (folder S)
     - second build to the top's final stage, and the lane's ECO
     - 38,219
     - 3,694.9
     - 81.8
     - as R65
     - 0
     - as R65
     - 0
     - 0; every netlist, DEF and database checksum equal to R65's; top ECO route killed for memory, not built
     - ``r18_release_1_0_1.rst``

   * - R67
     - top ECO
     - 8f4964b, commit c71323e, folder R (R65's frozen top and lane ECO)
     - ``make eco-top``: the clock nets with unchanged pins keep the routed database's guides (371 of 416)
     - 39,247
     - 4,036.4
     - 82.4
     - +10.7 (flow)
     - 0
     - +1.9 ps at FF (flow)
     - 0
     - 0 router markers; sign-off ``clocks`` only: port registers' skew 50.26 ps at SS, fails
     - ``r19_release_1_0_1_build.rst``
   * - R68
     - top ECO
     - 8f4964b, commit 74498de, folder R
     - ``make eco-top``: as R67, and the sample clock's gate one balancing buffer earlier, 2 delay cells
     - 39,249
     - 4,036.6
     - 82.4
     - +11.9 (sign-off, ``slack`` only)
     - 0
     - +1.7 ps at FF (sign-off, ``slack`` only)
     - 0
     - 0 router markers; ``clocks`` and ``slack`` pass: port registers' skew 39.7 ps at SS, 33.9 at TT, 34.2 at FF
     - ``r19_release_1_0_1_build.rst``
   * - R69
     - all
     - 8f4964b, commit 74498de (clone of c71323e, checkout moved before the top ECO), from an empty build folder (folder T)
     - ``make signoff``: lane, lane ECO, top with keep-out, top ECO, sign-off of all four with ``--record``, own checks
     - top 38,219; top ECO 39,249
     - top 3,694.9; top ECO 4,036.6
     - 81.8; 82.4
     - top +31.0, top ECO +11.9 (sign-off)
     - 0
     - top +6.2 ps, top ECO +1.7 ps at FF (sign-off)
     - 0
     - 0 router and DRC markers at all four; SIGNOFF PASS at all four (28, 29, 30, 31); every netlist, DEF and database equal to folder R's (R65, R68)
     - ``r19_release_1_0_1_build.rst``
   * - R70
     - all
     - 8f4964b, commit 74498de, folder T
     - ``signoff run --release`` at the four configurations; ``make handoff handoff-record``
     - as R69
     - as R69
     - as R69
     - as R69
     - 0
     - as R69
     - 0
     - SIGNOFF PASS at all four (29, 30, 31, 32 passed), ``record`` passing
     - ``r19_release_1_0_1_build.rst``
   * - R71
     - both
     - af42225 (before: 7bb0628)
     - bench runs ``fullscale`` (FIR cases A and B) and ``pilots`` (15 static states), 40,000-cycle holds; function checks of both levels
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r20_fir_and_acquisition.rst``
   * - R72
     - lane
     - af42225 (lane RTL of 1188929)
     - ``make final-lane abstract-lane`` to global route, gates moved by the tree builder; stopped in detailed route
     - 62,792
     - 5,784.0
     - 53.4
     - -52.5 at global route (window gate's enable check)
     - -0.058
     - +10.0 ps at FF (global route)
     - 0
     - --
     - ``r20_fir_and_acquisition.rst``
   * - R73
     - lane
     - af42225, flow afeec81
     - ``make final-lane abstract-lane``, gates put back after the tree; ``signoff run --record`` (not recorded: FAIL)
     - 63,025
     - 5,807.6 (sign-off)
     - 53.6
     - +8.7 (sign-off)
     - 0
     - -0.23 ps at FF (sign-off)
     - 0
     - 0 router markers; SIGNOFF FAIL, 26 passed: slack (hold), clocks (port skew 76.6 ps at SS, slew 80.8 ps at TT)
     - ``r20_fir_and_acquisition.rst``
   * - R74
     - lane
     - af42225, flow 7183e65 and e20cab7
     - ``make final-lane abstract-lane`` from the tree stage, gates held FIRM; stopped in detailed route
     - 63,167
     - --
     - 53.7
     - -60.6 at global route (-185.1 before e20cab7)
     - --
     - -32.6 ps at FF (global route)
     - 0
     - --
     - ``r20_fir_and_acquisition.rst``
   * - R75
     - lane, top
     - af42225, flow 148a8f6
     - ``make final-lane abstract-lane`` from the floorplan, ``signoff run --record`` (lane); ``make final-top`` on its views (top)
     - lane 62,782; top 38,910
     - lane 5,779.5 (sign-off); top 3,745.5
     - lane 53.3; top 81.9
     - lane +35.5 (sign-off); top +11.4 (routed ECO stage)
     - 0
     - lane +0.39 ps at FF (sign-off); top -4.7 ps at FF before the routed ECO's mend, +4.1 ps after
     - 0
     - lane 0 router markers, SIGNOFF PASS, 28 passed; top 0 router markers
     - ``r20_fir_and_acquisition.rst``, ``r21_eco_signed_off.rst``
   * - R76
     - lane ECO
     - af42225, flow 148a8f6
     - ``make eco-lane eco-abstract-lane``; stopped after the mend
     - --
     - --
     - 57.4 (global route)
     - --
     - --
     - --
     - 0
     - 2 router markers (DR-58), 4 after the mend
     - ``r20_fir_and_acquisition.rst``
   * - R77
     - top
     - af42225, flow 148a8f6
     - R75's ``make final-top`` finished (GDS); ``signoff run --record``; the frozen design's own checks
     - 38,910
     - 3,745.5 (sign-off)
     - 81.9
     - +11.4 (sign-off)
     - 0
     - +4.05 ps at FF (sign-off)
     - 0
     - SIGNOFF PASS, 30 passed; port registers' skew 22.4 ps at SS
     - ``r21_eco_signed_off.rst``
   * - R78
     - lane ECO
     - af42225, flow ca1c94b
     - ``make eco-lane eco-abstract-lane`` with the macro-edge mend; ``signoff run --record``
     - 63,736
     - 6,264.8 (sign-off)
     - 57.4
     - +13.1 (sign-off)
     - 0
     - +2.8 ps at FF (sign-off)
     - 0
     - 2 router markers, 0 after the mend; SIGNOFF PASS, 29 passed
     - ``r21_eco_signed_off.rst``
   * - R79
     - top ECO
     - af42225, flow ca1c94b
     - ``make eco-top``, the sample clock's gate moved; stopped in detailed route
     - --
     - --
     - 82.5 (global route)
     - -17.5 at global route
     - -0.061
     - +5.8 ps at FF (global route)
     - 0
     - --
     - ``r21_eco_signed_off.rst``
   * - R80
     - top ECO
     - af42225, flow 60a98eb
     - ``make eco-top``, the sample clock's gate not moved (DR-59)
     - 40,105
     - 4,112.1
     - 82.5
     - +15.6 (flow's extraction)
     - 0
     - -1.0 ps at FF (flow's extraction)
     - 0
     - 0 router markers; not signed off (hold, DR-60)
     - ``r21_eco_signed_off.rst``
   * - R81
     - lane ECO, top ECO
     - af42225, flow 2c62146
     - ``make eco`` with the kit-update routed ECO stage; ``signoff run --record`` of the top ECO stopped
     - lane 63,736; top 40,112
     - lane 6,264.8; top 4,112.8
     - lane 57.4; top 82.5
     - top +15.7 (flow's extraction)
     - 0
     - top +6.8 ps at FF (flow's extraction)
     - 0
     - top 7 hold buffers, 0 router markers; top ECO sign-off ``macros`` FAIL (DR-61)
     - ``r21_eco_signed_off.rst``
   * - R82
     - lane ECO, top ECO
     - af42225, flow aa6d18c (views: ecfe9c0)
     - ``make eco`` with the frozen-abstract stage; ``signoff run --record`` at both ECO levels; the ECO design's own checks
     - lane 63,736; top 40,112
     - lane 6,264.8; top 4,112.8 (sign-off)
     - lane 57.4; top 82.5
     - lane +13.0, top +15.7 (sign-off)
     - 0
     - lane +2.8 ps, top +6.85 ps at FF (sign-off)
     - 0
     - 0 router markers; lane SIGNOFF PASS, 29 passed; top SIGNOFF PASS, 31 passed
     - ``r21_eco_signed_off.rst``
   * - R83
     - bench
     - 17c5d5f and 7d8b782
     - Verilator runs of the bench: ``startup`` (new), the listed runs and ``singular`` (new) at ``TAPS`` 2, 3 and 4; function sign-off items
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - ``startup`` passes (fails on 027ad69); ``singular`` fails on both; coverage 81.2% of branches on 17c5d5f, passing on 7d8b782
     - ``r22_theta_fold_and_restart.rst``
   * - R84
     - top
     - 17c5d5f (flow as at 027ad69)
     - ``make final-top`` on the lane's R75 views; stopped in detailed route
     - 37,388 (placement)
     - 3,541.7 (placement)
     - 81.6 (placement)
     - +20.1 at global route
     - 0
     - +10.0 ps at FF (global route)
     - 0
     - --
     - ``r22_theta_fold_and_restart.rst``
   * - R85
     - bench
     - 9453d53
     - Verilator runs of the bench with the inverse-Jacobian model at ``TAPS`` 2, 3 and 4; function sign-off items
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - all listed runs, ``startup``, ``singular`` (3.23 LSB at worst) and ``turns`` (2.97 LSB) pass; ``singular`` and ``turns`` fail on 7915806
     - ``r22_theta_fold_and_restart.rst``
   * - R86
     - top
     - 9453d53
     - ``make final-top`` on the lane's R75 views; ``signoff run --record`` (FAIL: ``levels``), then again as R86b; the frozen design's own checks
     - 42,417
     - 4,065.0 (sign-off)
     - 82.4
     - +12.2 (sign-off)
     - 0
     - +4.0 ps at FF (sign-off)
     - 0
     - 0 router markers; R86b SIGNOFF PASS, 30 passed; port registers' skew 29.0 ps at SS
     - ``r22_theta_fold_and_restart.rst``
   * - R87
     - lane, lane ECO
     - 9453d53 (lane RTL of af42225)
     - ``signoff run --record`` on the R75 lane and the R82 lane ECO, the latter built again by ``make eco`` at bea16b2 with the same result
     - lane 62,782; lane ECO 63,736
     - 5,779.5; 6,264.8 (sign-off)
     - 53.3; 57.4
     - +35.5; +13.0 (sign-off)
     - 0
     - +0.39 ps; +2.8 ps at FF (sign-off)
     - 0
     - SIGNOFF PASS, 28 and 29 passed
     - ``r22_theta_fold_and_restart.rst``
   * - R88
     - lane ECO, top ECO
     - 9453d53, flow bea16b2
     - ``make eco``: the lane again (same result, signed off), the top's repair and route; not finished
     - --
     - --
     - top 83.0 (global route)
     - top -19.7 at global route
     - --
     - top -1.8 ps at FF (global route)
     - 0
     - first top route killed at 33 GB beside a sign-off run; second route 0 markers; routed ECO stage stopped (DPL-0033)
     - ``r22_theta_fold_and_restart.rst``
   * - R89
     - lane ECO, top ECO
     - 9453d53, flow 6dced6c
     - ``make eco``: both routed ECO stages again (lane unchanged; top 6 cells resized, 5 legalized); ``signoff run --record`` of the lane ECO and the top ECO (R89b), ``check-flat-eco``, ``check-ir-eco``, ``check-targets-eco``, ``check-kit-eco``
     - top 43,643 (sign-off)
     - top 4,455.4 (sign-off)
     - top 83.0
     - lane +13.0; top +4.2 (sign-off)
     - 0
     - lane +2.8 ps; top +6.9 ps at FF (sign-off)
     - 0
     - 0 router markers; lane ECO SIGNOFF PASS, 29 passed; top ECO first run failed ``levels`` (lane report of the earlier GDS), R89b SIGNOFF PASS, 31 passed; own checks pass but the listed ``check-targets-eco``
     - ``r22_theta_fold_and_restart.rst``
   * - R90
     - all four
     - 9453d53
     - ``signoff run --release`` of lane, lane ECO, top, top ECO; ``make handoff handoff-record``
     - --
     - --
     - --
     - as R87, R86b, R89
     - --
     - --
     - --
     - SIGNOFF PASS with --release at all four (29, 30, 31, 32 passed); 52 hand-off files
     - ``r22_theta_fold_and_restart.rst``
   * - R91
     - bench
     - e06e36a against 2f2e964
     - ``make bench-handover``, ``make bench-sample`` at ``TAPS`` 2, 3, 4 on the RTL and model before and after the saturated leak; the listed runs, ``startup``, ``singular``, ``turns`` after it
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - before: 11, 23 and 23 of 24 handover cases and 0, 6 and 4 of 300 drawn states fail; after: all pass, 4.41 LSB rms at worst
     - ``r23_leak_step.rst``
   * - R92
     - top
     - e06e36a, flow 264e826
     - ``make final-top`` on the lane's R75 views; the routed ECO stage stopped twice (RSZ-0074, DPL-0033) and read -2.8 and -2.9 ps in two runs before the hook's SLVT swaps
     - 42,223
     - 4,040.1
     - 82.4
     - +7.9 (routed ECO stage)
     - 0
     - +4.3 ps at FF (final report)
     - 0
     - 0 router markers; the first route killed out of memory beside two lane sign-off runs
     - ``r23_leak_step.rst``
   * - R93
     - lane, lane ECO
     - e06e36a
     - ``signoff run --record`` on R75 and R82 with the current RTL and bench, on newly streamed GDS
     - as R75, R82
     - --
     - --
     - lane +35.5; lane ECO +13.0 (sign-off)
     - 0
     - +0.39 ps; +2.8 ps at FF (sign-off)
     - --
     - SIGNOFF PASS, 28 and 29 passed; figures as R87 and R89
     - ``r23_leak_step.rst``
   * - R94
     - top
     - e06e36a, R92
     - ``signoff run --record``; ``make check-ir``, ``check-targets``
     - 42,223
     - 4,040.1 (sign-off)
     - 82.4
     - +7.9 (sign-off)
     - 0
     - +5.9 ps at FF (sign-off)
     - 0
     - SIGNOFF PASS, 30 passed; port registers' skew 44.2 ps at SS
     - ``r23_leak_step.rst``
   * - R95
     - lane ECO, top ECO
     - e06e36a, flow 4159b9f
     - ``make eco`` on R92: lane ECO unchanged (GDS streamed again, signed off again); the top's repair, route and mend; the kit update's routed ECO stopped (RSZ-0074, then DRT-1231), then built with a next session (flow 195114b); sign-off R95b
     - --
     - --
     - top 83.0 (global route)
     - top -16.0 at global route; -47.0 after the route (stage's extraction)
     - -0.171 (global route)
     - top +1.3 ps at FF (global route)
     - 0
     - 0 router markers; the routed ECO's second session 0 markers (+8.2 ps, +5.0 ps by its extraction); R95b ``signoff run --record`` fails ``electrical`` (4 pins 0.6 ps over slew at SS)
     - ``r23_leak_step.rst``
   * - R96
     - lane, top, lane ECO, top ECO
     - e06e36a, flow 2b4e92e to 8785072
     - from an empty build folder: ``make final-lane abstract-lane``, ``make final-top``, ``make eco-lane eco-abstract-lane``, ``make eco`` (R96a at 2b4e92e, R96b at 451d0c8, R96c at 8785072: the kit update's routed ECO of the top)
     - lane 62,782; top 42,223; lane ECO 63,736; top ECO 43,424
     - lane 5,779.5; top 4,040.1; top ECO 4,439.5
     - lane 53.3; top 82.4; lane ECO 57.4; top ECO 83.0
     - top +7.9; top ECO -0.4 (R96a, R96b), +7.8 (R96c), by the final extraction
     - 0
     - top +4.3 ps, top ECO +5.0 ps at FF (final report)
     - 0
     - 0 router markers at every level; lane and lane ECO databases byte for byte R75's and R82's
     - ``r24_kit_hold_slew.rst``
   * - R97
     - lane, lane ECO, top, top ECO
     - e06e36a, R96 (R96c)
     - ``signoff run --record`` at all four
     - as R96
     - top ECO 4,439.5 (sign-off)
     - --
     - lane +35.5; lane ECO +13.0; top +7.9; top ECO +7.8 (sign-off)
     - 0
     - +0.39, +2.8, +5.9 and +5.0 ps at FF (sign-off)
     - 0
     - SIGNOFF PASS, 28, 29, 30 and 31 passed; top ECO port registers' skew 46.5 ps at SS, slew 0.30 ns at most
     - ``r24_kit_hold_slew.rst``
   * - R98
     - all
     - e06e36a, R96 (R96c)
     - own checks; ``signoff run --release`` at all four; ``make handoff handoff-record``
     - --
     - --
     - --
     - flat func +7.9 (frozen), +7.8 (ECO)
     - 0
     - flat +4.8 ps and +5.0 ps at FF
     - --
     - own checks pass but ``check-targets-eco`` (listed); release runs and hand-off in the record
     - ``r24_kit_hold_slew.rst``
