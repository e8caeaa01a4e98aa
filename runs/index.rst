Runs
====

One row for each run that decided something. Timing is at the slow corner in
``func`` mode with 5% derates and 40 ps setup uncertainty. A dash means that the
run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``function_first``
     - ``tmu_top``
     - RTL bench and mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``top_trial_synth``
     - ``tmu_top``
     - synthesis, slices as black boxes
     - -
     - -
     - -
     - -
     - -
     - 3,624 um2 of spine cells
   * - ``slice_trial_place``
     - ``tmu_slice``
     - detailed placement, ideal clocks
     - +203.3
     - 0
     - -
     - 102 (global-route estimate)
     - -
     - 11,403 um2 design area, 58% of the core
   * - ``whole_first``
     - both
     - whole sign-off on the placed slice and the synthesized top
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``slice_first_route``
     - ``tmu_slice``
     - detailed route, GDS, whole sign-off
     - -83.0
     - -2,586
     - -103.1 (FF)
     - 0 (global route)
     - 0 (router); 18,679 markers in stock-block rules, not judged
     - 19,903 um2 die, 6,666 um2 of cells
   * - ``top_first_layout``
     - ``tmu_top``
     - detailed route, GDS, whole sign-off (slices by their views)
     - +44.2
     - 0
     - -1.5 (FF)
     - 0 (global route)
     - 0 (router)
     - 98,214 um2 die, 4,825 um2 of spine cells (run A)
   * - ``flat_first``
     - both
     - flat timing of the final netlists with extracted parasitics
     - -82.9
     - -10,254
     - -103.1 (FF)
     - -
     - -
     - -
   * - ``slice_closure`` (run 4)
     - ``tmu_slice``
     - detailed route and timing ECO, extracted parasitics, no sign-off run
     - -55.9 routed, -43.8 after the ECO
     - -1,129 routed, -766 after the ECO
     - -0.1 routed, +8.8 after the ECO (FF)
     - 0 (global route)
     - 0 (router) routed, 202 (router) after the ECO
     - 19,903 um2 die, 12,572 um2 design area after the ECO (64%)
   * - ``slice_closure`` (run 5)
     - ``tmu_slice``
     - detailed route, whole sign-off run (recorded, SIGNOFF FAIL)
     - -57.7
     - -1,007
     - +3.3 (FF)
     - 0 (global route)
     - 0 (router), 0 (deck, 44 of 216 windows)
     - 19,903 um2 die, 6,996 um2 of cells
   * - ``top_closure``
     - ``tmu_top``
     - GDS on the slice views of ``slice_first_route``, sign-off checks by group
     - +49.0
     - 0
     - +9.4 (FF)
     - 0 (global route)
     - 0 (router), 0 (deck, 202 of 1,008 windows)
     - 98,213 um2 die, 5,452 um2 of spine cells
   * - ``flat_run5``
     - both levels, flat
     - ``make flat`` on the slice of run 5 and the top of ``top_first_layout``
     - -53.2
     - -3,476
     - -19.2 (FF), -15.3 across the slice edges (SS)
     - -
     - -
     - -
   * - ``top_closure``, on run 5's views
     - ``tmu_top``
     - GDS on the slice views of run 5 of ``slice_closure``, whole sign-off run (recorded)
     - +93.5
     - 0
     - +13.9 (FF)
     - 0 (global route)
     - 0 (router), 0 (deck, 202 of 1,008 windows)
     - 98,213 um2 die, 5,413 um2 of spine cells
   * - ``slice_closure`` run 5, ECO seventh form
     - ``tmu_slice``
     - timing ECO on run 5's routed slice, stopped in detailed routing at 3 markers
     - +25.5 on estimates before routing
     - -
     - +10.0 (FF) on estimates before routing
     - -
     - 3 (router, stopped)
     - -
   * - ``flat_run5_top``
     - both levels, flat
     - ``make flat`` on the slice of run 5 and the top built on its views
     - -53.3
     - -3,475
     - +3.3 (FF), +4.6 across the slice edges (FF)
     - -
     - -
     - -
   * - ``slice_eco`` (run 4)
     - ``tmu_slice``, late change
     - ECO placed on the slice of ``slice_first_route``, first routing round
     - -110.7 with the new nets unrouted
     - -2,894
     - -103.1 (FF, frozen database)
     - -
     - 5 (router) after the first round
     - 34 cells added, 0 moved
   * - ``slice_closure`` run 5, ECO eighth form
     - ``tmu_slice``
     - timing ECO on run 5's routed slice, router in three rounds, stopped with 18 markers
     - +25.5 on estimates before routing
     - -
     - +10.0 (FF) on estimates before routing
     - -
     - 18 (router, after round 3)
     - -
   * - ``top_closure``, balance trim on run 5's views
     - ``tmu_top``
     - GDS with the route stage of 893ce61, whole sign-off run (not recorded, OPEN on ``levels``)
     - +94.0
     - 0
     - +10.9 (FF)
     - 0 (global route)
     - 0 (router), 0 (deck, 202 of 1,008 windows)
     - 98,213 um2 die, spine within 24.2 ps of the slices' mean
   * - ``flat_run5_top``, balance trim
     - both levels, flat
     - ``make flat`` on the slice of run 5 and the top with the balance trim
     - -53.3
     - -3,475
     - +3.3 (FF), +4.6 across the slice edges (FF)
     - -
     - -
     - -
   * - ``slice_closure`` (run 6)
     - ``tmu_slice``
     - detailed route with repair to margins at global route, whole sign-off run (recorded, SIGNOFF OPEN), commit 1349922
     - -33.2
     - -315
     - +3.5 (FF)
     - 0 (global route)
     - 0 (router), 0 (deck, 44 of 216 windows)
     - 19,903 um2 die, 7,073 um2 of cells
   * - ``top_closure``, on run 6's views
     - ``tmu_top``
     - GDS from an empty build folder on the views of run 6 of ``slice_closure``, whole sign-off run (recorded, OPEN on ``levels``), commit e10d3b4
     - +62.8
     - 0
     - +12.5 (FF)
     - 0 (global route)
     - 0 (router), 0 (deck, 202 of 1,008 windows)
     - 98,213 um2 die, 5,395 um2 of spine cells
   * - ``slice_closure`` run 6, ECO ninth form
     - ``tmu_slice``
     - timing ECO on run 6's routed slice, routed clean in one round, whole sign-off run (recorded, SIGNOFF OPEN), commit b52130e
     - -26.5
     - -410
     - +7.6 (FF)
     - -
     - 0 (router), 0 (deck, 44 of 216 windows)
     - 19,903 um2 die, 7,103 um2 of cells, 246 cells new or resized, 0 moved
   * - ``flat_run6``
     - both levels, flat
     - ``make flat`` on run 6's slice and the top built on its views
     - -28.8
     - -929
     - -0.5 (FF, across the slice edges)
     - -
     - -
     - -
   * - ``flat_run6_eco``
     - both levels, flat
     - ``make flat`` on run 6's slice with the timing ECO and the top built on run 6's views
     - -26.5
     - -1,590
     - +0.1 (FF, across the slice edges)
     - -
     - -
     - -
   * - ``slice_eco`` on run 6
     - ``tmu_slice``, late change
     - ECO on run 6's final database before its timing ECO, GDS and views, whole sign-off run (recorded, SIGNOFF FAIL), commit ed78518
     - -33.2
     - -315
     - +3.5 (FF)
     - -
     - 10 (router), 1 short (sign-off)
     - 34 cells added, 0 moved, 79 nets routed again
   * - ``slice_closure`` run 6, threshold-voltage stage
     - ``tmu_slice``
     - 7 cells of the ECO database swapped to SL, no wire changed, whole sign-off run (recorded, SIGNOFF PASS), commit a7d06a3
     - +31.1
     - 0
     - +7.6 (FF)
     - -
     - 0 (router), 0 (deck, 44 of 216 windows)
     - 19,903 um2 die, 7,103 um2 of cells, 7 cells swapped
   * - ``signoff_clean``, first run
     - both levels and flat
     - ``make signoff-frozen`` in a clean clone, slice from an empty build folder (e66fa01 to the ECO stage, 6de2657 after), top from synthesis; slice SIGNOFF PASS, top SIGNOFF FAIL on port skew (62.8 ps against 62.5 ps); flat, four-state, scan shift and floorplan checks pass
     - +31.1 (slice), +90.9 (top)
     - 0
     - +7.6 (slice, FF), +9.2 (top, FF), +3.2 (flat, FF, across the slice edges)
     - 0 (global route)
     - 0 (router), 0 (deck)
     - slice as above; top 98,213 um2 die
   * - ``signoff_clean``, second run
     - ``tmu_top``
     - the same clone at 3544123, top from its tree stage with port register stages; whole run stopped after ``slack`` failed on hold (-0.9 ps at FF, one input port path), not recorded
     - +95.1 (route stage)
     - 0
     - -0.9 (FF)
     - 0 (global route)
     - 0 (router)
     - 20 clock stages at port registers
   * - ``signoff_clean``, third run
     - both levels and flat
     - ``make signoff-frozen`` in the same clone at e5d4c31, with the top's timing ECO stage (2 delay cells); slice SIGNOFF PASS, top SIGNOFF PASS, flat timing, four-state, scan shift and floorplan checks pass (recorded)
     - +31.1 (slice), +87.9 (top), +35.6 (flat)
     - 0
     - +7.6 (slice, FF), +9.0 (top, FF), +2.5 (flat, FF, across the slice edges)
     - 0 (global route)
     - 0 (router), 0 (deck, 44 of 216 and 202 of 1,008 windows)
     - slice 19,903 um2 die, 7,103 um2 of cells; top 98,213 um2 die, 5,458 um2 of spine cells
   * - ``slice_eco`` on the frozen design of record
     - ``tmu_slice``, late change
     - late change on the frozen slice of record (threshold-voltage stage), three routing rounds with new cells placed again, GDS and views, whole sign-off run (recorded, SIGNOFF PASS), commit 7a06439
     - +31.4
     - 0
     - +7.6 (FF)
     - -
     - 3 (router), 0 (sign-off)
     - 34 cells added, 0 moved, 394 nets routed again
   * - ``top_eco`` trial in the work tree
     - ``tmu_top``, late change
     - ``make eco-top`` on the frozen top of record with the ECO slice's views (0 cells added, 0 nets touched), its whole run (not recorded: ``record`` failed on the missing row, every other check passed), flat timing of the changed subsystem and ``make handoff``, at 01a59a4; and ``signoff run --release`` on the ECO slice (SIGNOFF PASS, 30 checks, not recorded); kept as a trial, the release run repeats it (``runs/release.rst``)
     - +87.9 (top), +35.9 (flat)
     - 0
     - +9.0 (top, FF), +3.0 (flat, FF, across the slice edges)
     - -
     - 0 (router), 0 (deck, 202 of 1,008 windows)
     - 0 cells added
   * - ``release``, first ECO half
     - ``tmu_slice_eco``
     - ``make signoff-eco`` in the release clone at 01a59a4 after the frozen half: the ECO slice's whole run failed ``size`` at once on a missing synthesized patched slice (no target built it); stopped, not recorded; fixed in 9933023
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``release``
     - all four configurations and flat
     - ``make signoff-frozen`` at 01a59a4 and ``make signoff-eco`` at 9933023 in one clean clone, the ECO slice stage beside the target; every whole run recorded, SIGNOFF PASS on ``tmu_slice``, ``tmu_top``, ``tmu_slice_eco`` and ``tmu_top_eco``; flat timing, four-state, scan shift and floorplan checks pass on both; ``signoff run --release`` PASS on all four; ``make handoff``
     - +31.1 (slice), +87.9 (top), +31.4 (ECO slice), +87.9 (ECO top), +35.9 (flat, changed subsystem)
     - 0
     - +7.6 (slice, FF), +9.0 (top, FF), +7.6 (ECO slice, FF), +9.0 (ECO top, FF), +3.0 (flat, changed subsystem, FF, across the slice edges)
     - 0 (global route)
     - 0 (router, frozen design), 3 (router, late change), 0 (deck, 44 of 216 and 202 of 1,008 windows)
     - 34 cells added and 0 moved in the slice, 0 added in the top; slice 19,903 um2 die, top 98,213 um2
   * - ``slice_eco`` markers, scratch clone
     - ``tmu_slice``, late change
     - ``make eco-slice`` on release 1.0's frozen slice with the rounds restarting the router by ``pin_access``; ``signoff run --only routing,drc,lvs,frozen`` passes; whole run not made
     - +31.4
     - 0
     - +7.6 (FF)
     - -
     - 3 after round 1, 0 after round 2 (router); 0 (deck, 44 of 216 windows)
     - 34 cells added, 0 moved, 378 nets routed again
   * - ``spares``, 91fcfb2
     - ``tmu_slice``
     - spare islands with flops on the tree and chains: placement, tree stage, route stopped at global route (``FLW-0053``): ``delaynet_58_clk`` round the bank columns
     - -284.0 (global route, after repair)
     - -2,265.8
     - -124.6 before repair, -50.9 after (FF)
     - 0
     - -
     - 672 spare cells, 1.41% of the cell area
   * - ``spares``, 753fec9
     - ``tmu_slice``
     - spare flops tied and off the tree and chains: placement, tree stage and route in the work tree
     - +84.0 (global route, after repair), +8.9 (routed)
     - 0
     - +2.8 (global route), -3.4 (routed, FF)
     - 0
     - -
     - 672 spare cells, 1.41% of the cell area
   * - ``release_1_1``, first run
     - all four configurations and flat
     - ``make signoff`` at 753fec9 in a clean clone, 12:03 to 14:58 (stopped): slice to its whole run (FAIL: ``routing``, ``lvs``, ``electrical``), top routed
     - +39.2 (slice, timing ECO), +75.2 (top, routed, flow report)
     - 0
     - +4.3 (slice, FF), +5.9 (top, FF)
     - 0
     - 15 (router, slice timing ECO); 2 shorts (sign-off ``routing``)
     - 672 spare cells in the slice; 4 pins over the slew limit
   * - ``release_1_1``, second run
     - all four configurations and flat
     - ``make signoff`` at 5bb1a0b in a clean clone, 15:09 to about 16:20: stopped in the slice's timing ECO stage (its route equal to the first run's)
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``release_1_1``, timing ECO trials
     - ``tmu_slice``
     - the timing ECO stage on the first run's routed slice: work tree at c949e43 (stopped, DRT-1231 in round 2); fresh-session later round (0 markers, sign-off ``routing`` PASS); work tree at ff0faea (3 markers after three rounds, then stopped); scratch clone with guides widened away from the macros (0 markers after round 1, stopped in its in-session slew repair)
     - +36.9 (extracted, after round 1)
     - -
     - +3.8 (FF)
     - 0
     - 6 (round 1, c949e43), 5, 3, 3 (ff0faea), 0 (round 1, widened away from the macros)
     - 9 pins over the slew limit, all on ``_07349_``
   * - ``release_1_1``, slew repair trial
     - ``tmu_slice``
     - ``flow/tmu_slice/eco_slew.tcl`` (copy in build/scratch) on the first run's timing ECO database, a session of its own: one cell changed, DRT-1231 once, three detailed routes
     - +39.4 (extracted)
     - 0
     - +4.3 (FF)
     - -
     - 9 (second route), 0 (third)
     - 0 slew and 0 capacitance violations (flow's count), from 9
   * - ``release_1_1``, third run
     - all four configurations and flat
     - ``make signoff`` at 9e4ead0 in a clean clone, 22:17 to 02:45, status 0; every whole run recorded, SIGNOFF PASS on ``tmu_slice``, ``tmu_top``, ``tmu_slice_eco`` and ``tmu_top_eco``; flat timing, four-state, scan shift and floorplan checks pass on both; ``signoff run --release`` PASS on all four; ``make handoff``
     - +36.7 (slice), +105.9 (top), +36.7 (ECO slice), +105.9 (ECO top), +41.2 (flat, both)
     - 0
     - +3.8 (slice, FF), +10.6 (top, FF), +3.8 (ECO slice, FF), +10.6 (ECO top, FF), +2.0 and +2.3 (flat, frozen and changed subsystem, FF, across the slice edges)
     - 0 (global route)
     - 0 (router, slice ECO stages and late change), 0 (deck, 44 of 216 and 202 of 1,008 windows)
     - 672 spares in the slice, 504 in the spine; 34 cells added and 0 moved in the late change, 0 in the top
   * - ``release_1_1``, hold repair trials
     - ``tmu_slice``
     - the timing ECO with ``-hold_margin 16`` on the first run's routed slice (1,250 cells changed); a hold repair below 8 ps in the slew stage on a database equal byte for byte to the third run's ECO database (26 buffers, one route), both in a scratch clone at 4 threads
     - -28.1 (margin 16), +36.8 (hold repair after the route)
     - -191.5 (margin 16), 0
     - +6.5, +10.0 (FF)
     - -
     - 0 (hold repair after the route)
     - margin 16 dropped; the repair after the route is in the flow since 330be56
   * - ``release_1_1``, hold trace across the slice edges
     - ``tmu_top``
     - scratch sessions on the third run's routed top and views: one corner or two, the FF view without derate, the slice alone at FF, the top with an early derate of 0.89 and 0.92 on the slices' arcs; the top's tree and route stages at c697720 in a scratch clone (4 threads)
     - +101.6 (scratch top, routed, flow report)
     - 0
     - +15.47 (views), +0.4 (derate 0.89), +7.9 (0.92) on the path that flat timing reads at +2.0; +18.6 through the referral outputs on the scratch top (derate 0.89)
     - 0 (global route)
     - 0 (router, scratch top)
     - the views' clock-to-output is the latest arrival at each port; derate 0.89 in the flow since c697720
   * - ``release_1_1``, fourth run (release 1.1)
     - all four configurations and flat
     - ``make signoff`` at c697720 in a clean clone, 04:30 to 09:46, status 0; every whole run recorded, SIGNOFF PASS on ``tmu_slice``, ``tmu_top``, ``tmu_slice_eco`` and ``tmu_top_eco``; flat timing, four-state, scan shift and floorplan checks pass on both; ``signoff run --release`` PASS on ``tmu_slice``, ``tmu_slice_eco`` and ``tmu_top_eco``; on ``tmu_top`` not ended at the stop; ``make handoff`` not run
     - +36.3 (slice), +75.5 (top), +36.4 (ECO slice), +75.5 (ECO top), +40.8 (flat, frozen)
     - 0
     - +5.6 (slice, FF), +11.8 (top, FF), +5.0 (ECO slice, FF), +11.8 (ECO top, FF), +23.3 and +23.5 (flat, frozen and changed subsystem, FF, across the slice edges)
     - 0 (global route)
     - 0 (router, slice ECO stages and late change), 0 (deck, 44 of 216 and 202 of 1,008 windows)
     - 672 spares in the slice, 504 in the spine; 34 cells added and 0 moved in the late change, 0 in the top
   * - ``resume_hold_first`` (``runs/resume_hold.rst``)
     - ``tmu_slice``
     - ``make signoff`` at 70ca8e0 in a clone, stopped in the slice's timing ECO stage (GRT-0703 in ``repair_timing``)
     - +32.7 (tree), +5.1 (global route), -65.3 (routed, flow extraction), -35.7 (timing ECO, before the stop)
     - -
     - +1.4 (routed, FF)
     - 0 (global route)
     - -
     - cells 6,122.3 um2 synthesized, die 121.014 x 181.710 um
   * - ``resume_hold_first``, outline trial
     - ``tmu_slice``
     - 70ca8e0 with the floorplan's utilization at 0.585 (not committed), stopped at global route (GRT-0116)
     - +21.3 (tree)
     - -
     - -
     - 4,015 on M6, 40 on M5
     - -
     - die 115.236 x 172.800 um
   * - ``resume_hold_function``
     - ``tmu_top``, ``tmu_slice``
     - ``signoff run --only lock,design,bench,mutants,coverage`` at 642effa, the hold with configuration packets held: ``tmu_top`` bench 15 of 15, lines 100% and branches 99.4%, mutants 28 of 30 and control 19 of 20 (survivors 17, 21, 106); ``tmu_slice`` bench 15 of 15, lines 100% and branches 99.2%, mutants 30 of 30 and control 19 of 20 (survivor 108)
     - -
     - -
     - -
     - -
     - -
     - 11,999 scan flops in the slice (8,969 in release 1.1), cells 6,202.1 um2 synthesized
   * - ``slice_port_clocks`` (``runs/slice_port_clocks.rst``)
     - ``tmu_slice``, ``tmu_top`` (release 1.1's RTL)
     - clone of the work tree with c697720's RTL, slice stages to the timing ECO's slew stage; a second clone took that ECO database's views through the top's tree (check passed at 19.8 and 25.3 ps, faulted cases failed it); the top's route stage 20.2 and 24.7 ps at global route, detailed route not ended at the stop
     - slice +84.0 (global route), +8.9 (routed, flow extraction), +36.9 (slew stage, extracted and estimated); top +30.6 (tree), +24.5 (global route)
     - 0
     - slice -3.4 (routed, FF), +10.0 (slew stage, FF); top +9.1 (tree, FF), +18.5 (global route, FF)
     - 0 (global route)
     - -
     - clock pin slew at TT on the ECO database: 53.6 ps worst, banks 37.1 ps; 64.0 ps and ``ARRIVAL FAIL`` with 20 fF on one bank clock pin
   * - ``resume_hold_second`` (``runs/resume_hold.rst``)
     - ``tmu_slice``
     - ``make slice-route`` at ca5a55a in a clone; detailed route stopped after 85 minutes to free the machine
     - +88.1 (tree), -24.6 (global route before repair), +49.5 (global route after repair)
     - 0 (after repair)
     - +7.1 (global route, FF)
     - 0 (global route)
     - -
     - cells 6,202.1 um2 synthesized, 11,999 scan flops, die 121.446 x 182.250 um; ``runs/slice_resume_hold_place.png``
   * - ``resume_hold_third`` (``runs/resume_hold.rst``)
     - ``tmu_slice``
     - ``make signoff`` at 2a0b260 (46fe2ac's timing ECO stage) in a clone, the slice's stages to the tree kept from ``resume_hold_second`` (inputs hash equal); still in the timing ECO stage's reroute at the stop (second round or later, after DRT-1231 twice); no later stage ran
     - +49.5 (global route after repair), -7.9 (routed, flow extraction), +20.6 (timing ECO's repair, extracted and estimated)
     - -7.9 (routed)
     - +1.5 (routed, FF), +10.0 (timing ECO's repair, FF)
     - 0 (global route)
     - 0 (route stage's router); 5 markers after the timing ECO's first reroute
     - die 121.446 x 182.250 um (22,133 um2, goal 20,000); 466 cells new or resized in the timing ECO
   * - ``resume_hold_owner_function`` (``runs/resume_hold.rst``)
     - ``tmu_top``, ``tmu_slice``
     - ``bash .ci/run`` on a clean clone of dcb2b76 (7f7d4ed's hold), empty HOME, status 0 in 47 min: ``tmu_top`` bench 12 of 12, lines 100% and branches 99.4%, mutants 27 of 30 and control 19 of 20 (survivors 7, 17, 21, 106); ``tmu_slice`` bench 12 of 12, lines 100% and branches 99.2%, mutants 28 of 30 and control 19 of 20 (survivors 19, 26, 107)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``resume_hold_fourth`` (``runs/resume_hold.rst``)
     - ``tmu_slice``
     - ``make signoff`` at 7f7d4ed in a clone whose build folder did not exist before; in the timing ECO stage's reroute at the stop; no later stage ran
     - +94.2 (tree), +47.6 (global route after repair), -16.6 (routed, flow extraction), +27.7 (timing ECO's repair, extracted and estimated)
     - -141.2 (routed)
     - +0.2 (tree, FF), -0.9 (global route, FF), -13.6 (routed, FF), +10.0 (timing ECO's repair, FF)
     - 0 (global route)
     - -
     - 12,006 scan flops, cells 6,225.8 um2, die 121.554 x 182.520 um (22,186 um2, goal 22,500); ``runs/slice_resume_hold_routed.png``
   * - ``resume_hold_fifth`` (``runs/resume_hold.rst``)
     - ``tmu_slice``
     - ``make signoff`` at a78c2c4, again at 3152614 from its threshold-voltage stage, in a clone whose build folder did not exist before; slice to GDS and views; whole run: ``lvs`` failed (1 short, VSS to net6581, left by the slew stage's three routes) and ``electrical`` (6 pins over the slew limit at SS), ``slack`` and eleven other checks passed, the rest not ended when recorded
     - -16.6 (routed, flow extraction), -0.9 (after the timing ECO's route), -63.3 (after the slew stage), +34.0 (after the threshold-voltage swaps; sign-off's extraction, ``func``)
     - -141.2 (routed), -1.7 (timing ECO)
     - -13.6 (routed, FF), -28.2 (timing ECO, FF), +9.3 (after the slew stage and in sign-off, FF)
     - 0 (global route)
     - 3 router markers (slew stage), 1 short (``lvs``)
     - die 121.554 x 182.520 um (22,186 um2); detailed route 1 h 10 min at 12 threads
   * - ``resume_hold_fifth``, top
     - ``tmu_top``
     - tree stage on the slice views of ``resume_hold_fifth``; stopped with FLW 44
     - +28.0 (tree, placement parasitics)
     - 0 (tree)
     - +3.4 (tree, FF)
     - -
     - -
     - registers across a slice port 33.8 ps apart at SS (u_slice0, ``ref_data[73]``), over 30 ps; spine registers within 24.7 ps of the slice's mean
   * - ``resume_hold_sixth`` (``runs/resume_hold.rst``)
     - ``tmu_slice``
     - ``make signoff`` at b08d799 with 519e2ef and 64e4b2a pulled in, in a clone whose build folder did not exist before; stopped in the slew stage: the second pass crashed the router in its session (connectivity break, segmentation fault), and the second session, run by hand on the first pass's database, stopped with FLW 168 on one router marker at bank 7's west edge
     - +94.2 (tree), +47.6 (global route after repair), -16.6 (routed, flow extraction), -0.9 (after the timing ECO's route), -5.9 (slew stage, first pass)
     - -141.2 (routed), -1.7 (timing ECO)
     - -13.6 (routed, FF), -28.2 (timing ECO, FF), +7.6 (slew stage, first pass, FF)
     - 0 (global route)
     - 0 markers after the slew stage's first pass; 1 marker after each of the second session's three routes (FLW 168)
     - 53 slew violations after the first pass (its extraction), 9 after the second session's repair on estimates; detailed route 34 min at 12 threads
   * - ``top_tree_trials`` (``runs/resume_hold.rst``)
     - ``tmu_top``
     - tree stage in scratch folders on views of ``resume_hold_sixth``'s timing ECO database, four scripts
     - +8.2 (committed script, placement parasitics), +9.4 (control)
     - 0
     - +9.8 (committed script, FF), +8.9 (control, FF)
     - -
     - -
     - registers across a slice port 25.8 ps apart at SS with the committed script (26.1 ps after the balancing), 25.9 ps with b08d799's; 49.4 and 57.4 ps with two scripts not kept
   * - ``resume_hold_seventh`` (``runs/resume_hold.rst``)
     - ``tmu_slice``
     - ``make signoff`` at a5dd3fe in a clone whose build folder did not exist before, restarted at e7c4561, 7e067c5 and c786f26 (stages with unchanged inputs kept); whole run of ``tmu_slice`` at c786f26, again at fdd0433 with its three rows out of ``signoff/pending``
     - +94.2 (tree), +47.6 (global route after repair), -16.6 (routed), -0.9 (timing ECO), -1.7 (slew stage), +31.9 (threshold voltage; sign-off's extraction, whole run)
     - 0 (threshold voltage)
     - -28.2 (timing ECO, FF), +9.9 (slew stage, FF; sign-off's extraction, whole run)
     - 0 (global route)
     - 0 after the slew stage's second route (1 after its first)
     - 52 nets with a wire ending on a pin at a global-routing cell edge rerouted, no DRT-1231; 0 slew violations; die 121.554 x 182.520 um (22,186 um2)
   * - ``resume_hold_seventh``, top
     - ``tmu_top``
     - tree and route stages on the seventh run's slice views; route stopped with FLW 59
     - +11.7 (tree, placement parasitics), +6.1 (global route after repair), +48.1 (routed)
     - 0
     - +9.8 (tree, FF), +9.6 (routed, FF)
     - 0 (global route)
     - -
     - registers across a slice port 25.2 ps apart at SS after the tree (FLW 44 passed), 26.1 ps after global route, 32.9 ps routed (u_slice0, ``res_credit``); floorplan 286.948 x 377.592 um (108,349 um2)
   * - ``resume_hold_eighth`` (``runs/resume_hold.rst``)
     - ``tmu_slice``
     - ``make signoff`` at 2f5bcbc in a clone whose build folder did not exist before, restarted at 5a6342e after the slice's tree stage; whole run of ``tmu_slice``
     - as ``resume_hold_seventh``: +31.9 (threshold voltage; sign-off's extraction, whole run)
     - 0
     - +9.9 (FF, whole run)
     - 0 (global route)
     - 0
     - SIGNOFF PASS tmu_slice (27 passed); clock slew step: worst 55.3 ps, bank clock pins at most 37.0 ps; die 22,186 um2
   * - ``resume_hold_eighth``, late change
     - ``tmu_slice`` (``tmu_slice_eco``)
     - late change with clocks on M5 and M6 only (5a6342e); whole run, again with ``signoff/pending`` rows for its setup and ``tmu_top_eco``'s ``levels``
     - -103.1 (whole run, SS; +270.8 at TT)
     - -145.2
     - +8.0 (FF, whole run)
     - -
     - 0 (second round)
     - SIGNOFF OPEN tmu_slice_eco (27 passed, slack open); clocks 55.273 ps at TT (64.148 ps in the seventh run); clock slew step, scan shift and four-state pass; 20 cells added, none moved
   * - ``resume_hold_eighth``, top
     - ``tmu_top``
     - tree, route, clock balance (e3a03a5's script), timing ECO (nothing to repair), whole runs of ``tmu_top`` and ``tmu_top_eco``, flat timing
     - +11.7 (tree), +6.1 (global route after repair), +48.1 (routed, balanced and sign-off's extraction, whole run)
     - 0
     - +9.7 (routed, FF), +4.7 (sign-off, FF)
     - 0 (global route)
     - 0
     - SIGNOFF PASS tmu_top (28 passed), SIGNOFF OPEN tmu_top_eco (levels); slice ports 25.2 ps after the tree, 32.9 ps routed, 26.8 ps after the clock balance (FLW 59 passed); die 286.948 x 377.592 um (108,350 um2); flat timing passes on the frozen design, fails ``func`` at SS by 99.0 ps on the changed subsystem
