# ECO ON THE ROUTED DATABASE
# Long nets can come out slower once extracted than on the global route's
# estimate. Where the route stage's extracted timing misses, the misses are
# repaired on those parasitics: fill is taken out, repair_timing sizes and
# buffers, only new and resized cells are legalized (every other cell is
# locked), the wires of each net whose pins changed or moved are destroyed,
# and those nets are routed again, globally and in detail. The database is
# then written as 4_3_eco.odb.
set top [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $build/parasitics/4_route.$corner.spef
}
set eco_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set eco_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "final: routed and extracted, setup %.3f ns, hold %.3f ns" $eco_setup $eco_hold]

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

if {$eco_setup < 0.0 || $eco_hold < 0.0} {
  source flow/thp_top/estimates.tcl
  remove_fillers
  set cells_before {}
  foreach inst [$top getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
  set nets_before {}
  foreach net [$top getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }

  set_global_route_layers
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -verbose
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $route_hold_margin -verbose
  set_case_analysis 0 [get_ports scan_en]

  set locked {}
  foreach inst [$top getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $legalize_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set touched 0
  set destroyed 0
  set changed_cells 0
  foreach inst [$top getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
      incr changed_cells
    }
  }
  foreach net [$top getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {$changed || ![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
        set changed 1
        break
      }
    }
    if {$changed} {
      incr touched
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  puts "final: ECO changed or added $changed_cells cells, $touched nets to route again ($destroyed still had wires)"
  global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
  route_in_detail $build 4_3_eco
  filler_placement $fill_cells
  global_connect
  check_placement
  write_db $build/4_3_eco.odb
}

# CHECKS
# check_antennas finds nothing on a database without wires, so a missing
# detailed route is an error of its own.
if {![grt::have_detailed_route [ord::get_db_block]]} {
  error "$block has no detailed routing"
}
check_placement
# Antenna violations left by the route stage are reported here and judged at sign-off.
set violations [check_antennas -report_file $build/reports/5_final_antennas.rpt]
puts "final: $violations antenna violations"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# HAND-OFF FILES
file mkdir $build/final
write_def $build/final/$block.def
write_verilog $build/final/$block.v
