proc fail {message} {
    puts stderr "clock_tree_report: $message"
    exit 1
}

proc readable {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

# ARGUMENTS
# OpenROAD passes no arguments to a script, so they come in CLOCK_TREE_ARGS.
if {![info exists ::env(CLOCK_TREE_ARGS)]} {
    fail "set CLOCK_TREE_ARGS, e.g. \"-db build/thp_tile/3_cts.odb -sdc constraints/thp_tile.func.sdc\""
}
set database ""
set netlists {}
set top ""
set lefs {}
set liberties {}
set spefs {}
set sdc ""
set clock_name clk
set budget ""
set report ""
set corners {slow typ fast}
set arguments $::env(CLOCK_TREE_ARGS)
while {[llength $arguments]} {
    set arguments [lassign $arguments option]
    if {![llength $arguments]} {
        fail "$option needs a value"
    }
    set arguments [lassign $arguments value]
    switch -- $option {
        -db      { set database [readable $value] }
        -netlist { lappend netlists [readable $value] }
        -top     { set top $value }
        -lef     { lappend lefs [readable $value] }
        -liberty { lappend liberties $value }
        -spef    { lappend spefs $value }
        -sdc     { set sdc [readable $value] }
        -clock   { set clock_name $value }
        -budget  { set budget $value }
        -report  { set report $value }
        -corners { set corners $value }
        default  { fail "unknown option $option" }
    }
}
if {($database eq "") == ([llength $netlists] == 0)} {
    fail "give either -db or -netlist"
}
if {[llength $netlists] && $top eq ""} {
    fail "-netlist needs -top"
}
if {$sdc eq ""} {
    fail "-sdc is missing"
}
if {$budget ne "" && ![string is double -strict $budget]} {
    fail "-budget $budget is not a number"
}
set cell_libs {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
if {![llength $corners]} {
    fail "-corners is empty"
}
foreach corner $corners {
    if {![dict exists $cell_libs $corner]} {
        fail "unknown corner $corner, not one of [dict keys $cell_libs]"
    }
}

# FILES BY CORNER
# A Liberty view or a SPEF may name its corner as CORNER:FILE. With more than
# one corner a Liberty view must name it. The flow writes each corner's SPEF
# beside the slow one (PREFIX.slow.spef, PREFIX.spef, PREFIX.fast.spef), so a
# slow SPEF without a corner brings the other two, and a missing one fails.
proc corner_files {entries what} {
    global corners
    set found {}
    foreach entry $entries {
        if {[regexp {^(slow|typ|fast):(.+)$} $entry -> corner file]} {
            if {$corner ni $corners} {
                fail "$what $entry is for a corner that is not loaded"
            }
            dict lappend found $corner $file
        } elseif {[llength $corners] == 1} {
            dict lappend found [lindex $corners 0] $entry
        } elseif {$what eq "SPEF" && [regexp {^(.*)\.slow\.spef$} $entry -> prefix]} {
            set siblings [dict create slow $entry typ $prefix.spef fast $prefix.fast.spef]
            foreach corner $corners {
                dict lappend found $corner [dict get $siblings $corner]
            }
        } else {
            fail "$what $entry names no corner, and [llength $corners] corners are loaded"
        }
    }
    return $found
}
set corner_liberties [corner_files $liberties Liberty]
set corner_spefs [corner_files $spefs SPEF]
if {[llength $spefs]} {
    foreach corner $corners {
        if {![dict exists $corner_spefs $corner]} {
            fail "no SPEF for the $corner corner"
        }
    }
}

# DESIGN
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {$database ne ""} {
    read_db $database
} else {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach lef $lefs {
        read_lef $lef
    }
}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $platform_dir/lib/[dict get $cell_libs $corner].lib
    if {[dict exists $corner_liberties $corner]} {
        foreach liberty [dict get $corner_liberties $corner] {
            read_liberty -corner $corner [readable $liberty]
        }
    }
}
if {[llength $netlists]} {
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design $top
}
source flow/lib/parasitics.tcl

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
    fail "$sdc defines no clock $clock_name"
}

