# CONES OF THE PATCHED DESIGN
exec python3 flow/thp_top_eco/cones.py --synth $build/synth/thp_top.v --start build/thp_top/final/thp_top.v \
  --out $build/cones.json >@stdout 2>@stderr
set handle [open $build/cones.json]
set cones [json::json2dict [read $handle]]
close $handle

remove_fillers
write_start_cells $build/start_cells.txt
read_start_cells $build/start_cells.txt
set_global_route_layers
global_route -start_incremental
record_state
set macro_inputs_before [macro_inputs]

# ANCHORS
# APB cells gather at the west end of the spine around the response and read
# data flops, core cells at the centre of the dispatch array.
set apb_flops {apb_pready$_DFF_PN0_ apb_pslverr$_DFF_PN0_ enable$_DFFE_PN0P_}
set masked_flops {}
for {set bit 0} {$bit < 240} {incr bit} {
  lappend masked_flops "disp_coef\[$bit\]\$_DFF_P_"
}
proc centroid {names} {
  set points {}
  foreach name $names {
    lappend points [center [find_inst $name]]
  }
  return [mean_point $points]
}
set anchor(pclk) [centroid $apb_flops]
set anchor(clk) [centroid $masked_flops]

# MASKING GATES
# Each masked dispatch flop gets an AND gate at its D pin, in the room that
# the floorplan left beside it. The bank select and the bus repeaters stay.
set field_lines {0 0 1 0 1 2 0 1 2 3}
set mask_loads {}
for {set bit 0} {$bit < 240} {incr bit} {
  set flop [find_inst "disp_coef\[$bit\]\$_DFF_P_"]
  set data [[$flop findITerm D] getNet]
  set masked [odb::dbNet_create $top [db_name "eco_masked_coef\[$bit\]"]]
  lassign [center $flop] x y
  set gate [add_cell sg13g2_and2_1 "eco_mask\[$bit\]" [list $x [expr {$y + [[$flop getMaster] getHeight]}]]]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $masked
  [$gate findITerm A] connect $data
  [$gate findITerm X] connect $masked
  dict lappend mask_loads [lindex $field_lines [expr {$bit / 24}]] [$gate findITerm B]
}

# NEW CELLS
# Registers take their names from the synthesized netlist, and each is made
# as its scan twin. Copied gates and their nets take the eco_ names that the
# cone script gave them.
set new_cells {}
foreach register [dict get $cones registers] {
  set name [dict get $register name]
  set clock [dict get $register clock]
  set inst [add_cell sg13g2_sdfrbpq_1 $name $anchor($clock)]
  dict set new_cells $name [list $inst [dict get $register pins] $clock]
}
foreach cell [dict get $cones cells] {
  set name [dict get $cell name]
  set inst [add_cell [dict get $cell master] $name $anchor(pclk)]
  dict set new_cells $name [list $inst [dict get $cell pins] ""]
}

