source flow/thp_top/estimates.tcl
set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set row_h [expr {double([[[lindex [$top getRows] 0] getSite] getHeight]) / $dbu}]
set core_y1 [expr {double([[$top getCoreArea] yMin]) / $dbu}]

# SRAM INPUTS
# The global placer spreads the tie cells of the SRAMs' unused pins across the
# macros, and their nets then cross an SRAM, where Metal3 has no track, which
# overflows the global route. A tie cell that is not in the channel within
# tie_reach of its pin edge is put back on the row of its pin.
#
# An SRAM's own wire behind an input takes up to about 41% of the antenna
# ratio, and repair_antennas left some of those nets over the limit even with a
# wide margin. Every SRAM input therefore gets a diode in the channel on the
# row of its pin, the diodes of one row side by side outward from the pin edge.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_w [expr {double([$diode_master getWidth]) / $dbu}]
set ties_moved 0
set sram_diodes 0
foreach sram [$top getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$sram getBBox]
  set pin [[$sram findITerm {A_DOUT[0]}] getBBox]
  set pins_east [expr {[$pin xMin] + [$pin xMax] > [$box xMin] + [$box xMax]}]
  set edge [expr {double($pins_east ? [$box xMax] : [$box xMin]) / $dbu}]
  array unset slots
  foreach term [$sram getITerms] {
    if {![$term isInputSignal] || [set net [$term getNet]] eq "NULL"} {
      continue
    }
    set pin_y [expr {([[$term getBBox] yMin] + [[$term getBBox] yMax]) / 2.0 / $dbu}]
    set row [expr {int(floor(($pin_y - $core_y1) / $row_h))}]
    set y [expr {$core_y1 + $row * $row_h}]
    foreach source [$net getITerms] {
      set tie [$source getInst]
      if {![$source isOutputSignal] || ![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        continue
      }
      set tie_box [$tie getBBox]
      set distance [expr {$pins_east ? [$tie_box xMin] / double($dbu) - $edge : $edge - [$tie_box xMax] / double($dbu)}]
      if {$distance >= 0 && $distance <= $tie_reach} {
        continue
      }
      set width [expr {double([[$tie getMaster] getWidth]) / $dbu}]
      set x [expr {$pins_east ? $edge + $sram_pin_halo : $edge - $sram_pin_halo - $width}]
      $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $tie setPlacementStatus PLACED
      incr ties_moved
    }

    set slot [expr {[info exists slots($row)] ? $slots($row) : 0}]
    set slots($row) [expr {$slot + 1}]
    set offset [expr {$sram_pin_halo + $slot * $diode_w}]
    set x [expr {$pins_east ? $edge + $offset : $edge - $offset - $diode_w}]
    set diode [odb::dbInst_create $top $diode_master sram_diode_$sram_diodes]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $diode setPlacementStatus PLACED
    incr sram_diodes
  }
}
puts "route: $ties_moved SRAM tie cells put back beside their pins"
puts "route: $sram_diodes diodes at the SRAM inputs"

# ANTENNA CELLS AT THE TILE EDGE
# The tile's abstract has no antenna areas, so the checker sees neither the
# gates behind a tile input nor the driver behind a tile output. A diode is
# placed beside every tile input pin and beside every gate that a tile output
# drives, ahead of the global route.
set diode_count 0
proc add_diode {net x y} {
  global top dbu diode_master diode_count
  set diode [odb::dbInst_create $top $diode_master tile_diode_$diode_count]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $diode setPlacementStatus PLACED
  incr diode_count
}

foreach tile [$top getInsts] {
  if {[[$tile getMaster] getName] ne $tile_master} {
    continue
  }
  set box [$tile getBBox]
  foreach term [$tile getITerms] {
    if {[$term getSigType] in {POWER GROUND} || [set net [$term getNet]] eq "NULL"} {
      continue
    }
    set pin [$term getBBox]
    if {[$term isInputSignal]} {
      set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
      if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
        set row [expr {floor(([$box yMin] / double($dbu) - $tile_halo - $core_y1) / $row_h) - 1}]
      } else {
        set row [expr {ceil(([$box yMax] / double($dbu) + $tile_halo - $core_y1) / $row_h)}]
      }
      add_diode $net $x [expr {$core_y1 + $row * $row_h}]
    } else {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [$gate getMaster] eq $diode_master} {
          continue
        }
        lassign [$gate getLocation] x y
        add_diode $net [expr {double($x + [[$gate getMaster] getWidth]) / $dbu}] [expr {double($y) / $dbu}]
      }
    }
  }
}
puts "route: $diode_count diodes at the tile edges"

