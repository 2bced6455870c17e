# CELLS AGAINST THE RELEASE
read_start_cells $build/start_cells.txt
set added 0
set resized 0
foreach inst [$top getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: $added cells added to the release database, $resized of its cells resized"

# FILL
filler_placement $fill_cells
global_connect

# CHECKS
# check_antennas finds nothing on a database without wires, so a missing
# detailed route is an error of its own.
if {![grt::have_detailed_route $top]} {
  error "eco: the database has no detailed routing"
}
check_placement
set violations [check_antennas -report_file $build/reports/eco_4_final_antennas.rpt]
puts "eco: $violations antenna violations"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# FINAL FILES
# The database is written ahead of the extraction, which drops the router's
# patches.
file mkdir $build/final
write_db $build/final/thp_top.odb
write_def $build/final/thp_top.def
write_verilog $build/final/thp_top.v
extract_routed $build/parasitics/5_final

# REPORT
utl::redirectFileBegin $build/reports/eco_4_final.rpt
source scripts/utilization.tcl
foreach corner $corners {
  puts "\nWORST ENDPOINTS, [string toupper $corner] CORNER"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 3
}
puts "\nSETUP, SLOW CORNER"
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3
puts "\nHOLD, FAST CORNER"
report_checks -path_delay min -scenes fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
utl::redirectFileEnd
