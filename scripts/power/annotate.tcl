# DESIGN
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design thp_top

set tiles [get_cells -quiet -filter "ref_name == thp_tile" *]
if {[llength $tiles] != 6} { fail "found [llength $tiles] thp_tile instances, not 6" }
set tile_names [lmap tile $tiles { get_full_name $tile }]

# LOADS AND DRIVERS
# Only the mode SDC's electrical and case settings are applied. No clock is
# created, because a clock pin would then take the clock's full activity and
# a closed gate would still show as switching.
set applied 0
set sdc [open $::env(POWER_SDC)]
while {[gets $sdc line] >= 0} {
    if {[regexp {^\s*(set_driving_cell|set_load|set_case_analysis)\s} $line]} {
        eval $line
        incr applied
    }
}
close $sdc
if {$applied == 0} { fail "no load, driver or case setting read from $::env(POWER_SDC)" }

# PARASITICS
read_spef $::env(POWER_TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Every cell pin on the clk net must have switched in the window.
set clock_pins 0
foreach pin [get_pins -quiet -of_objects [get_nets clk]] {
    if {[$pin instance] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
    set activity [get_property $pin activity]
    if {[lindex $activity 2] ne "saif" || [lindex $activity 0] <= 0.0} {
        fail "clk pin [get_full_name $pin] has no simulated activity ($activity)"
    }
    incr clock_pins
}
if {$clock_pins == 0} { fail "no cell pin on the clk net" }
puts "POWER clk_pins $clock_pins ($activity)"

# SRAM READ DATA
# The macro views have no sequential model, so the timer carries no activity
# from an SRAM's clock to its outputs, and the flops they feed keep none either,
# simulated or default. Each read data net is cut from its SRAM output, which
# makes its loads starting points that take their simulated activity. The net's
# switching, which belongs to the SRAM, is added to the macro figure from the
# same activity and the capacitance noted before the cut.
set scene [sta::cmd_scene]
set read_nets {}
foreach sram [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach pin [get_pins -quiet -of_objects $sram -filter "direction == output"] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        lappend read_nets [list [$net capacitance $scene max] $loads]
        disconnect_pin [get_full_name $net] $pin
    }
}
if {![llength $read_nets]} { fail "no SRAM output drives a net" }

set read_pins 0
set read_watts 0.0
foreach net $read_nets {
    lassign $net capacitance loads
    set density {}
    foreach pin $loads {
        set activity [get_property $pin activity]
        if {[lindex $activity 2] ni {saif constant}} {
            fail "SRAM load [get_full_name $pin] has no simulated activity ($activity)"
        }
        set density [lindex $activity 0]
        incr read_pins
    }
    if {$density eq ""} { fail "an SRAM output net has no load" }
    set read_watts [expr {$read_watts + 0.5 * $capacitance * $::env(POWER_VOLTAGE) ** 2 * $density}]
}