# PARASITICS
# A SPEF may name the instance that it belongs to, as PATH=FILE, for a block
# read flat below its top.
if {[llength $spefs]} {
    foreach corner $corners {
        foreach spef [dict get $corner_spefs $corner] {
            if {[regexp {^([^=]+)=(.+)$} $spef -> instance path]} {
                read_spef -corner $corner -path $instance [readable $path]
            } else {
                read_spef -corner $corner [readable $spef]
            }
        }
    }
    utl::teeStringBegin
    report_parasitic_annotation
    set annotation [utl::teeStringEnd]
    foreach kind {unannotated {partially unannotated}} {
        if {![regexp "Found (\\d+) $kind drivers" $annotation -> missing]} {
            fail "report_parasitic_annotation gave no count of $kind drivers"
        }
        if {$missing > 0} {
            fail "the SPEF leaves $missing drivers $kind"
        }
    }
    set parasitics extracted
} elseif {$database ne ""} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    fail "a netlist needs -spef"
}

# REGISTERS
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] 1
}
if {![dict size $sinks]} {
    fail "no register clock pins"
}

# CLOCK ARRIVALS BY CORNER
# The timer's pin property gives the latest arrival over every corner, so each
# corner's arrivals are read from its hold checks instead. The capture clock of
# a hold check is the late arrival at the clock pin, derates included, as at
# sign-off. A register's group is the last clock gate on that clock path, and
# the gates' own clock pins are timed by their enable checks.
proc is_gate_pin {pin port} {
    if {[$pin is_top_level_port] || [$pin port_name] ne $port} {
        return 0
    }
    return [string match sg13g2_*gcp_* [get_property [$pin instance] ref_name]]
}

set path_limit [expr {20 * [dict size $sinks]}]
set arrivals {}
set group_of {}
set gate_arrivals {}
foreach corner $corners {
    set found {}
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count $path_limit \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock_path [$path_end target_clk_path]
        if {$clock_path eq "NULL" || [get_name [$path_end target_clk]] ne $clock_name} continue
        set pin [$clock_path pin]
        set name [get_full_name $pin]
        set arrival [expr {[$clock_path arrival] * 1e9}]
        if {[dict exists $sinks $name]} {
            if {[dict exists $found $name]} continue
            dict set found $name $arrival
            if {![dict exists $group_of $name]} {
                set gate ungated
                foreach path_pin [$clock_path pins] {
                    if {[is_gate_pin $path_pin GCLK]} {
                        set gate [get_full_name [$path_pin instance]]
                        break
                    }
                }
                dict set group_of $name $gate
            }
        } elseif {[is_gate_pin $pin CLK]} {
            dict set gate_arrivals $corner [get_full_name [$pin instance]] $arrival
        }
    }
    if {[dict size $found] != [dict size $sinks]} {
        fail "$corner corner: hold checks reach [dict size $found] of [dict size $sinks] register clock pins"
    }
    dict for {name arrival} $found {
        if {abs($arrival) > 1e6} {
            fail "[get_full_name $name] is not reached by $clock_name"
        }
    }
    dict set arrivals $corner $found
}

# PORT REGISTERS
# Registers that end a path from an input or start a path to an output, held
# to the mean of all. A path lists its pins from the endpoint back.
proc path_cells {paths index} {
    set cells {}
    foreach path_end $paths {
        set pin [lindex [[$path_end path] pins] $index]
        if {![$pin is_top_level_port]} {
            dict set cells [get_full_name [$pin instance]] 1
        }
    }
    return $cells
}
set port_registers [dict merge \
    [path_cells [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
        -group_path_count $path_limit -endpoint_path_count 1] 0] \
    [path_cells [find_timing_paths -to [all_outputs] -path_delay max \
        -group_path_count $path_limit -endpoint_path_count 1] end]]
