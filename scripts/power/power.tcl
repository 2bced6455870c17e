proc fail {message} {
    puts "POWER ERROR $message"
    exit 1
}

source [file join [file dirname [info script]] annotate.tcl]

# STANDARD-CELL POWER
# Every tile cell is a leaf here, so it is counted.
set pins [dict create top 0 tile 0]
set unannotated [dict create top 0 tile 0]
set watts [dict create top 0.0 tile 0.0 macro $read_watts]
set leakage [dict create top 0.0 tile 0.0 macro 0.0]
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} { fail "no Liberty cell for $cell ([get_full_name $inst])" }
    set power [sta::instance_power $inst $scene]
    if {[string match RM_IHPSG13_* $cell]} {
        set level macro
    } else {
        set level [expr {[get_full_name [$inst parent]] in $tile_names ? "tile" : "top"}]
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            dict incr pins $level
            if {[lindex [get_property $pin activity] 2] ni {saif constant}} {
                dict incr unannotated $level
                if {[dict get $unannotated $level] <= 10} { puts "POWER unannotated [get_full_name $pin]" }
            }
        }
    }
    dict set watts $level [expr {[dict get $watts $level] + [lindex $power 3]}]
    dict set leakage $level [expr {[dict get $leakage $level] + [lindex $power 2]}]
}

# SRAM CLOCK EDGES
# The timer weights each access energy of the SRAM clock by the product of the
# enables' duties, as if they were independent, while the enable and read
# enable move together. The clock edges in each state are counted in the
# simulation instead, so the SRAM figure without its clock pins is given here.
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set sram_clocks [get_pins -of_objects $srams -filter "lib_pin_name == A_CLK"]
if {[llength $sram_clocks] != [llength $srams]} { fail "found [llength $sram_clocks] SRAM clock pins for [llength $srams] SRAMs" }
set_power_activity -pins $sram_clocks -density 0 -duty 0
set sram_other $read_watts
foreach sram $srams {
    set sram_other [expr {$sram_other + [lindex [sta::instance_power $sram $scene] 3]}]
}

foreach level {top tile} {
    puts "POWER ${level}_pins [dict get $pins $level]"
    puts "POWER ${level}_unannotated_pins [dict get $unannotated $level]"
}
puts "POWER sram_read_pins $read_pins"
foreach level {top tile macro} {
    puts [format "POWER %s_mw %.6f" $level [expr {1e3 * [dict get $watts $level]}]]
    puts [format "POWER %s_leakage_mw %.6f" $level [expr {1e3 * [dict get $leakage $level]}]]
}
puts [format "POWER sram_read_nets_mw %.6f" [expr {1e3 * $read_watts}]]
puts [format "POWER sram_without_clock_mw %.6f" [expr {1e3 * $sram_other}]]
puts "POWER srams [llength $srams]"
puts [format "POWER cells_mw %.6f" [expr {1e3 * ([dict get $watts top] + [dict get $watts tile])}]]
puts "POWER done"
