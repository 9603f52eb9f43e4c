====
Runs
====

Each run that decided something has a record in this folder. Timing is at the slow corner (setup) and the fast corner (hold), in ps, from the stage named. Area is standard cells and macros, with the utilization of the core.

.. list-table::
   :header-rows: 1

   * - record
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - Context loop synthesized alone at SS
     - synthesis (``rcc_ctx_pipe`` with the checkers)
     - +382 (loop 618 ps arrival)
     - not timed
     - not timed
     - not routed
     - not run
     - not recorded
   * - Tile synthesis settings on a trial unit
     - synthesis (``rcc_cfg_decode``)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 301 um2
   * - Tile stage scripts on a stand-in tile
     - placement (stand-in)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not run
     - not recorded
   * - First placement of the tile, run 1
     - placement
     - +13.5
     - 0
     - -2.7
     - not routed
     - not run
     - 8,817 um2, 58%
   * - First placement of the tile, run 2
     - placement
     - -9.3
     - -29.3
     - -2.7
     - not routed
     - not run
     - 8,861 um2, 58%
   * - First placement of the tile, run 3
     - placement
     - +6.6
     - 0
     - -2.7
     - not routed
     - not run
     - 7,196 um2, 62%
   * - Top synthesis to placement, run 1
     - placement (top, on the run 1 tile)
     - +7.0
     - 0
     - +8.8
     - not routed
     - not run
     - 65%
   * - First placement of the tile, run 4
     - placement
     - -1.8
     - -3.6
     - -2.7
     - not routed
     - not run
     - 7,385 um2, 61%
   * - Top synthesis to placement, run 2
     - placement (top, on the run 4 tile)
     - +4.1
     - 0
     - +8.2
     - not routed
     - not run
     - 59,481 um2, 62%
   * - Clock tree, routing and layout of the tile, first attempt
     - detailed route (stopped)
     - -0.4 (global route)
     - -0.4
     - -0.3
     - 0
     - 12,254 (iteration 1, stopped)
     - 8,665 um2, 72%
   * - Clock tree, routing and layout of the tile, second attempt
     - GDS, signoff (runs/signoff_tile.rst)
     - -63.3 (extracted)
     - -294.8
     - -1.5
     - 0
     - 0 (router and DRC deck)
     - 8,470 um2, 70.8%
   * - Clock tree and routing of the top (trial views), ECO, finish on the final tile
     - GDS, signoff
     - +14.5 (extracted)
     - 0
     - +3.1
     - 0
     - 0 (router and DRC deck); 2 shorts into the tiles at LVS
     - 62.1%
   * - Tile ECO, second series, runs 4 to 6 (runs/tile_route.rst)
     - ECO route, stopped at DRT-1231 each time
     - -63.3 (extracted, before the ECO)
     - -294.8
     - -1.5
     - not rerouted
     - not reached
     - 8,470 um2, 70.8%
   * - Tile sign-off again, SRAMs at 2.5 mW (runs/signoff_tile.rst)
     - signoff on the same GDS
     - -63.3 (extracted)
     - -294.8
     - -1.5
     - 0
     - 0 (router and DRC deck)
     - 8,470 um2, 70.8%
   * - QP map read change, trial tile (runs/tile_map_read.rst)
     - global route; detailed route started
     - +65.1 (placement), +4.4 (global route)
     - 0
     - +9.7 (global route)
     - 0 (43.2% of resources)
     - not reached
     - 8,558 um2, 75%
   * - Top, second route on the final tile LEF, no ECO (runs/rcc_top_route.rst)
     - GDS, signoff
     - +18.9 (extracted)
     - 0
     - +3.0
     - 0 (22.9% of resources)
     - 0 (router and DRC deck); LVS clean
     - 4,730 um2 of cells, 63%
   * - QP map read change, detailed route of the trial tile (runs/tile_map_read.rst)
     - GDS, signoff
     - -25.5 (extracted)
     - -44.4
     - +8.3
     - 0 (43.2% of resources)
     - 0 (router and DRC deck)
     - 8,501 um2, 74.8%
   * - Tile ECO, third series, runs 7 to 9 (runs/tile_route.rst)
     - ECO by threshold swaps, GDS, signoff
     - +6.8 (extracted)
     - 0
     - +8.6
     - not rerouted
     - 0 (router and DRC deck)
     - 8,501 um2, 74.8%
   * - Clock tree of the tile with gates balanced, trial (runs/tile_clock_tree.rst)
     - global route
     - +9.2 (tree), +11.5 (global route)
     - 0
     - +13.1 (global route)
     - 0 (40.9% of resources)
     - not reached
     - 8,265 um2, 72%
   * - Top, third route: S2 stations beside their tile, port clocks, scan order (runs/rcc_top_third_route.rst)
     - GDS, signoff (ECO run and set aside)
     - +3.5 (extracted)
     - 0
     - -1.6 (2 S1 scan inputs)
     - 0 (23.6% of resources)
     - 0 (router and DRC deck); LVS clean
     - 4,684 um2 of cells, 62.0%
   * - Fourth build, tile: long clock leaves split (runs/fourth_build.rst)
     - GDS, ECO by threshold swaps, signoff (SIGNOFF PASS)
     - +8.3 (extracted)
     - 0
     - +9.4
     - 0 (43.3% of resources)
     - 0 (router and DRC deck); LVS clean
     - 8,564 um2, 74.8%
   * - Fourth build, top: far-sink feeds, tile pin hold margin (runs/fourth_build.rst)
     - GDS, ECO with repair and ECO route, signoff
     - -60.8 (extracted)
     - -289.3
     - +4.1
     - 0 (23.6% of resources)
     - 0 (router and DRC deck); LVS clean
     - 4,704 um2 of cells, 62.0%
   * - Fifth build, tile: budgets by port group (runs/fifth_build.rst)
     - GDS after an ECO route that left 2,612 violations, signoff (SIGNOFF FAIL, electrical)
     - +17.2 (extracted, sign-off; -121.6 before four threshold swaps)
     - 0 (-506.4 before the swaps)
     - +6.9
     - 0
     - 0 after the detailed route, 2,612 after the ECO route
     - 8,642 um2, 76% (global route)
   * - Fifth build, trial top on the fourth build's tile views (runs/fifth_build.rst)
     - GDS, ECO with repair and ECO route, signoff of slack and clocks
     - +15.5 (extracted, sign-off)
     - 0
     - +3.7
     - 0
     - 0 after the ECO route
     - 57,972 um2 with macros, 62%
   * - Sixth build, tile: fifth build's route, ECO routed again in one attempt (runs/sixth_build.rst)
     - GDS, signoff (SIGNOFF FAIL, electrical: 7 slew pins, 393.4 ps at SS)
     - +21.1 (extracted, sign-off)
     - 0
     - +6.5
     - 0
     - 0 after the ECO route
     - 6,900 um2 of cells, 76% (final)
   * - Sixth build, top on the sixth build's tile (runs/sixth_build.rst)
     - GDS, ECO routed again in one attempt, signoff (SIGNOFF FAIL: clock slew 61.7 ps at TT on 4 pins, levels; setup open)
     - -37.2 (extracted, sign-off, 1 endpoint)
     - -37.2
     - +0.5
     - 0
     - 0 after the ECO route; signoff DRC passes
     - 4,644 um2 of cells
   * - Sixth build, second top ECO, clock wires kept (runs/sixth_build.rst)
     - GDS, signoff of slack, clocks and electrical (setup and hold open, clock slew 60.4 ps at TT on 2 pins)
     - -30.6 (extracted, sign-off, 1 endpoint)
     - -30.6
     - -2.2
     - 0
     - 0 after the ECO route; DRC not run
     - not recorded
   * - Third ECO of the sixth build, tile: fifth build's route, slow loads buffered from the extracted wires (runs/sixth_build_third_eco.rst)
     - GDS, signoff (SIGNOFF PASS, 28 checks)
     - +24.2 (extracted, sign-off)
     - 0
     - +6.4
     - 0
     - 0 after the ECO route; signoff DRC passes
     - 6,903 um2 of cells (final)
   * - Third ECO of the sixth build, top: port reference on the extracted wires, one hold swap after the route (runs/sixth_build_third_eco.rst)
     - GDS, signoff (SIGNOFF PASS, 29 checks; flat timing fails one tile budget by 4.0 ps)
     - +18.5 (flat, extracted)
     - 0
     - +0.9 (flat)
     - 0
     - 0 after the ECO route
     - 4,638 um2 of cells
   * - Fourth ECO of the sixth build, top: tile clock pins padded to one target on the extracted wires (runs/sixth_build_fourth_eco.rst)
     - GDS, flat timing PASS; signoff stopped in DRC by the machine's shutdown, no verdict
     - +33.0 (flat, extracted)
     - 0
     - +0.5 (flat)
     - 0
     - 0 after the ECO route
     - not recorded
   * - Release run, second attempt, tile (runs/release_run.rst; top lost with the machine)
     - GDS, signoff (SIGNOFF PASS, 28 checks)
     - +24.2 (extracted, sign-off)
     - 0
     - +6.4
     - 0
     - 0 after the detailed route
     - not recorded
   * - Release run, third attempt, tile (runs/release_run.rst)
     - GDS, signoff (SIGNOFF PASS, 29 checks with the lock)
     - +24.2 (extracted, sign-off)
     - 0
     - +6.4
     - 0
     - 0 after the ECO route, 0 DRC markers
     - 6,903 um2 of cells and 1,685 um2 of macros, 75.5%
   * - Release run, third attempt, top on 7326ad7 (runs/release_run.rst)
     - GDS, signoff (SIGNOFF FAIL, ``electrical``: 5 pins at up to 329.3 ps against 320)
     - +31.9 (extracted, sign-off)
     - 0
     - +2.2
     - 0
     - 0 after the ECO route, 0 DRC markers
     - 4,644 um2 of cells, 61.9%
   * - Release run, third attempt, top on 8c60689 with the slew stage (runs/release_run.rst)
     - GDS, signoff (SIGNOFF PASS, 30 checks with the lock and levels), flat timing, scan flush, reset simulation and target checks PASS, hand-off views
     - +31.9 (extracted, sign-off and flat)
     - 0
     - +2.2 (sign-off and flat)
     - 0
     - 0 after the ECO route, 0 DRC markers
     - 4,644 um2 of cells, 61.9%
   * - Tile global route with a third repair round, on a copy of the release run's clock tree (runs/release_run.rst, Weakness)
     - global route, stopped before the detailed route
     - -51.0 (global routes)
     - -81.8
     - +14.5
     - 0
     - not routed
     - not recorded
   * - Tile on the split global route stage and the ECO's slew swaps, on a copy of the release run's clock tree (runs/release_run.rst, Weakness)
     - GDS, signoff (SIGNOFF PASS, 29 checks with the lock); ECO closed by 2 threshold swaps and 1 slew swap, every wire kept
     - +5.0 (extracted, sign-off)
     - 0
     - +2.0
     - 0
     - 0 after the detailed route, 0 DRC markers
     - 75.6%
   * - Second release run, first attempt, tile on 4c090f7 (runs/second_release_run.rst)
     - global route, stopped at ``GRT-0232`` in the second repair round's incremental route (68 tracks of overflow at the north end of the east edge)
     - -59.4 (global routes, after the first round)
     - -131.9
     - +3.3
     - 68 (incremental route)
     - not routed
     - 30,101 cells after synthesis, 56.0% at the floorplan
   * - Second release run, second attempt, tile on aacc131 and 36ee48e (runs/second_release_run.rst)
     - detailed route, stopped after the eighth iteration (not converging)
     - +15.9 (global routes, after the second round)
     - 0
     - -1.2 (global routes)
     - 0 on the stage's incremental routes, 6 gcells on a full global route of its database
     - 1,005 router violations
     - 75% after the global route's repair
   * - Second release run, trials of a limited-density blockage at the tile's north-east corner (runs/second_release_run.rst)
     - global route, stopped in the first repair round (two trials) or at ``GRT-0183`` (one)
     - +24.1, -185.8 and -102.4 (global routes, before repair)
     - 0, -350.2 and -293.1
     - -16.7, -14.3 and -58.6
     - not recorded (stopped)
     - not routed
     - 56.0% at the floorplan
   * - Second release run, hold chains at the receive ports, four trials from the same netlist (runs/second_release_run.rst)
     - global route, with a full global route of each database
     - +17.6, +13.0 and +12.1 (global routes after the second round; three cells not held, three held, four)
     - 0
     - +14.0, +14.4 and +15.0
     - 0 on every full global route, after 11, 8 and 3 extra iterations
     - not routed
     - 75% after the global route's repair
   * - Second release run, third attempt, tile on 78779e6 (runs/second_release_run.rst)
     - tile sign-off, stopped on cells and nets named alike (7 checks in error, parasitics missing on 1,642 nets)
     - +4.0 (flow's extraction, after the ECO)
     - 0
     - +9.7
     - 0
     - 0 router violations after the seventh iteration, sign-off's drc passed
     - 8,644 um2 of standard cells, 75%
   * - Second release run, fourth attempt, tile on 3974a58 (runs/second_release_run.rst)
     - ECO, started at 19:19 UTC; the same figures as the third attempt through the detailed route
     - +4.0 (ECO swap search)
     - 0
     - +9.7 (ECO, before its swaps)
     - 0
     - 0 router violations after the seventh iteration
     - 75% after the global route's repair
   * - Second release run, fourth attempt continued, tile sign-off on e18494f (runs/second_release_run.rst)
     - tile sign-off, SIGNOFF FAIL on ``record`` (wire 9% shorter than release 1.0's), then SIGNOFF PASS with ``--record`` (28 checks)
     - +4.0 (extracted, sign-off)
     - 0
     - +9.7
     - 0
     - 0 DRC markers
     - 6,902 um2 of standard cells, 75.2%
   * - Second release run, top placement trials on e18494f's netlist (runs/second_release_run.rst)
     - global route (wire-length placement stopped at ``GRT-0228``, fence diverged at ``GPL-0305``, timing-driven placement reached it)
     - -0.6, not placed and +23.7 (placement, ideal clocks)
     - -0.6 at placement (wire length)
     - +4.8 and +4.9 after the tree; +11.5 after the timing-driven global route's repair
     - 0 (timing-driven)
     - not routed
     - not recorded
   * - Second release run, fifth attempt, e18494f (runs/second_release_run.rst)
     - top detailed route, cut off with its machine; tile SIGNOFF PASS (29 checks)
     - tile +4.0 (sign-off), top +0.4 (global routes, after repair)
     - 0
     - tile +9.7, top +11.5
     - 0
     - tile 0 DRC markers; top not routed
     - tile 75.2%
   * - Second release run, sixth attempt, e18494f on a new machine (runs/second_release_run.rst)
     - both levels to GDS and sign-off: tile SIGNOFF PASS (29 checks); top SIGNOFF FAIL on clock slew at TT and ``record``; ``make flat-timing`` FAIL on tile port budgets; scan flush, reset and target checks PASS
     - tile +4.0, top +0.6, flat +0.6 (extracted)
     - 0
     - tile +9.7, top +2.1, flat +2.1
     - 0
     - 0 DRC markers at both levels, 0 router violations
     - tile 75.2%, top 3,974 um2 of standard cells, 61.2%
   * - Second release run, seventh pass, top ECO of d3a7463 on the sixth attempt's routed top (runs/second_release_run.rst)
     - top sign-off, SIGNOFF FAIL on DRC (12 markers of M4.W.3 on a double-width clock leaf); clocks passed
     - +7.7 (extracted)
     - 0
     - +2.7
     - 0
     - 12 DRC markers
     - top 61.2%
   * - Second release run, eighth pass, top ECO of 7b0b25c on the sixth attempt's routed top (runs/second_release_run.rst)
     - top sign-off, SIGNOFF PASS with ``--record`` (29 checks); flat timing breaks the tile port budgets
     - +8.8 (extracted)
     - 0
     - +2.7
     - 0
     - 0 DRC markers, 0 router violations
     - top 3,974 um2 of standard cells, 61.2%
   * - Second release run, seventh attempt, top on the tiles' budget views, 35d05fe to 78c4f19 (runs/second_release_run.rst)
     - top global route stopped at ``GRT-0116`` after a hold repair that did not end; with a 5 ps margin (3854f10) routed clean; the ECO's swap step stopped at a segmentation fault
     - top +8.3 (global routes), -6.6 against the budget views after the ECO route
     - -9.9
     - top +5.1 (global routes), -19.4 against the budget views after the ECO route
     - 0
     - 0 router violations
     - not written
   * - Second release run, seventh attempt, top ECO of 05ee593 (runs/second_release_run.rst)
     - top to GDS and sign-off: SIGNOFF FAIL on ``crossings`` (scan chain end on the reset synchronizer) and ``clocks`` (host port skew 86.1 ps at SS against 58.8); ``make flat-timing`` PASS with every tile port budget kept; scan flush and reset PASS
     - top +10.1, flat +10.1 (extracted)
     - 0
     - top +2.0, flat +2.0
     - 0
     - 0 DRC markers, 0 router violations
     - top 3,900 um2 of standard cells
   * - Second release run, eighth attempt, ``make signoff`` on 40fbc17 (runs/second_release_run.rst)
     - both levels to GDS and sign-off: tile SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks); flat timing, scan flush, reset, target checks and hand-off PASS
     - tile +4.0, top +2.3, flat +2.3 (extracted)
     - 0
     - tile +9.7, top +0.05, flat +0.0
     - 0
     - 0 DRC markers at both levels, 0 router violations
     - tile 75.2%, top 3,907 um2 of standard cells