# Nets between new cells
dict for {name entry} $new_cells {
  lassign $entry inst pins
  dict for {pin reference} $pins {
    if {[lindex $reference 0] ne "net"} continue
    set net_name [db_name [lindex $reference 1]]
    if {[set net [$top findNet $net_name]] eq "NULL"} {
      set net [odb::dbNet_create $top $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
}

# CHANGED REGISTERS
# The kept nets of the APB slave join the response and read data flops, and
# the enable synchronizer takes the enable that waits for the line enables.
proc kept_net {name} {
  global top cones
  return [$top findNet [db_name [lindex [dict get $cones kept $name] 1]]]
}
proc gate_at_d {flop master name inputs} {
  global top
  set flop [find_inst $flop]
  set old [[$flop findITerm D] getNet]
  set net [odb::dbNet_create $top [db_name "${name}_d"]]
  lassign [center $flop] x y
  set gate [add_cell $master $name [list $x [expr {$y + [[$flop getMaster] getHeight]}]]]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $net
  [$gate findITerm X] connect $net
  foreach {pin input} $inputs {
    [$gate findITerm $pin] connect [expr {$input eq "old" ? $old : $input}]
  }
}
gate_at_d apb_pready\$_DFF_PN0_ sg13g2_mux2_1 eco_pready_mux \
  [list A0 old A1 [kept_net line_enable_ready] S [kept_net line_enable_write]]
gate_at_d apb_pslverr\$_DFF_PN0_ sg13g2_mux2_1 eco_pslverr_mux \
  [list A0 old A1 [kept_net line_enable_error] S [kept_net line_enable_write]]
for {set bit 0} {$bit < 4} {incr bit} {
  gate_at_d "apb_prdata\[$bit\]\$_DFFE_PN0P_" sg13g2_or2_1 "eco_prdata_or\[$bit\]" \
    [list A old B [kept_net "line_enable_read\[$bit\]"]]
}
set run_enable ""
foreach register [dict get $cones registers] {
  if {[string match {run_enable$*} [dict get $register name]]} {
    set run_enable [$top findNet [db_name [lindex [dict get $register pins Q] 1]]]
  }
}
if {$run_enable eq ""} {
  error "eco: the synthesized netlist has no run_enable register"
}
set first_stage [find_inst u_enable_sync.first_stage\$_DFF_P_]
[$first_stage findITerm D] disconnect
[$first_stage findITerm D] connect $run_enable

# CLOCKS
# Each new flop joins a leaf net of its own clock's ungated tree, the one with
# room nearest its clock's anchor, and is then placed among that leaf's sinks.
# A leaf takes at most eight sinks, the fanout limit of the kit's Liberty, and
# its buffer (sg13g2_buf_16) drives a short net, so one more sink nearby keeps
# within the clock slew limit. Gated leaves are not used, since the gate
# enables other registers. Where no leaf has room, a new leaf buffer like the
# nearest one hangs on the same tap.
proc clock_source {net} {
  while {1} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}
set leaves(clk) {}
set leaves(pclk) {}
set seen {}
foreach inst [$top getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set source [clock_source $net]
  if {$source in {clk pclk}} {
    lappend leaves($source) $net
  }
}
puts "eco: [llength $leaves(clk)] ungated clk leaves, [llength $leaves(pclk)] ungated pclk leaves"
set leaf_buffers 0
set new_leaves {}
dict for {name entry} $new_cells {
  lassign $entry inst pins clock
  if {$clock eq ""} continue
  if {[catch {nearest_with_room $leaves($clock) $anchor($clock)} leaf]} {
    set model [net_driver [nearest_with_room $leaves($clock) $anchor($clock) 1000]]
    set buffer [add_cell [[$model getMaster] getName] "eco_${clock}_leaf_$leaf_buffers" $anchor($clock)]
    set leaf [odb::dbNet_create $top "eco_${clock}_leaf_${leaf_buffers}_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    [$buffer findITerm X] connect $leaf
    lappend leaves($clock) $leaf
    lappend new_leaves $buffer
    puts "eco: leaf buffer [$buffer getName] beside [$model getName]"
    incr leaf_buffers
  }
  [$inst findITerm CLK] connect $leaf
  puts "eco: $name on [$leaf getName], [load_count $leaf] sinks"
}

# PLACEMENT OF THE NEW CELLS
# Each new cell goes to the mean place of what it connects to, start cells
# and ports fixed and new cells as they move, over a few passes. Resets and
# their trees pull no cell. A register on a new leaf is drawn to it too.
proc fixed_point {reference} {
  global top
  switch [lindex $reference 0] {
    port {
      return [center [$top findBTerm [lindex $reference 1]]]
    }
    register {
      return [center [find_inst [lindex $reference 1]]]
    }
    start {
      set net [$top findNet [db_name [lindex $reference 1]]]
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          return [center [$term getInst]]
        }
      }
      return [center [lindex [$net getBTerms] 0]]
    }
  }
  return ""
}

set pulls {}
dict for {name entry} $new_cells {
  lassign $entry inst pins clock
  set points {}
  dict for {pin reference} $pins {
    if {$pin eq "RESET_B" || [lindex $reference 0] in {tie net}} continue
    lappend points [fixed_point $reference]
  }
  dict set pulls $name $points
}

# A register on a leaf of the release tree is held at the middle of that
# leaf's own pins. Drawn towards its data instead, it lengthens the leaf wire
# that every sink of the leaf shares, and the line enable's flops, 300 to
# 550 um out, took their leaves past the clock slew limit.
set held {}
dict for {name entry} $new_cells {
  lassign $entry inst pins clock
  if {$clock eq ""} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {[net_driver $leaf] in $new_leaves} continue
  set points {}
  foreach term [$leaf getITerms] {
    if {[dict exists $start_cells [[$term getInst] getName]]} {
      lappend points [center [$term getInst]]
    }
  }
  place_at $inst [mean_point $points]
  dict set held $name 1
}

# A new gate belongs to the clock of the new registers that its output
# reaches through other new gates, where they all have the same one.
proc load_clocks {inst} {
  global domains
  set clocks {}
  set todo [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $todo] > 0} {
    set todo [lassign $todo cell]
    foreach term [$cell getITerms] {
      if {![$term isOutputSignal] || [set net [$term getNet]] eq "NULL"} continue
      foreach load [$net getITerms] {
        set name [[$load getInst] getName]
        if {![$load isInputSignal] || [dict exists $seen $name]} continue
        dict set seen $name 1
        if {![dict exists $domains $name]} {
          lappend clocks start
        } elseif {[dict get $domains $name] ne ""} {
          lappend clocks [dict get $domains $name]
        } else {
          lappend todo [$load getInst]
        }
      }
    }
  }
  return [lsort -unique $clocks]
}
set domains {}
dict for {name entry} $new_cells {
  lassign $entry inst pins clock
  dict set domains [$inst getName] $clock
}
dict for {name entry} $new_cells {
  lassign $entry inst pins clock
  if {$clock eq "" && [llength [set clocks [load_clocks $inst]]] == 1 && $clocks ne "start"} {
    dict set domains [$inst getName] $clocks
  }
}

# A new cell is drawn only to cells of its own clock, since a crossing net
# has a bound of one clk period and no hold check. Drawn across it, the line
# enable's core gates sat halfway to the APB slave and loaded the request
# synchronizer with 294 fF of wire.
for {set pass 0} {$pass < 20} {incr pass} {
  dict for {name entry} $new_cells {
    if {[dict exists $held $name]} continue
    set inst [lindex $entry 0]
    set own [dict get $domains [$inst getName]]
    set points [dict get $pulls $name]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[$other getInst] eq $inst || ($own ne "" && [dict exists $domains $other_name]
            && [dict get $domains $other_name] ni [list "" $own])} continue
        lappend points [center [$other getInst]]
      }
    }
    if {[llength $points] > 0} {
      place_at $inst [mean_point $points]
    }
  }
}

