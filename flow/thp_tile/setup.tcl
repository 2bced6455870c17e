# FLOORPLAN
# The outline was fixed at the release 1.2 RTL freeze from the placed cell area
# of run tile-be-10, 262,640 um2 with scan, port buffers and repair, placed in
# release 1.0's outline. At 58% that needs 452,827 um2 of core, rounded to
# 1,403 sites of 0.48 um by 178 rows of 3.78 um (673.44 x 672.84 um, 58.0%).
set core_width 673.44
set core_height 672.84
set core_margin_x 10.08          ;# 21 sites, keeps the tracks on the cell grid
set core_margin_y 11.34          ;# 3 rows
set max_signal_layer Metal4
set pin_layers {Metal2 Metal4}
set pin_length 1.0
set pin_corner_keepout 20.0
set pin_center_band 30.0         ;# clock and scan pins
set scan_chains 4

# POWER GRID
# One Metal4 strap of each net every 50.4 um takes about 6% of the Metal4 tracks.
set rail_width 0.44
set strap4_width 1.0
set strap4_pitch 50.4
set strap5_width 2.8
set strap5_pitch 30.24           ;# 8 rows

# PLACEMENT
# Without the hold multiplexers the tile carries about the same wiring on 6%
# less core, and at a density of 0.65 global routing left 171 overflows in the
# band behind the dispatch pins (run tile-be-11). At 0.60 it left none.
set place_density 0.60
set scan_band_height 15.12       ;# 4 rows
