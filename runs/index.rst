Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile-w128
     - tile
     - c9ded46
     - placement
     - +80.6
     - 0
     - +21.3
     - not run
     - not run
     - 3,377
     - tile_width.rst
   * - tile-w160
     - tile
     - d73b2a7
     - placement, global route
     - +84.6
     - 0
     - +21.4
     - 0
     - not run
     - 3,511
     - tile_width.rst, tile_place.rst
   * - tile-route-1
     - tile
     - d83962d
     - routed, GDS
     - +43.1
     - 0
     - +21.0 (FF +2.6)
     - 0
     - 0 router markers
     - 3,942
     - tile_route.rst
   * - tile-route-2
     - tile
     - 9540f63
     - routed, GDS, signed off
     - +71.2
     - 0
     - +40.2 (FF +12.1)
     - 0
     - 0 router markers
     - 4,075
     - tile_route_2.rst
   * - tile-route-4
     - tile
     - d2f2f55
     - routed, GDS, signed off
     - +34.9
     - 0
     - +42.4 (FF +12.1)
     - 0
     - 0 router markers
     - 4,173
     - tile_route_4.rst
   * - top-place-1
     - top
     - 9bd344b
     - placement, global route, IR
     - +74.9
     - 0
     - +14.0
     - 0
     - not run
     - top's own cells, not read
     - top_place.rst
   * - top-cts-trial
     - top
     - 95d448d
     - clock tree (five trials)
     - -0.4
     - -0.4
     - -12.6 (FF -6.3)
     - not run
     - not run
     - not read
     - top_cts_trial.rst
   * - top-route-1
     - top
     - 95d448d
     - clock tree; global route stopped in pin access
     - 0.0
     - 0
     - +17.0 (FF +4.5)
     - not run
     - not run
     - not read
     - top_route_1.rst
   * - top-route-2
     - top
     - 3528237
     - routed, GDS, full sign-off run (not signed off)
     - -55.9
     - -1022.0
     - -16.3 (FF -17.9)
     - 0
     - 0 router markers; 14 M9.W.5 in the deck
     - 4,257.1 (top's own cells)
     - top_route_2.rst
   * - top-route-3
     - top
     - 7f6314a
     - routed, GDS, full sign-off run (not signed off)
     - -34.6
     - -714.2
     - +12.5 (FF -2.0; sign-off FF -2.4)
     - 0
     - 0 router markers; deck clean
     - 4,230.2 (top's own cells)
     - top_route_3.rst
   * - top-route-4
     - top
     - a5575c6
     - routed, GDS, full sign-off run (SIGNOFF FAIL, not signed off)
     - -21.9 (sign-off, mbist SS)
     - -160.2 (sign-off, mbist SS)
     - -8.8 (FF), cluster outputs -21.4 (FF)
     - 0
     - drc passes
     - 4,210
     - top_route_4.rst
   * - top-route-4b
     - top
     - 724ac00 (not landed)
     - global route failed
     - not run
     - not run
     - not run
     - 9,892
     - not run
     - not run
     - top_route_4.rst
   * - top-route-5
     - top
     - 8d750ec
     - global route, stopped in repair
     - +29.8 (tree step)
     - 0 (tree step)
     - -69.2 at global route (cluster outputs)
     - not read
     - not run
     - not read
     - top_route_5.rst
   * - top-eco-1
     - top
     - on top-route-4
     - detailed route stopped (DRT-1231)
     - not read
     - not read
     - not read
     - not read
     - 699 violations after 2 iterations
     - not read
     - top_eco_1.rst
   * - top-route-6
     - top and tile
     - 7a1c88c to dfcc4d5, from an empty build folder
     - tile rebuilt (SIGNOFF PASS again); top routed at global route with the tile column balance; detailed route stopped unfinished twice
     - +30.3 (global route, SS)
     - 0 (global route)
     - +13.6 (SS), -1.7 (FF) at global route
     - 0 (with M6 and M7 at 12%; the first global route at 25% did not converge and was stopped)
     - 33 router violations after 15 iterations (from 12,936), all in the spine channel's last 20 um before the first SRAM; stopped
     - not read
     - top_route_6.rst
   * - top-route-7
     - top
     - 32ba05b (flow), on top-route-6's tile
     - GDS, ``signoff run`` in full, layout checks, scan shift, flat timing; spine channel mouths kept free at global placement
     - +10.1 at global route; sign-off: setup met at SS in every mode
     - 0
     - sign-off: met at SS; -25.2 (TT) and -39.3 (FF) in lbist, -41.3 (FF) in shift and capture, at the end columns' cluster inputs
     - 0
     - 0 router markers after 7 iterations (45 min 50 s); sign-off drc passes
     - 4,204.9 (top's own cells, 27,016)
     - top_route_7.rst
   * - tile-route-3
     - tile
     - 3c59c78 (reverted)
     - tree step, global route stopped (GRT-0232)
     - -101.8 (after the tree)
     - -13,985.9
     - +39.2 (FF +3.5)
     - stopped
     - not run
     - +13.8% in the hold repair
     - tile_route_3.rst
   * - top-route-8
     - top
     - 48a1845
     - routed, GDS, sign-off (SIGNOFF FAIL)
     - -5.0 (sign-off, SS)
     - -5.8
     - -9.9 (SS), -18.1 (FF, shift), sign-off
     - 0
     - 0 router markers; drc passes
     - 4,175.6
     - top_route_8.rst
   * - top-eco-2
     - top
     - a2d0a4a
     - ECO on top-route-8 (columns, setup and hold), GDS, sign-off
     - +11.8 (ECO's extraction, SS)
     - 0
     - +11.8 (SS), +6.3 (FF), ECO's extraction, lbist
     - not run (incremental)
     - 0 router markers
     - 4,185.2
     - top_eco_2.rst
   * - top-eco-3
     - top
     - f156757 (trial line, not merged)
     - ECO with slew repair on top-route-8, GDS, sign-off of electrical and slack
     - +6.8 (SS)
     - 0
     - -7.4 (FF), 3 endpoints
     - not run (incremental)
     - 0 router markers
     - 4,188.4
     - top_eco_3.rst
   * - tile-rebuild-s12
     - tile
     - e4ac0e1
     - tile rebuilt from an empty folder to views, 8 threads
     - views identical to tile-route-2's (Liberty, LEF, netlists byte for byte; GDS apart from its dates)
     - 0
     - as tile-route-2
     - 0
     - as tile-route-2
     - as tile-route-2
     - top_eco_4.rst
   * - top-eco-4
     - top
     - 7543e2f
     - ECO in two rounds on top-route-8 (columns, slew, setup, hold; then setup, hold and tile-launched margin), GDS, sign-off
     - +11.3 (sign-off, SS)
     - 0
     - +3.1 (FF, shift and capture), +7.1 (FF, lbist), sign-off
     - not run (incremental)
     - 0 router markers
     - 4,190.2
     - top_eco_4.rst
   * - tile-input-hold
     - tile
     - 9dd565a (trial line, not merged)
     - tile with a 10 ps input hold margin, rebuilt to views
     - +67.2 (SS)
     - 0
     - +11.5 (FF)
     - 0
     - 0 router markers
     - 4,074.9
     - top_eco_4.rst
   * - top-eco-5
     - top
     - 1666a30
     - ECO on top-route-8 with the columns chosen over every mode and threshold flavours, GDS, sign-off slack and electrical, flat timing
     - +10.9 (sign-off, SS)
     - 0
     - +3.6 (FF, shift and capture, TAP crossing), sign-off; flat -0.6 (FF, shift and capture, column 0)
     - not run (incremental)
     - 0 router markers
     - 4,193.7
     - top_eco_5.rst
   * - top-eco-6
     - top
     - c52a3bf
     - ECO on top-route-8 with tail-cell column steps and the test modes' hold endpoints, GDS, full sign-off (SIGNOFF OPEN, 27 passed), flat timing
     - +14.4 (sign-off, SS)
     - 0
     - +5.2 (FF, shift and capture), +9.9 (FF, lbist), sign-off; flat +2.2 (SS), +5.2 (FF)
     - not run (incremental)
     - 0 router markers
     - 4,198.5
     - top_eco_6.rst
   * - top-route-9
     - top
     - aac7162
     - routed, ECO, GDS, full sign-off (SIGNOFF FAIL on the record's exception count; open on the two pending rows), own checks, flat timing
     - +16.4 (sign-off, SS)
     - 0
     - +1.7 (FF, shift and capture), +4.8 (FF, lbist), sign-off; flat -5.2 (FF, shift and capture, column 0)
     - 0 (route check)
     - 0 router markers (detailed route, both ECO rounds)
     - 4,278.4
     - top_route_9.rst
   * - top-eco-7
     - top
     - 138609b
     - ECO and final stages again on top-route-9's routed database with the corrected root-cell step, GDS, sign-off slack, parasitics and electrical (``--only``), flat timing
     - +16.9 (sign-off, SS)
     - 0
     - +5.8 (SS, shift and capture), +8.5 (FF, shift and capture), sign-off; flat +0.8 (SS), +6.0 (FF)
     - not run (incremental)
     - 0 router markers
     - 4,282.9
     - top_eco_7.rst
   * - top-route-10
     - top
     - f7f4efe (RTL), 730b265 (flow)
     - GDS; both ECO rounds routed every wire again from the guides; own checks and sign-off (SIGNOFF FAIL: crossings)
     - 0.0 (SS; a borrowing lockup latch), ECO extraction
     - 0
     - +8.9 (SS), +4.9 (FF), ECO extraction, lbist; flat -12.9 (SS), -5.6 (FF)
     - 0 (route check)
     - 0 router markers
     - 4,269.4
     - top_route_10.rst
   * - tile-margin
     - tile
     - 730b265 and a flow-only change (not committed)
     - three scratch builds to views with a hold margin of 20, 35 and 45 ps on the cluster inputs
     - +68.8, +25.2, +7.5 (SS, final)
     - 0
     - +11.7, +12.0, +12.6 (FF, final)
     - 0
     - 0 router markers
     - not recorded
     - tile_input_margin.rst
   * - top-route-11
     - top
     - cec7fc7 to 216e85d
     - routed; ECO round 1 routed and timed
     - -5.6 (global route)
     - -29.0
     - +11.1 (FF +10.0)
     - 0
     - 0 router markers
     - not read
     - top_route_11.rst
