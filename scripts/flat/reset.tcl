# SRAM CONTROL PINS
set control_pins {}
foreach sram $srams {
    foreach name {A_MEN A_WEN A_REN A_ADDR*} {
        lappend control_pins {*}[get_pins -quiet -of_objects $sram -filter "lib_pin_name =~ $name"]
    }
}
if {[llength $control_pins] != 13 * [llength $srams]} {
    fail "found [llength $control_pins] SRAM enable and address pins, not [expr {13 * [llength $srams]}]"
}

# REGISTERS BEHIND THEM
# Walked back through the top's combinational cells to the first register on
# every input. The cone must stay in the top, since the tiles drive no SRAM.
set registers [dict create]
foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
}
set visited [dict create]
set control_registers {}
set work $control_pins
while {[llength $work]} {
    set work [lassign $work pin]
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[dict exists $visited $name]} continue
        dict set visited $name 1
        if {[get_property $cell is_hierarchical]} {
            fail "the cone of the SRAM enables reaches $name"
        }
        if {[dict exists $registers $name]} {
            lappend control_registers $cell
            continue
        }
        lappend work {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
}
if {![llength $control_registers]} {
    fail "no register behind the SRAM enable and address pins"
}

# RESET PINS
# A reset pin tied high is a register without reset. Every other one must
# have a recovery and a removal check, from a register that has no
# asynchronous reset of its own, so that the reset asserts on a clock edge.
proc tied_off {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

puts "\nRESET RECOVERY AND REMOVAL AT THE SRAM CONTROL REGISTERS, $mode mode, $corner corner"
puts "recovery and removal checks: sta_recovery_removal_checks_enabled $::sta_recovery_removal_checks_enabled"
set reset_pins {}
set unreset 0
foreach register $control_registers {
    set pins [get_pins -quiet -of_objects $register -filter "lib_pin_name == RESET_B || lib_pin_name == SET_B"]
    if {![llength $pins]} {
        incr unreset
        continue
    }
    foreach pin $pins {
        if {[tied_off $pin]} {
            incr unreset
        } else {
            lappend reset_pins $pin
        }
    }
}
puts "[llength $control_registers] registers behind [llength $control_pins] SRAM pins, [llength $reset_pins] with a reset, $unreset without"

set problems {}
set sources [dict create]
foreach {side check} {max recovery min removal} {
    set worst {}
    puts "$check:"
    foreach pin $reset_pins {
        set found 0
        foreach path_end [find_timing_paths -to $pin -path_delay $side] {
            if {[$path_end check_role] ne $check} continue
            set found 1
            puts [path_line $path_end]
            set slack [sta::time_sta_ui [$path_end slack]]
            if {![string is double -strict $slack]} {
                lappend problems "$check slack at [get_full_name $pin] is $slack"
                continue
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            set start [[[$path_end path] start_path] pin]
            set source [get_cells -quiet -of_objects $start]
            if {![llength $source] || ![dict exists $registers [get_full_name $source]]} {
                lappend problems "[get_full_name $pin] is released from [get_full_name $start], not from a register"
                continue
            }
            dict set sources [get_full_name $source] $source
        }
        if {!$found} {
            lappend problems "[get_full_name $pin] has no $check check"
        }
    }
    if {$worst eq ""} {
        lappend summary [format "FLAT reset_%s %s %s: FAIL no %s check on %d reset pins" \
            $check $mode $corner $check [llength $reset_pins]]
    } else {
        lappend summary [format "FLAT reset_%s %s %s: %s worst %.3f ns over %d reset pins" \
            $check $mode $corner [expr {$worst >= 0.0 ? "PASS" : "FAIL"}] $worst [llength $reset_pins]]
    }
}

dict for {name source} $sources {
    set asynchronous {}
    foreach pin [get_pins -quiet -of_objects $source -filter "lib_pin_name == RESET_B || lib_pin_name == SET_B"] {
        if {![tied_off $pin]} {
            lappend asynchronous [get_full_name $pin]
        }
    }
    puts "released from $name, [expr {[llength $asynchronous] ? "reset at [join $asynchronous {, }]" : "no reset of its own"}]"
    if {[llength $asynchronous]} {
        lappend problems "$name, which releases the reset, asserts asynchronously through [lindex $asynchronous 0]"
    }
}
foreach problem [lrange $problems 0 9] {
    puts "reset problem: $problem"
}
lappend summary [format "FLAT reset_source %s %s: %s %d reset pins released from %s, %d problems" $mode $corner \
    [expr {[llength $problems] || ![dict size $sources] ? "FAIL" : "PASS"}] [llength $reset_pins] \
    [expr {[dict size $sources] ? [join [dict keys $sources] {, }] : "no register"}] [llength $problems]]
