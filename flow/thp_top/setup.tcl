# MASTERS
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set tile_master thp_tile
set sram_pattern {bank\[([0-9])\]\.slice\[([0-9])\]\.u_sram\.u_macro}
set tile_pattern {tile\[([0-9])\]\.u_tile}

# FLOORPLAN
# Top utilization counts standard cells plus SRAM and tile outlines over the core.
set target_utilization 0.52
# The core was fixed at the release 1.2 RTL freeze from the placed cell area of
# run top-be-10 (new tile outline), with scan, port buffers and repair.
set placed_cell_area 298585.0
set die_margin 40.32         ;# core to die, holds the supply ring
set macro_margin 10.08       ;# macros to the core edge
set sram_channel 120.0       ;# pin edge to pin edge
set sram_back_gap 20.16      ;# back to back, no pins
set clock_channel 40.32
set tile_channel 30.0        ;# upper bound, macros snap inward
set sram_pin_halo 2.0
set sram_halo 10.0
set tile_halo 4.0
set dispatch_columns 16
set dispatch_pitch 20.16     ;# flop plus room for its mux
set min_spine 400.0

set scan_chains 9

# LAYERS AND TRACKS
set min_signal_layer Metal2
set max_signal_layer Metal4
set track_x 0.48
set track_y 0.42

# PINS
set pin_hor_layer Metal3
set pin_ver_layer Metal4
set clock_pin_layer Metal4

# POWER GRID
set ring_width 10.0
set ring_spacing 5.0         ;# TM2.bR needs 5 um beside a ring wider than 5 um
set rail_width 0.44
set tm1_width 4.0
set tm1_spacing 6.0           ;# VSS to VDD within a pair
set tm1_pairs_per_tile_step 12 ;# 60.6 um pitch
set tm2_width 8.0
set tm2_pitch 60.0
set sram_grid_halo 2.0
set sram_tm1_width 4.0
set sram_tm1_pitch 52.0
set sram_east_offset 5.06     ;# VDD strap centred 19.4 um inside the east pin edge
set sram_west_offset 19.4     ;# VDD strap centred 19.4 um inside the west pin edge
set sram_via4_pitch 5.0       ;# via4 cuts along a supply bar

# PLACEMENT
set place_density 0.62
set scan_column_width 30.24  ;# um, chains run up and down columns this wide
set legalize_reach {800 800}  ;# um, half a tile plus margin

# CLOCK TREE
# The top's leaves are padded to the mean insertion of the routed tile, 1.411 ns
# at the slow corner in run tile-be-15, so that top flops and tile flops see clk
# together.
set trunk_buffer sg13g2_buf_16
set trunk_step 560.0         ;# um, longest trunk segment
set leaf_buffer sg13g2_buf_8
set pad_buffer sg13g2_buf_2
set tile_insertion 1.411
set branch_gap 200.0         ;# um, splits a gated net between SRAM channels
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_size 8
set cluster_diameter 60
set buffer_distance 100
# Hold repaired to 0.04 ns read 0.007 ns at the fast corner once the database
# was timed again in a session of its own (run top-cts-5), so the top keeps a
# wider margin than the tile.
set hold_margin 0.07

# ROUTING
# Metal2 carries most pin access and slows detailed routing when crowded.
# Metal3 is the only horizontal signal layer above the rails.
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set route_setup_limit -0.1    ;# ns, worst setup slack at global route to go on
set route_hold_margin 0.03
set route_setup_margin 0.35   ;# ns, setup repaired to at global route, above the 0.28 ns lost to extraction
set eco_setup_margin 0.03     ;# ns, setup repaired to on the extracted routed database
set route_repair_margin 20    ;# percent of the slew and capacitance limits
set tie_reach 20.0            ;# um, from an SRAM pin edge to its tie cell
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ROUTING STEPS
# Shared by the route stage and the ECO in the final stage.
proc set_global_route_layers {} {
  global min_signal_layer max_signal_layer route_adjustments
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Detailed routing, then diodes on the nets that routing has lengthened and
# routing again, at most three rounds. The database is written after the first
# detailed route as STEP_droute.odb, so that a failed run can be read.
proc route_in_detail {build step} {
  set drc $build/reports/${step}_drc.rpt
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  write_db $build/${step}_droute.odb
  if {[detailed_route_num_drvs] > 0} {
    error "detailed routing left [detailed_route_num_drvs] violations, see $drc"
  }
  set round 0
  while {[set violations [check_antennas]] != 0} {
    if {![string is integer -strict $violations]} {
      error "check_antennas reports $violations"
    }
    if {$round == 3} {
      puts "$step: $violations antenna violations left after $round rounds of repair"
      break
    }
    repair_antennas -iterations 1 -ratio_margin 10
    global_connect
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
    if {[detailed_route_num_drvs] > 0} {
      error "detailed routing left [detailed_route_num_drvs] violations after antenna repair"
    }
    incr round
  }
  check_antennas -report_file $build/reports/${step}_antennas.rpt
}
