set chip_block [ord::get_db_block]
set units [$chip_block getDbUnitsPerMicron]
set band_height [expr {round($scan_band_height * $units)}]

# SCAN FLOPS
set flops {}
foreach inst [$chip_block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "scan stitching: $flop_count scan flops for $scan_chains chains"
}

# CHAIN ORDER
# The flops are split into equal strips from west to east, one per chain. A
# chain climbs the west half of its strip and comes down the east half, so it
# starts and ends on the south edge, where the scan pins are. Rows are taken in
# bands of alternating direction to keep each hop short.
proc serpentine {members band_height upward} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $band : -$band}] $along $member]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set strip [lrange $by_x $first $last]
    set middle [expr {[llength $strip] / 2}]
    set west [serpentine [lrange $strip 0 [expr {$middle - 1}]] $band_height 1]
    set east [serpentine [lrange $strip $middle end] $band_height 0]
    lappend chains [concat $west $east]
}

# STITCHING
# scan_out is tied low in the RTL until the chains exist, so its tie cell is
# removed and the port joins the net of the last flop in its chain.
set chain 0
foreach members $chains {
    set scan_in_net [[$chip_block findBTerm "scan_in\[$chain\]"] getNet]
    set scan_out_port [$chip_block findBTerm "scan_out\[$chain\]"]
    set previous $scan_in_net
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set tied_net [$scan_out_port getNet]
    foreach iterm [$tied_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    $scan_out_port disconnect
    $scan_out_port connect $previous
    if {[llength [$tied_net getITerms]] == 0 && [llength [$tied_net getBTerms]] == 0} {
        odb::dbNet_destroy $tied_net
    }
    puts "scan chain $chain: [llength $members] flops"
    incr chain
}

# SCAN PORT BUFFERS
# The port buffers were made before the chains existed, so each scan port gets
# its buffer here, and each scan input's buffer its diode.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set loads {}
    foreach term [[[$chip_block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
        lappend loads [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads \
        -buffer_name scan_input_buffer$chain -net_name scan_input_net$chain
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_ports "scan_out\[$chain\]"] \
        -buffer_name scan_output_buffer$chain -net_name scan_output_net$chain
}
add_input_diodes [input_gates clk]
global_connect
