Runs
====

Each row is one run of the flow or of sign-off. Setup slack (WNS, TNS) is at
the slow corner and hold at the fast corner, on the parasitics of the stage
reached. Area is the cell area without fill. A dash means the run did not get
that far.

.. list-table::
   :header-rows: 1

   * - Run
     - Id
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - Tile tree, dummy loads
     - tile-be-1
     - uncommitted
     - clock tree, stopped at CTS-0118
     - —
     - —
     - —
     - —
     - —
     - —
   * - Tile tree
     - tile-be-2
     - uncommitted
     - clock tree
     - +0.248 ns
     - 0
     - +0.051 ns
     - —
     - —
     - 292,527 um2
   * - Tile global route probe
     - tile-be-3
     - uncommitted
     - global route
     - +0.021 ns
     - 0
     - +0.048 ns
     - 0
     - —
     - 292,527 um2
   * - Tile route, unmirrored
     - tile-be-4
     - uncommitted
     - global route, stopped at DRT-0509
     - −0.060 ns
     - −0.065 ns
     - +0.049 ns
     - 0
     - —
     - 292,527 um2
   * - Tile routed
     - tile-be-5
     - uncommitted
     - final, GDS and views
     - +0.196 ns
     - 0
     - +0.057 ns
     - 0
     - 0 (router)
     - 292,554 um2
   * - Tile sign-off
     - tile-be-6
     - uncommitted
     - full sign-off of tile-be-5, ended after crossings with no verdict
     - —
     - —
     - —
     - —
     - —
     - 292,554 um2
   * - Tile sign-off, remaining checks
     - tile-so-2
     - 930493f
     - timing, layout and decks of tile-be-5
     - pass
     - pass
     - pass
     - —
     - 0 (KLayout, no density)
     - 292,554 um2
   * - Top placement, routed tile views
     - top-pl-7
     - 930493f
     - placement, global route stopped at iteration 24
     - +0.123 ns
     - 0
     - −0.016 ns
     - not reached
     - —
     - 303,638 um2 cells, 52.8% with outlines
   * - Tile at frozen outline
     - tile-be-7
     - edff548
     - final, GDS and views, 3 antenna violations
     - +0.225 ns
     - 0
     - +0.058 ns
     - 0
     - 0 (router)
     - 293,430 um2
   * - Tile at frozen outline, antenna rounds
     - tile-be-8
     - f9fd656
     - final, GDS and views
     - +0.225 ns
     - 0
     - +0.060 ns
     - 0
     - 0 (router), 0 antenna
     - 293,447 um2
   * - Top clock tree, frozen outline
     - top-be-1
     - a7fb2d7
     - clock tree; global route stopped after 75 minutes
     - +0.203 ns
     - 0
     - +0.069 ns
     - not converged
     - —
     - 343,283 um2 cells, 52.3% with outlines
   * - Top routed
     - top-be-2
     - c061b77
     - final and GDS
     - −0.236 ns
     - −0.815 ns
     - +0.046 ns
     - 0
     - 0 (router), 0 antenna
     - 376,154 um2 cells, 52.6% with outlines
   * - Tile sign-off, gate-level reset fault
     - tile-so-3
     - 068d07b
     - full sign-off of tile-be-8, FAIL on gatesim and record
     - +0.228 ns
     - 0
     - +0.058 ns
     - —
     - 0 (KLayout)
     - 293,450 um2
   * - Tile sign-off, bench BUSY fault
     - tile-so-4
     - 7563371
     - stopped after gatesim, bench seed 9 failed
     - pass
     - pass
     - pass
     - —
     - 0 (KLayout)
     - 293,450 um2
   * - Tile sign-off
     - tile-so-5
     - a0e0249
     - no verdict by the end of the session
     - pass
     - pass
     - pass
     - —
     - —
     - 293,450 um2
   * - Top sign-off
     - top-so-1
     - a0e0249
     - no verdict; crossings, equiv, lvs, rtl failed
     - —
     - —
     - —
     - —
     - —
     - 376,154 um2 cells
   * - Tile rebuilt from synthesis, 4 threads
     - tile-be-9
     - 72d3cfa
     - final, GDS and views
     - +0.225 ns
     - 0
     - +0.060 ns
     - 0
     - 0 (router), 0 antenna
     - 293,447 um2
   * - Top rebuilt, setup margin and ECO
     - top-be-3
     - 7320970
     - final, GDS and hand-off views
     - −0.174 ns after the ECO
     - −0.189 ns
     - +0.014 ns
     - 0
     - 0 (router), 0 antenna
     - —
   * - Top, calibrated estimates
     - top-be-4
     - 816006a
     - final, GDS and hand-off views
     - +0.656 ns
     - 0
     - +0.040 ns
     - 0
     - 0 (router), 0 antenna
     - 388,089 um2 cells, 52.7% with outlines
   * - Top, electrical ECO
     - top-be-5
     - 816006a with the ECO trigger and repair_design of a06fcc6
     - final and GDS; 23 trunk nets open after the ECO
     - +0.975 ns
     - 0
     - +0.031 ns
     - 0
     - 0 (router), 1 antenna
     - —
   * - Top, electrical repair in each round
     - top-be-6
     - a06fcc6
     - global route, stopped: three pins over the slew limit
     - +0.438 ns (global route)
     - 0
     - +0.041 ns
     - —
     - —
     - —
   * - Top, repair rounds until no electrical violation
     - top-be-7
     - c99235a
     - detailed route, stopped: the same three pins after four rounds
     - +0.438 ns (global route)
     - 0
     - +0.041 ns
     - —
     - —
     - —
   * - Top, scan_en case lifted for the electrical repair
     - top-be-8
     - c9eb9ee, final stage 4539aef
     - final, GDS and hand-off views
     - +0.540 ns
     - 0
     - +0.029 ns
     - 0
     - 0 (router), 0 antenna
     - 393,191 um2 cells, 52.8% with outlines
   * - Top, scan behind the tiles, ECO in extracted rounds
     - top-be-9
     - fa875c3, final stage 63a93d3
     - final, GDS and hand-off views; ECO 2 rounds
     - +0.524 ns
     - 0
     - +0.081 ns
     - 0
     - 0 (router), 0 antenna
     - 393,211 um2 cells (21,177), 52.8% with outlines
   * - Release 1.0, both levels from RTL, signoff --release
     - release-1.0
     - fd92666
     - SIGNOFF PASS at both levels (29 and 32 checks), own scripts 7 of 7
     - +0.524 ns (top), +0.228 ns (tile)
     - 0
     - +0.081 ns (top), +0.058 ns (tile)
     - 0
     - 0 markers (main rules)
     - 393,211 um2 top cells, 293,447 um2 tile cells
   * - Tile sign-off
     - tile-so-6
     - 72d3cfa
     - SIGNOFF PASS, 27 checks passed
     - +0.228 ns
     - 0
     - +0.058 ns
     - —
     - 0 (KLayout)
     - 293,447 um2
   * - Line disable ECO, first layout
     - eco-1
     - 0011f1d
     - ECO final, GDS and hand-off views
     - +0.502 ns
     - 0
     - +0.078 ns
     - 0 (incremental)
     - 0 (router); main rules 0 markers
     - 398,852 um2 top cells
   * - Line disable ECO, flops beside their leaves
     - eco-2
     - 43843aa
     - ECO final, GDS and hand-off views
     - +0.514 ns
     - 0
     - +0.081 ns
     - 0 (incremental)
     - 0 (router)
     - —
   * - Release 1.1, tile, 1.0 top and ECO from RTL, signoff --release
     - release-1.1
     - c1607e8
     - SIGNOFF PASS at ``thp_tile`` and ``thp_top-eco1`` (30 and 34 checks), own scripts 9 of 9
     - +0.514 ns (top), +0.228 ns (tile)
     - 0
     - +0.081 ns (top), +0.058 ns (tile)
     - 0 (incremental)
     - 0 markers (main rules)
     - 398,825 um2 top cells, 293,447 um2 tile cells
   * - Release 1.2, tile with group clock gates at the new outline, balanced gate tree
     - tile-be-15
     - 901401e
     - final, GDS and views
     - +0.237 ns
     - 0
     - +0.030 ns
     - 0
     - 0 (router), 0 antenna
     - 279,341 um2 tile cells
   * - Release 1.2, top at the new outline, padded to tile-be-15
     - top-be-14
     - 901401e, flow changes committed in 4a6f69b
     - final, GDS and hand-off views
     - +0.449 ns
     - 0
     - +0.070 ns
     - 0
     - 0 (router), 0 antenna
     - 391,907 um2 top cells
   * - Release 1.2, both levels from RTL, the APB slave refusing access in reset, signoff --release
     - release-1.2
     - ab9da13 (steps and commits in ``release_1.2``)
     - SIGNOFF PASS at ``thp_tile`` and ``thp_top`` (30 and 33 checks), own scripts 9 of 9
     - +0.940 ns (top), +0.252 ns (tile)
     - 0
     - +0.081 ns (top), +0.028 ns (tile)
     - 0
     - 0 markers (main rules)
     - 391,673 um2 top cells, 279,341 um2 tile cells
   * - Tile diodes added at the route stage beside each input gate
     - tile-be-16
     - uncommitted
     - global route, stopped at GRT-0116
     - —
     - —
     - —
     - 482
     - —
     - —
   * - Tile diodes at the place stage, room kept by padding
     - tile-be-17
     - uncommitted
     - global route, stopped at GRT-0116
     - —
     - —
     - —
     - 146
     - —
     - —
   * - As tile-be-17, region adjustment over the dispatch band
     - tile-be-18
     - uncommitted
     - global route, stopped (the adjustment lowered capacity)
     - —
     - —
     - —
     - —
     - —
     - —
   * - As tile-be-17, layer adjustments 0.60, 0.10, 0.10
     - tile-be-19
     - uncommitted
     - global route, stopped after 93 extra iterations
     - —
     - —
     - —
     - —
     - —
     - —
   * - Tile port buffers and diodes before global placement
     - tile-be-20
     - uncommitted
     - global route and repair, stopped (scan ports unbuffered)
     - +0.016 ns
     - 0
     - +0.039 ns
     - 0
     - —
     - —
   * - As tile-be-20, scan port buffers after stitching
     - tile-be-21
     - 4e4eb28
     - final, GDS and views; sign-off tile-so-8 stopped at once on a name
       declared twice in the netlist
     - +0.226 ns
     - 0
     - +0.028 ns
     - 0
     - 0 (router), 0 antenna
     - —
   * - Release 1.2 rebuilt from its release commit, for the strict antenna
       check
     - rebuild-1.2
     - ab9da13
     - final and GDS of both levels
     - +0.435 ns (top, after the first repair round at global route)
     - 0
     - +0.033 ns (top, same)
     - 0
     - strict antenna check 3 nets failing (top), own check
     - —
   * - Top global route with the SRAM diodes, on rebuild-1.2's clock-tree
       database
     - top-gr-1
     - 4e4eb28 (route stage up to its first global route)
     - global route
     - —
     - —
     - —
     - 0 after 12 extra iterations
     - —
     - —
   * - Release 1.3 tile, diodes at the input gates (release build)
     - tile-be-22
     - c509090
     - final, GDS and views
     - +0.226 ns
     - 0
     - +0.028 ns
     - 0
     - 0 (router), 0 antenna
     - 281,854 um2 tile cells
   * - Release 1.3 top, diodes at the SRAM inputs (release build)
     - top-be-15
     - c509090
     - final, GDS and hand-off views
     - +0.860 ns
     - 0
     - +0.070 ns
     - 0
     - 0 (router), 0 antenna
     - 404,631 um2 top cells
   * - Release 1.3, both levels from RTL, signoff --release
     - release-1.3
     - c509090 to 65e75cb (steps and commits in ``release_1.3``)
     - SIGNOFF PASS at ``thp_tile`` (30 checks) and at ``thp_top`` (33
       checks, top-release-1.3b, repeated after a first run whose lvs ended
       ERROR from the run order); own scripts 11 of 11
     - +0.866 ns (top), +0.235 ns (tile)
     - 0
     - +0.061 ns (top), +0.027 ns (tile)
     - 0
     - 0 markers (main rules)
     - 404,631 um2 top cells, 281,854 um2 tile cells

