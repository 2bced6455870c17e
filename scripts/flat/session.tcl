source scripts/flat/load.tcl
if {"timing" in $checks} {
    source scripts/flat/timing.tcl
}
if {"clock" in $checks} {
    source scripts/flat/clock.tcl
}
if {"reset" in $checks} {
    source scripts/flat/reset.tcl
}

# SUMMARY
# The driver reads these lines, and takes a session without the last one as failed.
puts ""
set failed 0
foreach line $summary {
    puts $line
    if {[string match "*: FAIL*" $line]} {
        set failed 1
    }
}
puts "FLAT session $mode $corner: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