# A new leaf buffer goes to the middle of its sinks.
foreach buffer $new_leaves {
  set sinks {}
  foreach term [[[$buffer findITerm X] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks [center [$term getInst]]
    }
  }
  place_at $buffer [mean_point $sinks]
}

# BOUNDARY NETS
# A cone input from the start design joins the start's net, or the buffered
# copy of it nearest the cell with room for another load, never a port's own
# net. Each tied input gets its own tie cell beside it, as every start flop
# has.
set ties 0
dict for {name entry} $new_cells {
  lassign $entry inst pins
  dict for {pin reference} $pins {
    set kind [lindex $reference 0]
    if {$kind eq "net"} continue
    if {$kind eq "tie"} {
      set master [expr {[lindex $reference 1] eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set output [expr {[lindex $reference 1] eq "hi" ? "L_HI" : "L_LO"}]
      set tie [add_cell $master "${name}_tie_$pin" [center $inst]]
      set net [odb::dbNet_create $top [db_name "${name}_tied_$pin"]]
      [$tie findITerm $output] connect $net
      [$inst findITerm $pin] connect $net
      incr ties
      continue
    }
    if {$kind eq "port"} {
      set root [[$top findBTerm [lindex $reference 1]] getNet]
    } elseif {$kind eq "register"} {
      set root [[[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]] getNet]
    } else {
      set root [$top findNet [db_name [lindex $reference 1]]]
    }
    if {$root eq "NULL"} {
      error "eco: no start net for $name/$pin ($reference)"
    }
    [$inst findITerm $pin] connect [nearest_with_room [signal_nets $root] [center $inst]]
  }
}
puts "eco: [dict size $new_cells] cells copied from the synthesized netlist, $ties tie cells"

# MASK TREES
# Each core mask flop holds its line's bit inverted, since it resets to 1 on
# a flop whose reset clears it. An inverter beside the flop gives the mask,
# and buffers in groups of at most eight loads, in array order, carry it to
# the gates.
proc buffer_tree {driver loads name} {
  global top
  set level 0
  while {[llength $loads] > 8} {
    set groups {}
    set sorted [lsort -command by_row $loads]
    for {set first 0} {$first < [llength $sorted]} {incr first 8} {
      set group [lrange $sorted $first [expr {$first + 7}]]
      set points {}
      foreach load $group {
        lappend points [center [$load getInst]]
      }
      set index [llength $groups]
      set buffer [add_cell sg13g2_buf_4 "${name}_buffer_${level}_$index" [mean_point $points]]
      set net [odb::dbNet_create $top "${name}_net_${level}_$index"]
      [$buffer findITerm X] connect $net
      foreach load $group {
        $load connect $net
      }
      lappend groups [$buffer findITerm A]
    }
    set loads $groups
    incr level
  }
  foreach load $loads {
    $load connect $driver
  }
}
proc by_row {a b} {
  lassign [center [$a getInst]] ax ay
  lassign [center [$b getInst]] bx by
  if {$ay != $by} {
    return [expr {$ay < $by ? -1 : 1}]
  }
  return [expr {$ax < $bx ? -1 : ($ax > $bx)}]
}
dict for {line mask} [dict get $cones mask] {
  set stored [$top findNet [db_name [dict get $mask net]]]
  set flop [net_driver $stored]
  if {![dict get $mask inverted]} {
    error "eco: the mask flop of line $line does not hold the inverted bit"
  }
  set mask_net [odb::dbNet_create $top "eco_line_mask\[$line\]"]
  set inverter [add_cell sg13g2_inv_2 "eco_line_mask_inverter\[$line\]" [center $flop]]
  [$inverter findITerm A] connect $stored
  [$inverter findITerm Y] connect $mask_net
  buffer_tree $mask_net [dict get $mask_loads $line] "eco_mask_tree$line"
}

# SCAN ENABLE
# Each new flop takes the scan enable net of the nearest start flop whose net
# has room.
set scan_enable_nets {}
foreach inst [$top getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [set net [[$inst findITerm SCE] getNet]] ne "NULL"} {
    dict set scan_enable_nets [$net getName] $net
  }
}
dict for {name entry} $new_cells {
  lassign $entry inst pins clock
  if {$clock eq ""} continue
  [$inst findITerm SCE] connect [nearest_with_room [dict values $scan_enable_nets] [center $inst]]
}

# SCAN CHAINS
# New clk flops are threaded behind the last tile chain of the core chain
# whose first top flop is nearest them, between that tile's scan_out net and
# the first top flop. New pclk flops go into chain 8 after the chain flop
# nearest them. No chain end changes, so no chain ends on a synchronizer.
proc splice {previous next flops} {
  set order {}
  set from [center [$next getInst]]
  while {[llength $flops] > 0} {
    set best 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {[distance $from [center [lindex $flops $index]]] < [distance $from [center [lindex $flops $best]]]} {
        set best $index
      }
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    set order [linsert $order 0 $flop]
    set from [center $flop]
  }
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  $next disconnect
  $next connect $previous
  return [llength $order]
}
set scan_flops(clk) {}
set scan_flops(pclk) {}
dict for {name entry} $new_cells {
  lassign $entry inst pins clock
  if {$clock ne ""} {
    lappend scan_flops($clock) $inst
  }
}

# Scan data may pass repeaters and hold delay cells between two chain flops.
proc scan_loads {net} {
  set loads {}
  foreach repeated [repeated_nets $net {sg13g2_buf_* sg13g2_dlygate*}] {
    foreach term [$repeated getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SCD"} {
        lappend loads $term
      }
    }
  }
  return $loads
}

