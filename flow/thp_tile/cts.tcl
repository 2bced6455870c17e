# CELLS
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# CLOCK GATES
# Every load of clk is a clock gate: the group gates u_gate_* and the root gate
# u_root_gate, which keeps the valid pipeline and the multiplier stages.
set chip_block [ord::get_db_block]
set units [$chip_block getDbUnitsPerMicron]
set clock_port [$chip_block findBTerm clk]
set clock_net [$clock_port getNet]
set gates {}
foreach term [$clock_net getITerms] {
    set inst [$term getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(u_gate_[a-z0-9]+|u_root_gate)\.} $name]
            || ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]
            || [[$term getMTerm] getName] ne "CLK"} {
        error "clock tree: clk drives $name/[[$term getMTerm] getName], which is not a clock gate's CLK"
    }
    lappend gates $inst
}
if {![llength $gates]} {
    error "clock tree: clk drives no clock gate"
}

proc gate_name {gate} {
    return [string map {\\ {}} [$gate getName]]
}

proc sta_pin {term} {
    return [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# GATE PLACEMENT
# Each gate moves to the centre of the flops on its GCLK net, so that the tree
# below it starts in the middle of its group.
set gated_nets {}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach term [$gated getITerms] {
        if {![$term isInputSignal]} continue
        set box [[$term getInst] getBBox]
        set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
        set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {!$count} {
        error "clock tree: [gate_name $gate] clocks no flop"
    }
    set master [$gate getMaster]
    $gate setLocation [expr {round($x_sum / $count - [$master getWidth] / 2.0)}] \
        [expr {round($y_sum / $count - [$master getHeight] / 2.0)}]
    $gate setPlacementStatus PLACED
    lappend gated_nets [$gated getName]
}
detailed_placement

# TREES BELOW THE GATES
# The tree builder works only on the gated nets, so clk is left for the upper
# tree below. The kit's fanout limit of 8 holds on clock nets too, so a leaf
# cluster takes at most 8 flops. Dummy loads are left out, since the builder
# finds no master for them when two corners are loaded (CTS-0118).
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_size 8
set cluster_diameter 60
set buffer_distance 100
repair_clock_inverters
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance -dont_use_dummy_load -repair_clock_nets
global_connect
detailed_placement

# UPPER TREE
# A buffer beside the clk pin drives one branch buffer for each run of up to 8
# gates from west to east, placed at the centre of its gates. Every gate is
# then two buffers below the pin.
set core [$chip_block getCoreArea]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set root_y [expr {[$core yMin] / double($units) + 2.0}]
set gate_clocks {}
foreach gate $gates {
    lappend gate_clocks [sta_pin [$gate findITerm CLK]]
}
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $gate_clocks -location [list $pin_x $root_y] \
    -buffer_name clock_root -net_name clock_root

proc gate_x {gate} {
    set box [$gate getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set by_x {}
foreach gate $gates {
    lappend by_x [list [gate_x $gate] $gate]
}
set by_x [lsort -integer -index 0 $by_x]
set gate_count [llength $gates]
set branch_count [expr {($gate_count + 7) / 8}]
if {$branch_count > 8} {
    error "clock tree: $gate_count gates need $branch_count branches, over the fanout limit of 8"
}
for {set branch 0} {$branch < $branch_count} {incr branch} {
    set first [expr {$branch * $gate_count / $branch_count}]
    set last [expr {($branch + 1) * $gate_count / $branch_count - 1}]
    set loads {}
    set x_sum 0.0
    set y_sum 0.0
    foreach entry [lrange $by_x $first $last] {
        set gate [lindex $entry 1]
        set box [$gate getBBox]
        set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
        lappend loads [sta_pin [$gate findITerm CLK]]
    }
    set count [llength $loads]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
        -location [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]] \
        -buffer_name clock_branch_$branch -net_name clock_branch_$branch
}
foreach inst [$chip_block getInsts] {
    if {[string match clock_root* [$inst getName]] || [string match clock_branch_* [$inst getName]]} {
        [[$inst findITerm X] getNet] setSigType CLOCK
    }
}
detailed_placement

# BRANCH PADDING
# Each gate's branch gets buffers ahead of its CLK pin until the mean arrival
# of its flops is that of the latest branch. The buffers go ahead of the gate,
# not behind it, so that its enable check gains time. The gate's clock still
# comes before the stage_valid flops that drive its enable, by the delay of the
# gate and its own tree, which its gating hold check at the fast corner needs.
# A branch stops within half a pad of the target, the pad being measured on
# the branch after its first one. The target comes from the branches without
# pads, because a padded branch can end up to half a pad past it and would
# then pull every other branch after it (run tile-be-11).
proc registers_below {inst} {
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} continue
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set load [$term getInst]
            if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend found {*}[registers_below $load]
            } elseif {[[$load getMaster] isSequential]} {
                lappend found $term
            }
        }
    }
    return $found
}