Records:

- :doc:`thp_tile_cts` for tile-be-1 and tile-be-2
- :doc:`thp_tile_route` for tile-be-3 to tile-be-5
- :doc:`thp_tile_signoff` for tile-be-6 and tile-so-2
- :doc:`thp_tile_freeze` for tile-be-7 and tile-be-8, at the frozen outline
- :doc:`thp_top_place` for the top's placement runs
- :doc:`thp_top_cts` for the top's clock trunk and tree, top-cts-1 to top-cts-8 and top-be-1
- :doc:`thp_top_route` for top-be-1 to top-be-9 and tile-be-9
- :doc:`signoff_runs` for tile-so-3 to tile-so-6 and top-so-1 to top-so-3
- :doc:`trial_synthesis` for the first synthesis of both levels
- :doc:`release_1.0` for release-1.0
- :doc:`release_1.1` for release-1.1
- :doc:`thp_top_eco` for the line disable ECO, eco-1 and eco-2
- :doc:`power_recovery` for the power breakdowns power-1.1 and power-1.2 and
  the goal check power-goal-1.1
- :doc:`thp_tile_gating` for tile-be-10 to tile-be-15, release 1.2's tile
- :doc:`thp_top_gating` for top-be-10 to top-be-14 and flat-1.2-1 to
  flat-1.2-3, release 1.2's top
- :doc:`release_1.2` for release-1.2, its record runs and flat-1.2-4
- :doc:`apb_reset_write` for the bench before and after the APB reset-window change
- :doc:`antenna_diodes` for tile-be-16 to tile-be-22, rebuild-1.2 and top-gr-1
- :doc:`release_1.3` for release-1.3 and its record runs
