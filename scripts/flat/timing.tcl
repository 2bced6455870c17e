# CONSTRAINED ENDPOINTS
# The timer lists the first stage of a synchronizer that samples an
# asynchronous input as unconstrained even where a set_max_delay bounds it, so
# such an endpoint passes only if its worst path is that bound.
lassign [captured {check_setup -no_clock -multiple_clock -loops -generated_clocks}] text problems
set setup_problems [string trim $text]
lassign [captured {check_setup -verbose -unconstrained_endpoints}] text problems
set unconstrained {}
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*" $line]} continue
    set endpoint {}
    foreach name [list $line [string map {[ \\[ ] \\]} $line]] {
        if {![llength $endpoint]} {
            set endpoint [concat [get_pins -quiet $name] [get_ports -quiet $name]]
        }
    }
    if {![llength $endpoint]} {
        fail "check_setup names $line, which is neither a pin nor a port"
    }
    set bounded 0
    foreach path_end [find_timing_paths -to $endpoint -path_delay max] {
        if {[$path_end is_path_delay]} {
            set bounded 1
        }
    }
    if {!$bounded} {
        lappend unconstrained $line
    }
}
if {$setup_problems ne ""} {
    puts $setup_problems
}
foreach pin [lrange $unconstrained 0 9] {
    puts "unconstrained endpoint $pin"
}
set constrained [expr {$setup_problems eq "" && ![llength $unconstrained]}]
lappend summary [format "FLAT constrained %s %s: %s %d unconstrained endpoints%s" $mode $corner \
    [expr {$constrained ? "PASS" : "FAIL"}] [llength $unconstrained] \
    [expr {$setup_problems eq "" ? "" : ", check_setup not clean"}]]

# SLACK
# Setup, recovery and gating checks are max paths, hold and removal min paths.
puts "\nWORST PATHS, $mode mode, $corner corner"
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "port delays of $clock count from $pin"
}
foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "no $check paths found"
    }
    puts "$check:"
    foreach path_end [lrange $paths 0 4] {
        puts [path_line $path_end]
    }
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
        fail "no $check slack figure"
    }
    set passed [expr {$worst >= 0.0}]
    lappend summary [format "FLAT %s %s %s: %s worst %.3f ns, total negative %.3f ns" $check $mode $corner \
        [expr {$passed ? "PASS" : "FAIL"}] $worst $total]
}

# DISPATCH HOP
# Every path through the tiles' disp_* pins, from the dispatch register at the
# spine centre to the tiles' input registers.
set hop_pins {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        if {[string match "disp_*" [get_property $pin name]]} {
            lappend hop_pins $pin
        }
    }
}
if {![llength $hop_pins]} {
    fail "no tile pin named disp_*"
}
puts "\nDISPATCH HOP, $mode mode, $corner corner, [llength $hop_pins] tile pins"
foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -through $hop_pins -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "no $check path through the dispatch pins"
    }
    set failing 0
    foreach path_end $paths {
        if {[$path_end slack] < 0.0} {
            incr failing
        }
    }
    puts "$check:"
    foreach path_end [lrange $paths 0 2] {
        puts [path_line $path_end]
    }
    lappend summary [format "FLAT dispatch_%s %s %s: %s worst %.3f ns over %d endpoints, %d failing" \
        $check $mode $corner [expr {$failing ? "FAIL" : "PASS"}] \
        [sta::time_sta_ui [[lindex $paths 0] slack]] [llength $paths] $failing]
}