set best ""
for {set chain 0} {$chain < 8} {incr chain} {
  # The stitcher named these nets itself, so their brackets are not escaped.
  set tile_net [$top findNet "tile_scan_out\[$chain\]"]
  set loads [scan_loads $tile_net]
  if {[llength $loads] != 1} {
    error "eco: tile_scan_out\[$chain\] leads to [llength $loads] scan inputs"
  }
  set first_flop [lindex $loads 0]
  set length [distance $anchor(clk) [center [$first_flop getInst]]]
  if {$best eq "" || $length < [lindex $best 0]} {
    set best [list $length $chain $first_flop]
  }
}
lassign $best length chain first_flop
set count [splice [$first_flop getNet] $first_flop $scan_flops(clk)]
puts "eco: $count clk flops behind tile_scan_out\[$chain\], ahead of [[$first_flop getInst] getName]"

set chain_flops {}
set net [[$top findBTerm "scan_in\[8\]"] getNet]
while {[llength [set loads [scan_loads $net]]] == 1} {
  set next [lindex $loads 0]
  lappend chain_flops $next
  set net [[[$next getInst] findITerm Q] getNet]
}
if {[llength $loads] > 1} {
  error "eco: chain 8 forks after [llength $chain_flops] flops"
}
set best ""
foreach term [lrange $chain_flops 1 end] {
  set length [distance $anchor(pclk) [center [$term getInst]]]
  if {$best eq "" || $length < [lindex $best 0]} {
    set best [list $length $term]
  }
}
set next [lindex $best 1]
set count [splice [$next getNet] $next $scan_flops(pclk)]
puts "eco: $count pclk flops in chain 8 ahead of [[$next getInst] getName], [llength $chain_flops] flops before"