set port_count 0
dict for {pin gate} $group_of {
    if {[dict exists $port_registers [file dirname $pin]]} {
        incr port_count
    }
}
set period [get_property $clock period]
set port_limit [expr {max(0.02 * $period, 0.3)}]

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# REPORT
set lines {}
lappend lines "CLOCK TREE"
lappend lines [format "%-22s %s" design [expr {$database ne "" ? $database : [join $netlists]}]]
lappend lines [format "%-22s %s" parasitics $parasitics]
lappend lines [format "%-22s %s, period %.2f ns" clock $clock_name $period]
lappend lines [format "%-22s %d" registers [dict size $sinks]]
lappend lines [format "%-22s %d" port_registers $port_count]
if {$budget ne ""} {
    lappend lines [format "%-22s %.3f ns" insertion_budget $budget]
}
set failures {}
foreach corner $corners {
    set found [dict get $arrivals $corner]
    set values [dict values $found]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set tile_mean [mean $values]
    if {$latest <= 0.0} {
        fail "$clock_name has no tree at the $corner corner, every latency is zero"
    }
    set latest_pin ""
    set worst_offset -1.0
    set port_offset 0.0
    set port_pin ""
    dict for {pin arrival} $found {
        if {$arrival == $latest && $latest_pin eq ""} {
            set latest_pin $pin
        }
        set offset [expr {abs($arrival - $tile_mean)}]
        if {$offset > $worst_offset} {
            set worst_offset $offset
            set worst_pin $pin
        }
        if {[dict exists $port_registers [file dirname $pin]] && $offset > $port_offset} {
            set port_offset $offset
            set port_pin $pin
        }
    }
    lappend lines ""
    lappend lines "[string toupper $corner] CORNER"
    lappend lines [format "%-22s %.3f ns" insertion_min $earliest]
    lappend lines [format "%-22s %.3f ns" insertion_mean $tile_mean]
    lappend lines [format "%-22s %.3f ns (%s)" insertion_max $latest $latest_pin]
    lappend lines [format "%-22s %.3f ns" skew [expr {$latest - $earliest}]]
    lappend lines [format "%-22s %.3f ns (%s)" worst_off_mean $worst_offset $worst_pin]
    lappend lines [format "%-22s %.3f ns (limit %.3f ns)" port_offset_from_mean $port_offset $port_limit]

    # Groups by clock gate, the latest mean first
    set groups {}
    dict for {pin arrival} $found {
        dict lappend groups [dict get $group_of $pin] $arrival
    }
    set rows {}
    dict for {gate times} $groups {
        lappend rows [list $gate [llength $times] [mean $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    lappend lines [format "%-28s %6s %8s %8s %8s %8s %8s" gate flops clock mean min max spread]
    foreach row [lsort -real -decreasing -index 2 $rows] {
        lassign $row gate flops group_mean group_min group_max
        if {$gate eq "ungated"} {
            set gate_clock "-"
        } elseif {[dict exists $gate_arrivals $corner $gate]} {
            set gate_clock [format %.3f [dict get $gate_arrivals $corner $gate]]
        } else {
            fail "$corner corner: the clock pin of $gate is not timed"
        }
        lappend lines [format "%-28s %6d %8s %8.3f %8.3f %8.3f %8.3f" $gate $flops $gate_clock \
            $group_mean $group_min $group_max [expr {$group_max - $group_min}]]
    }

    if {$budget ne "" && $latest > $budget} {
        lappend failures [format "%s insertion %.3f ns is over the budget of %.3f ns" $corner $latest $budget]
    }
    if {$port_offset > $port_limit} {
        lappend failures [format "%s port register %s lies %.3f ns from the mean" $corner $port_pin $port_offset]
    }
}
lappend lines ""
lappend lines [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "PASS"}]
set text [join $lines \n]
puts $text
if {$report ne ""} {
    file mkdir [file dirname $report]
    set handle [open $report w]
    puts $handle $text
    close $handle
}
if {[llength $failures]} {
    exit 1
}
