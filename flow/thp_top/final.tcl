# ECO ON THE ROUTED DATABASE
# Long nets can come out slower once extracted than on the global route's
# estimate. Where the route stage's extracted timing or electrical limits
# miss, the misses are repaired on those parasitics: fill is taken out,
# repair_design and repair_timing size and buffer, only new and resized cells
# are legalized (every other cell is locked), the wires of each net whose pins
# changed or moved are destroyed, and those nets are routed again, globally
# and in detail. The database is then written as 4_3_eco.odb.
set top [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $build/parasitics/4_route.$corner.spef
}

# Slew, capacitance and fanout limits count too: repair_timing's load
# splitting at global route left buffers with up to 20 loads, and extraction
# put four pins up to 0.031 ns over the slow corner's slew limit (run top-be-4).
# The timer counts antenna diodes as loads, and sign-off does not, so each
# fanout violator in the report is counted again without its diodes (two nets
# of run top-be-8 were over the limit only with their diodes). The report
# leaves the slack column empty for a fanout of one over the limit (run
# top-be-13), so the slack is optional.
proc fanout_violations {} {
  utl::teeStringBegin
  report_check_types -max_fanout -violators
  set report [utl::teeStringEnd]
  set count 0
  set read 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s+(?:-?[0-9]+\s+)?\(VIOLATED\)} $line -> pin limit fanout]} {
      continue
    }
    incr read
    set loads 0
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]
    puts "final: $pin drives $loads loads besides diodes, limit $limit"
    if {$loads > $limit} {
      incr count
    }
  }
  if {$read != [regexp -all {\(VIOLATED\)} $report]} {
    error "final: $read of [regexp -all {\(VIOLATED\)} $report] fanout violation lines read"
  }
  return $count
}
# MACRO INPUTS OVER THEIR SLEW LIMIT
# repair_design left two SRAM data inputs at 0.877 and 0.726 ns against the
# SRAM's 0.595 ns, each at the end of a 400 um wire from a buffer (top-be-9),
# so each such pin gets a buffer of its own beside it.
proc buffer_macro_slew_pins {} {
  global top
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 3
  set report [utl::teeStringEnd]
  set units [$top getDbUnitsPerMicron]
  set count 0
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      error "final: unread slew report line: $line"
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || [$iterm getIoType] ne "INPUT"} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set macro [$inst getBBox]
    set step [expr {5 * $units}]
    if {abs($y - [$macro yMin]) < abs($y - [$macro yMax])} {
      set y [expr {[$macro yMin] - $step}]
    } else {
      set y [expr {[$macro yMax] + $step}]
    }
    set index 0
    while {[$top findInst macro_input_buffer_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] \
      -buffer_name macro_input_buffer_$index -net_name macro_input_net_$index \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    puts "final: buffer beside $name"
    incr count
  }
  return $count
}

# Reads the extracted timing and sets eco_setup, eco_hold and eco_electrical.
proc measure {label} {
  global eco_setup eco_hold eco_electrical
  set eco_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set eco_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set eco_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                            + [fanout_violations]}]
  puts [format "final: %s, setup %.3f ns, hold %.3f ns, %d slew, capacitance and fanout violations" \
    $label $eco_setup $eco_hold $eco_electrical]
}
measure "routed and extracted"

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

# One round of changes on the routed database. The script runs between the
# start and end of an incremental global route; afterwards only new and
# changed cells are legalized, and every net whose pins changed or moved is
# routed again. STEP names its reports and its routed database.
proc eco_round {step script} {
  global top build legalize_reach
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
  uplevel #0 $script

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
  puts "final: $step changed or added $changed_cells cells, $touched nets to route again ($destroyed still had wires)"
  global_route -end_incremental -congestion_report_file $build/reports/congestion_$step.rpt

  # The detailed router of a new session reads the clock nets' tapered pin
  # vias with their non-default rule's double spacing. On top-be-8's routed
  # database it saw 263 false spacing faults against the rails with no edit
  # made, ripped up the clock nets around them and left 21 trunk nets open.
  # With the rule taken off, the wide wires' jogs still read as spacing
  # faults and 2 trunk nets were left open (top-be-9). Those nets therefore
  # lose their wires and are routed again under their rule from their guides.
  set ruled 0
  foreach net [$top getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ruled
    }
  }
  puts "final: $ruled nets under a non-default rule to route again"
  route_in_detail $build $step
}

# Hold is repaired to the clock tree stage's margin. The route stage repairs
# it to 0.03 ns on the global route's estimate, which left +0.029 ns extracted
# and +0.020 ns at sign-off (run top-be-8).
set eco_hold_margin $hold_margin

# ROUNDS
# Repair sees no wire on the nets that it adds, since the extraction covers
# only the nets that existed. Two of its buffers came out driving 386 fF
# against 300 in one round (top-be-9), so each round is written, extracted in
# a session of its own (extraction in this one would drop the router's
# patches) and judged again, up to three rounds.
set eco_changed 0
set round 0
while {($eco_setup < 0.0 || $eco_hold < $eco_hold_margin || $eco_electrical > 0) && $round < 3} {
  incr round
  if {!$eco_changed} {
    source flow/thp_top/estimates.tcl
    remove_fillers
    set eco_changed 1
  }
  eco_round 4_3_eco_$round {
    buffer_macro_slew_pins
    repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
    repair_timing -setup -setup_margin $eco_setup_margin -verbose
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
    set_case_analysis 0 [get_ports scan_en]
  }
  set round_db $build/4_3_eco_$round.odb
  write_db $round_db
  exec env FLOW_EXTRACT_DB=$round_db FLOW_EXTRACT_PREFIX=$build/parasitics/4_3_eco_$round \
    openroad -exit -no_init -threads [ord::thread_count] flow/lib/extract_copy.tcl \
    >$build/logs/extract_4_3_eco_$round.log 2>@1
  foreach corner $corners {
    read_spef -corner $corner $build/parasitics/4_3_eco_$round.$corner.spef
  }
  measure "ECO round $round extracted"
}

if {$eco_changed} {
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