proc group_mean {registers} {
    set sum 0.0
    foreach term $registers {
        set sum [expr {$sum + [get_property [sta_pin $term] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $registers]}]
}

set groups {}
foreach gate $gates {
    set registers [registers_below $gate]
    if {![llength $registers]} {
        error "clock tree: no flop below [gate_name $gate]"
    }
    dict set groups [gate_name $gate] [list $gate $registers]
}

set pad_buffer sg13g2_buf_2
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pads {}
set step {}
set before {}
for {set round 0} {$round < 20} {incr round} {
    set means {}
    dict for {name group} $groups {
        dict set means $name [group_mean [lindex $group 1]]
    }
    set latest {}
    dict for {name group} $groups {
        if {$name ni [dict values $pads]} {
            lappend latest [dict get $means $name]
        }
    }
    set target [tcl::mathfunc::max {*}$latest]
    set inserted 0
    dict for {name group} $groups {
        set now [dict get $means $name]
        if {[dict exists $before $name]} {
            dict set step $name [expr {$now - [dict get $before $name]}]
            dict unset before $name
        }
        set half [expr {[dict exists $step $name] ? [dict get $step $name] / 2 : 0.03}]
        if {$target - $now < $half} continue
        dict set before $name $now
        set gate [lindex $group 0]
        lassign [$gate getLocation] x y
        set pad clock_pad_[dict size $pads]
        insert_buffer -buffer_cell $pad_buffer -load_pins [list [sta_pin [$gate findITerm CLK]]] \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
            -buffer_name $pad -net_name $pad
        dict set pads $pad $name
        incr inserted
    }
    puts [format "clock tree: padding round %d, target %.3f ns, %d pads added" $round $target $inserted]
    if {!$inserted} break
    detailed_placement
    estimate_parasitics -placement
}
if {$round == 20} {
    error "clock tree: branch padding did not settle in 20 rounds"
}
foreach inst [$chip_block getInsts] {
    if {[string match clock_pad_* [$inst getName]]} {
        [[$inst findITerm X] getNet] setSigType CLOCK
    }
}

# BRANCHES
dict for {name group} $groups {
    lassign $group gate registers
    set times {}
    foreach term $registers {
        lappend times [get_property [sta_pin $term] arrival_max_rise]
    }
    set pad_count [llength [lsearch -all [dict values $pads] $name]]
    puts [format "clock tree: %-24s %4d flops, %d pads, gate clock %.3f ns, flops %.3f to %.3f ns, mean %.3f ns" \
        $name [llength $times] $pad_count [get_property [sta_pin [$gate findITerm CLK]] arrival_max_rise] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [group_mean $registers]]
}
puts "clock tree: $branch_count branches, [dict size $pads] pads"
global_connect

# PORT BUDGETS
# The port delays now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
estimate_parasitics -placement
puts "\nBEFORE REPAIR"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
# Hold is repaired to 0.04 ns, which covers the gap between placement
# parasitics here and extraction at sign-off.
set hold_margin 0.04
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement
