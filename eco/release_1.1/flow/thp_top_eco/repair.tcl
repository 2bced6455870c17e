# EXTRACTED TIMING
read_start_cells $build/start_cells.txt
foreach corner $corners {
  read_spef -corner $corner $build/parasitics/eco_2_route.$corner.spef
}

# Sets eco_setup, eco_hold and eco_electrical from the extracted timing. A
# fanout violator of the timer's report counts only if it is one without its
# antenna diodes too, since the diode repair puts several on one long net
# and sign-off does not count them.
proc measure {label} {
  global eco_setup eco_hold eco_electrical
  set eco_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set eco_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::teeStringBegin
  report_check_types -max_fanout -violators
  set report [utl::teeStringEnd]
  set fanout 0
  set read 0
  foreach {line pin limit} [regexp -all -inline -line {^(\S+)\s+([0-9]+)\s+[0-9]+\s.*\(VIOLATED\)} $report] {
    incr read
    set term [[find_inst [file dirname $pin]] findITerm [file tail $pin]]
    if {[load_count [$term getNet] 0] > $limit} {
      incr fanout
    }
  }
  if {$read != [regexp -all {\(VIOLATED\)} $report]} {
    error "eco: $read of [regexp -all {\(VIOLATED\)} $report] fanout violation lines read"
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set eco_electrical [expr {$slew + $capacitance + $fanout}]
  puts [format "eco: %s, setup %.3f ns, hold %.3f ns, %d slew, %d capacitance and %d fanout violations" \
    $label $eco_setup $eco_hold $slew $capacitance $fanout]
}
measure "routed and extracted"

# One round of repair on the routed database. Only the cells that the round
# adds move, every net whose pins or cells changed is routed again, and the
# ruled clock nets with them.
proc eco_round {step script} {
  global build
  record_state
  set_global_route_layers
  global_route -start_incremental
  uplevel #0 $script
  restore_overlapping_sizes
  legalize_new_cells
  check_placement
  destroy_changed_wires $step
  global_route -end_incremental -verbose -congestion_report_file $build/reports/congestion_$step.rpt
  destroy_ruled_wires
  route_in_detail $build $step
}

# ROUNDS
# Repair sees no wire on the nets that it adds, so each round is written,
# extracted in a session of its own and judged again, up to three rounds, as
# in release 1.0's final stage. The scan enable is freed for the electrical
# and hold repair, since its tree and the shift paths count at sign-off.
set round 0
while {($eco_setup < 0.0 || $eco_hold < $hold_margin || $eco_electrical > 0) && $round < 3} {
  incr round
  if {$round == 1} {
    source flow/thp_top/estimates.tcl
  }
  eco_round eco_3_repair_$round {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $eco_setup_margin -verbose
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -verbose
    set_case_analysis 0 [get_ports scan_en]
  }
  set round_db $build/eco_3_repair_$round.odb
  write_db $round_db
  exec env FLOW_EXTRACT_DB=$round_db FLOW_EXTRACT_PREFIX=$build/parasitics/eco_3_repair_$round \
    openroad -exit -no_init -threads [ord::thread_count] flow/lib/extract_copy.tcl \
    >$build/logs/extract_eco_3_repair_$round.log 2>@1
  foreach corner $corners {
    read_spef -corner $corner $build/parasitics/eco_3_repair_$round.$corner.spef
  }
  measure "repair round $round extracted"
}