global_connect
detailed_placement -max_displacement $legalize_reach
optimize_mirroring
check_placement -verbose

# ELECTRICAL REPAIR AHEAD OF GLOBAL ROUTE
# Each buffer that repair_design adds at global route is routed again at once,
# which makes that repair slow here. Slew and capacitance misses are therefore
# fixed first on placement parasitics, with a margin for the longer wires of
# the global route.
estimate_parasitics -placement
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
detailed_placement -max_displacement $legalize_reach
optimize_mirroring
global_connect

# CLOCK PIN NETS
# The net from a trunk's last repeater to a tile or SRAM clock pin drops the
# trunk's double-width rule. The wide wire cannot enter the pin's access area
# among the tile's dense edge pins, and the global router stalled on those
# nets for over an hour, freeing one at a time (run top-be-1).
foreach net [$top getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      puts "route: [$net getName] keeps the default rule into [[$term getInst] getName]"
      $net setNonDefaultRule NULL
      break
    }
  }
}

# GLOBAL ROUTE
set_global_route_layers
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose

# GLOBAL ROUTE TIMING
estimate_parasitics -global_routing
puts "\nGLOBAL ROUTE"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# ELECTRICAL REPAIR AT GLOBAL ROUTE
# The first electrical repair on the global route's parasitics runs outside an
# incremental route and is legalized with the reach of every other stage, then
# the design is routed again. Inside an incremental route the router legalizes
# repair_design's buffers with the placer's default reach, which failed on four
# wire buffers in the spine (DPL-0036) once the APB decode had changed.
repair_design
detailed_placement -max_displacement $legalize_reach
optimize_mirroring
global_connect
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "\nGLOBAL ROUTE AFTER ELECTRICAL REPAIR"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# REPAIR AT GLOBAL ROUTE
# Hold is repaired with the case on scan_en lifted, so that the shift paths
# into the scan inputs are covered as well. Setup is repaired to a margin,
# because the long result and read-data nets came out up to 0.28 ns slower
# once extracted than on the global route's estimate (run top-be-2: +0.042 ns
# at global route, -0.236 ns extracted). Legalizing the new buffers and routing
# them again can take back a few ps, so the repair is repeated until setup
# reaches the margin and hold is met. Each round ends with
# an electrical repair to the margin used ahead of global routing, because
# repair_timing's load splitting left buffers with 11 and 20 loads against the
# limit of 8, and four pins came out up to 0.031 ns over the slow corner's
# slew limit once extracted (run top-be-4). Legalizing and routing that
# repair's buffers again left three pins over the slew limit (run top-be-6),
# so a round also needs no slew, capacitance or fanout violation to be the
# last, and there are at most four. Those three pins are on the scan_en tree,
# which repair_design passes over while the case holds scan_en at 0 (run
# top-be-7), so the case is lifted for the electrical repair as for hold.
for {set round 1} {$round <= 4} {incr round} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $route_setup_margin -verbose
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $route_hold_margin -verbose
  repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement -max_displacement $legalize_reach
  optimize_mirroring
  global_connect
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
  puts "\nAFTER REPAIR $round"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  set electrical [regexp -all {\(VIOLATED\)} [utl::teeStringEnd]]
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $route_setup_margin && [sta::worst_slack_cmd min] >= 0.0
      && $electrical == 0} {
    break
  }
}

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 10
check_placement
global_connect
check_antennas
write_db $build/4_1_grt.odb

# DETAILED ROUTE
# Detailed routing is most of the run, so it starts only from a global route
# that misses setup by at most route_setup_limit and meets hold.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < $route_setup_limit || $hold_slack < 0.0} {
  error "global route leaves setup $setup_slack ns and hold $hold_slack ns, detailed routing not started"
}
route_in_detail $build 4_route

# FILL
# Plain fill only, since the kit's decap cells break M1.b.
filler_placement $fill_cells
global_connect
check_placement