# MACRO INPUTS
set changed {}
dict for {pin net} [macro_inputs] {
  if {[dict get $macro_inputs_before $pin] ne $net} {
    lappend changed $pin
  }
}
if {[llength $changed] > 0} {
  error "eco: [llength $changed] macro inputs rewired: [lrange $changed 0 9]"
}

# LEGALIZATION AND ELECTRICAL REPAIR
# The copied gates drive the crossing nets between the APB slave and the
# dispatch array with synthesis sizes and fanouts, so the new nets are
# repaired on the calibrated placement estimate before routing. The release
# design has no slew or capacitance violation on that estimate.
write_db $build/eco_1_netlist.odb
legalize_new_cells
source flow/thp_top/estimates.tcl
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
set_case_analysis 0 [get_ports scan_en]

# The ECO's own nets are repaired again at twice the margin, with the release
# nets held. A read bit of LINE_ENABLE, 575 um of wire from a nor2_1, came out
# of routing at 1.2 times its estimate and 2.29 ns of slew at the slow corner,
# against a limit of 2.51 ns.
set release_nets {}
foreach net [$top getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && [dict exists $nets_before [$net getName]]} {
    $net setDoNotTouch 1
    lappend release_nets $net
  }
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin [expr {2 * $route_repair_margin}] -cap_margin [expr {2 * $route_repair_margin}]
set_case_analysis 0 [get_ports scan_en]
foreach net $release_nets {
  $net setDoNotTouch 0
}
restore_overlapping_sizes
legalize_new_cells
check_placement

# TIMING OF THE NEW PATHS
# On placement estimates for every net, before routing.
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_checks -path_delay max -through [get_pins eco_*/*] -group_path_count 5 -digits 3 -fields {slew capacitance fanout}
report_checks -path_delay min -through [get_pins eco_*/*] -group_path_count 5 -digits 3
report_checks -path_delay max -to [get_pins {disp_coef*/D}] -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# GLOBAL ROUTE
destroy_changed_wires edit
global_route -end_incremental -verbose -congestion_report_file $build/reports/congestion_eco_1.rpt
destroy_ruled_wires
