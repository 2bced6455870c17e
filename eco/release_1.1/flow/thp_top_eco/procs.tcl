# NAMES
# Bus bits are escaped as in the start database, so that the netlist writes
# each name as one escaped identifier.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global top
  set inst [$top findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

# GEOMETRY
# The centre of a cell or a port
proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Puts a cell's centre at a point, to be legalized later
proc place_at {inst xy} {
  lassign $xy x y
  set cell [$inst getMaster]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc add_cell {master name xy} {
  global top
  set inst [odb::dbInst_create $top [[ord::get_db] findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists"
  }
  place_at $inst $xy
  return $inst
}

# LOADS
# Antenna diodes count unless left out, as the timer and repair count them.
# Sign-off does not count them.
proc load_count {net {diodes 1}} {
  set loads [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]
        && ($diodes || [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp")} {
      incr loads
    }
  }
  return $loads
}

# The nets that carry one signal: a net and the nets of the buffers behind
# it, and of the hold delay cells too where delay does not matter
proc repeated_nets {net {masters sg13g2_buf_*}} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal]} continue
      foreach pattern $masters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
          break
        }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# The nets of a signal that a new load may join: from the first driver that
# is not a buffer, every buffered copy but a port's own net, which must meet
# its port buffer and nothing else
proc signal_nets {net} {
  while {[set driver [net_driver $net]] ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  set nets {}
  foreach repeated [repeated_nets $net] {
    if {[llength [$repeated getBTerms]] == 0} {
      lappend nets $repeated
    }
  }
  return $nets
}

# The net of every macro input, to show that the ECO rewires none
proc macro_inputs {} {
  global top
  set inputs [dict create]
  foreach inst [$top getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set net [$term getNet]
      dict set inputs "[$inst getName]/[[$term getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getId]}]
    }
  }
  return $inputs
}

# Of some nets, the one with a load nearest to a point that can take one more
# load within the fanout limit
proc nearest_with_room {nets xy {limit 8}} {
  set best ""
  foreach net $nets {
    if {[load_count $net] >= $limit} continue
    foreach term [$net getITerms] {
      set length [distance $xy [center [$term getInst]]]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $net]
      }
    }
  }
  if {$best eq ""} {
    error "eco: none of [llength $nets] nets has room for another load"
  }
  return [lindex $best 1]
}

# STATE BEFORE A CHANGE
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

proc record_state {} {
  global top cells_before nets_before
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
}

# START CELLS
# The edit step lists the cells of the release database, and every later step
# reads the list, since a diode or repair buffer of the ECO can take a name
# that looks like a start cell's.
proc write_start_cells {path} {
  global top
  set handle [open $path w]
  foreach inst [$top getInsts] {
    puts $handle [list [$inst getName] [[$inst getMaster] getName]]
  }
  close $handle
}

proc read_start_cells {path} {
  global start_cells
  set start_cells {}
  set handle [open $path]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set start_cells {*}$line
  }
  close $handle
}

# LEGALIZATION
# Every start cell is locked, resized ones too, so that only cells of the ECO
# move.
proc legalize_new_cells {} {
  global top start_cells legalize_reach
  set locked {}
  foreach inst [$top getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $legalize_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

# A start cell that repair sized up keeps its place, and its new size only
# where the larger cell overlaps no cell that was there before the round.
# Otherwise it gets its old size back and the next round buffers instead.
proc restore_overlapping_sizes {} {
  global top start_cells cells_before
  set kept 0
  set restored 0
  foreach inst [$top getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    set old [lindex [dict get $cells_before $name] 0]
    if {[[$inst getMaster] getName] eq $old} continue
    set box [$inst getBBox]
    set overlap 0
    foreach other [$top getInsts] {
      set other_box [$other getBBox]
      if {$other ne $inst && [dict exists $cells_before [$other getName]]
          && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
          && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      incr restored
    } else {
      incr kept
    }
  }
  puts "eco: $kept start cells sized up in place, $restored given their old size back"
}

# WIRES OF CHANGED NETS
# Destroys the wires of every net whose pins changed or whose cells changed
# since the state was recorded, and prints the counts.
proc destroy_changed_wires {label} {
  global top cells_before nets_before start_cells
  set added 0
  set resized 0
  set moved 0
  set changed_cells {}
  foreach inst [$top getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
      dict set changed_cells $name 1
    } elseif {[dict get $cells_before $name] ne [set state [cell_state $inst]]} {
      set start [dict exists $start_cells $name]
      if {$start && [lrange [dict get $cells_before $name] 1 2] ne [lrange $state 1 2]} {
        error "eco: start cell $name moved"
      }
      if {$start} {
        incr resized
      } else {
        incr moved
      }
      dict set changed_cells $name 1
    }
  }
  set touched 0
  set destroyed 0
  foreach net [$top getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach term [$net getITerms] {
      if {$changed || [dict exists $changed_cells [[$term getInst] getName]]} {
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
  puts "eco: $label added $added cells, resized $resized start cells, changed $moved earlier ECO cells,\
    $touched nets to route again ($destroyed had wires)"
  return $touched
}

# The detailed router of a new session reads the tapered pin vias of the
# clock nets under a non-default rule with the rule's double spacing, rips
# the trunk up around them and leaves trunk nets open (runs top-be-8 and
# top-be-9). Those nets therefore lose their wires too and are routed again
# under their rule from their guides, as in release 1.0's final stage.
proc destroy_ruled_wires {} {
  global top
  set ruled 0
  foreach net [$top getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    incr ruled
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $ruled nets under a non-default rule to route again"
  return $ruled
}
