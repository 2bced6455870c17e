set chip_block [ord::get_db_block]
set units [$chip_block getDbUnitsPerMicron]
set column_width [expr {round($scan_column_width * $units)}]

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc first_stage {inst} {
    return [regexp {_sync\.(first_stage|stage\[0\])} [string map {\\ {}} [$inst getName]]]
}

# FLOPS BY CLOCK
set scan_flops [dict create]
foreach inst [$chip_block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] {}
    }
}
foreach clock {clk pclk} {
    set flops($clock) {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        if {![dict exists $scan_flops $name]} continue
        if {[dict get $scan_flops $name] ne ""} {
            error "scan stitching: $name is clocked by both clocks"
        }
        dict set scan_flops $name $clock
        lassign [$inst getLocation] x y
        lappend flops($clock) [list $inst $x $y]
    }
}
dict for {name clock} $scan_flops {
    if {$clock eq ""} {
        error "scan stitching: $name is clocked by neither clk nor pclk"
    }
}

# COLUMN ORDER
# Flops are taken in columns from west to east, up one column and down the next.
proc columns {members width} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set column [expr {$x / $width}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $member]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# A chain that ends on the first stage of a synchronizer would hand a
# metastable value to the scan output, so the nearest other flop is moved to
# the end instead.
proc keep_off_end {members} {
    set index [expr {[llength $members] - 1}]
    while {$index >= 0 && [first_stage [lindex $members $index 0]]} {
        incr index -1
    }
    if {$index < 0} {
        error "scan stitching: every flop of a chain is a synchronizer's first stage"
    }
    set last [lindex $members $index]
    return [concat [lreplace $members $index $index] [list $last]]
}

# Connects the members in order behind a net and returns the last output net
proc thread {members previous} {
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    return $previous
}

# MACRO INPUTS
# The stitcher never rewires an input of a tile or an SRAM: each keeps the net
# that the RTL gives it, so that the equivalence and RTL comparisons of the
# macros' pins hold. The nets are recorded here and compared at the end.
proc macro_inputs {chip_block} {
    set inputs [dict create]
    foreach inst [$chip_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set net [$iterm getNet]
            dict set inputs "[$inst getName]/[[$iterm getMTerm] getName]" \
                [expr {$net eq "NULL" ? "" : [$net getId]}]
        }
    }
    return $inputs
}
set macro_inputs_before [macro_inputs $chip_block]

# CORE CHAINS
# The RTL runs core chain c from scan_in[c] through three tile chains to
# scan_out[c]. Each chain takes one strip of the top's clk flops, west strips
# for chains whose tiles lie west, and threads it behind the last tile chain,
# between that tile's scan_out pin and scan_out[c], in whichever direction
# adds less wire. The tiles' scan inputs stay as the RTL connects them.
set core_chains 8
set ends {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set scan_out_port [$chip_block findBTerm "scan_out\[$chain\]"]
    set tail_pins [[$scan_out_port getNet] getITerms]
    if {[llength $tail_pins] != 1} {
        error "scan stitching: scan_out\[$chain\] does not lead to exactly one tile pin"
    }
    set tail_pin [lindex $tail_pins 0]
    set tail_xy [box_center [$tail_pin getBBox]]
    lappend ends [list $chain [lindex $tail_xy 0] $tail_pin $tail_xy \
        [box_center [$scan_out_port getBBox]]]
}

set by_x [lsort -integer -index 1 $flops(clk)]
set flop_count [llength $by_x]
set strip 0
foreach end [lsort -integer -index 1 $ends] {
    lassign $end chain tail_x tail_pin tail_xy out_xy
    set first [expr {$strip * $flop_count / $core_chains}]
    set last [expr {($strip + 1) * $flop_count / $core_chains - 1}]
    set order [columns [lrange $by_x $first $last] $column_width]
    incr strip

    set best {}
    foreach members [list $order [lreverse $order]] {
        set start [lrange [lindex $members 0] 1 2]
        set finish [lrange [lindex $members end] 1 2]
        set length [expr {[distance $tail_xy $start] + [distance $finish $out_xy]}]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $members]
        }
    }
    lassign $best length members

    set members [keep_off_end $members]
    set scan_out_port [$chip_block findBTerm "scan_out\[$chain\]"]
    # The tile's net still has the port's name, which write_verilog would print as the port bit itself
    set tile_net [$tail_pin getNet]
    $tile_net rename "tile_scan_out\[$chain\]"
    set last_net [thread $members $tile_net]
    $scan_out_port disconnect
    $scan_out_port connect $last_net
    set tiles [list [expr {3 * $chain}] [expr {3 * $chain + 2}]]
    puts [format "scan chain %d: %d top flops behind tile chains %d to %d, %.0f um from the last tile to the port" \
        $chain [llength $members] {*}$tiles [expr {double($length) / $units}]]
}

# PCLK CHAIN
# Both ports of chain 8 are on the west edge, so the chain runs east through
# the half of the pclk flops on the scan_in side and back through the other.
set scan_in_port [$chip_block findBTerm "scan_in\[8\]"]
set scan_out_port [$chip_block findBTerm "scan_out\[8\]"]
set by_y [lsort -integer -index 2 $flops(pclk)]
set middle [expr {[llength $by_y] / 2}]
set south [lrange $by_y 0 [expr {$middle - 1}]]
set north [lrange $by_y $middle end]
set in_y [lindex [box_center [$scan_in_port getBBox]] 1]
set out_y [lindex [box_center [$scan_out_port getBBox]] 1]
if {$in_y > $out_y} {
    set members [concat [columns $north $column_width] [lreverse [columns $south $column_width]]]
} else {
    set members [concat [columns $south $column_width] [lreverse [columns $north $column_width]]]
}
set members [keep_off_end $members]
set last_net [thread $members [$scan_in_port getNet]]

# scan_out[8] is tied low in the RTL until the chain exists, so its tie cell
# is removed and the port joins the last flop of the chain.
set tied_net [$scan_out_port getNet]
foreach iterm [$tied_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
    }
}
$scan_out_port disconnect
$scan_out_port connect $last_net
if {[llength [$tied_net getITerms]] == 0 && [llength [$tied_net getBTerms]] == 0} {
    odb::dbNet_destroy $tied_net
}
puts "scan chain 8: [llength $members] pclk flops"

# CHECK
set changed {}
dict for {pin net} [macro_inputs $chip_block] {
    if {![dict exists $macro_inputs_before $pin] || [dict get $macro_inputs_before $pin] ne $net} {
        lappend changed $pin
    }
}
if {[llength $changed] > 0 || [dict size $macro_inputs_before] != [dict size [macro_inputs $chip_block]]} {
    error "scan stitching: [llength $changed] macro inputs rewired: [lrange $changed 0 9]"
}
puts "scan stitching: [dict size $macro_inputs_before] macro inputs keep their nets"
