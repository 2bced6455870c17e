proc fail {message} {
    puts "BREAKDOWN ERROR $message"
    exit 1
}

source [file join [file dirname [info script]] annotate.tcl]

# UNITS
# Rows in the order of the report. A vote that ties goes to the earlier row.
set unit_order(top) {input coef dispatch bus collector apb line sync clock scan fill}
set unit_order(tile) {input multiplier update gain result valid sync clock scan fill}
array set label {
    top,input      "input stage"
    top,coef       "coefficient access and capture"
    top,dispatch   "dispatch register and bank select"
    top,bus        "dispatch bus to the tiles"
    top,collector  "collector"
    top,apb        "APB slave and register file"
    top,line       "line mask and line enable"
    top,sync       "reset and enable synchronizers"
    top,clock      "clock trunk and leaves"
    top,scan       "scan-only cells"
    top,fill       "fillers"
    tile,input      "input and T6/T12 copy registers"
    tile,multiplier "multipliers"
    tile,update     "line updates"
    tile,gain       "gain scaling"
    tile,result     "result registers"
    tile,valid      "valid pipeline and root gate"
    tile,sync       "reset tree"
    tile,clock      "clock tree"
    tile,scan       "scan-only cells"
    tile,fill       "fillers"
}

# Names below the level, first match wins
set names(top) {
    {^(clock_(trunk|tap|leaf|pad)_|clkbuf_|eco_pclk_leaf_)} clock
    {^(u_input_stage\.|(tone|tone_valid|stage_valid|stage_tone|stage_point|in_ready)[[$])} input
    {^(u_apb_slave\.u_line_enable\.|u_line_mask\.|line_|run_enable[[$]|eco_)} line
    {^(u_coef_access\.|u_coef_store\.|(command_data|command_tone|command_write|acknowledge|read_data|bank_word)[[$])} coef
    {^(u_dispatch\.|disp_)} dispatch
    {^(u_collector\.|out_)} collector
    {^(u_apb_slave\.|(apb_prdata|apb_pready|apb_pslverr|enable|request|request_tone|request_write|request_data)[[$])} apb
    {^(u_(core|ready|apb)_reset_sync\.|u_core_flag_sync\.|u_enable_sync\.|enable_sync[[$])} sync
}
set names(tile) {
    {^(clkbuf_|clock_(pad|branch)_|clock_root)} clock
    {^u_gate_[a-z0-9]+\.enable[[$]} valid
    {^u_gate_[a-z0-9]+\.u_gate$} clock
    {^(u_root_gate\.|(stage_valid|res_valid)[[$])} valid
    {^(t0_tone|t0_point|t0_coef|b10|b20|b21|b30|b31|b32|g[0-3]|line0_unused_[iq]|t6_[a-z0-9]+|t12_tone)[[$]} input
    {^(g_two\.|g_three\.|feedback[01]_product_[iq][[$])} multiplier
    {^(u[0-3]|partial[23]_[iq])[[$]} update
    {^y[0-2][[$]} gain
    {^(res_point|res_tone)[[$]} result
}

# Names that synthesis, repair, clock tree and antenna steps give
set tool_name {^(_\d+_|(fanout|hold|input|output|load_slew|max_cap|wire|rebuffer|split|place|clkload)\d*|ANTENNA_\d+|tile_diode_\d+|input_diode_\d+|sram_diode_\d+|macro_input_buffer_\d+|delaybuf_\d+_)$}

# Ports of each level, and tile pins as the top sees them
set ports(top) {
    {^(in_valid|in_ready|in_tone|in_point)} input
    {^(out_valid|out_tone|out_point)} collector
    {^apb_} apb
    {^(clk|pclk)$} clock
    {^(rst_n|presetn)$} sync
    {^(scan_en|scan_in|scan_out|test_mode)} scan
}
set ports(tile) {
    {^(disp_load|res_valid)$} valid
    {^disp_} input
    {^res_} result
    {^clk$} clock
    {^rst_n$} sync
    {^scan_} scan
}
set tile_pins {
    {^disp_} bus
    {^res_} collector
    {^clk$} clock
    {^rst_n$} sync
    {^scan_} scan
}

proc match_unit {table name} {
    foreach {pattern unit} $table {
        if {[regexp $pattern $name]} { return $unit }
    }
    return ""
}

# LIBRARY CELLS
# Per cell: sequential (it has a setup check), the inputs that pass a clock
# on, its clock, reset and scan pins, and its outputs.
proc cell_info {cell} {
    global info
    set key [$cell name]
    if {[info exists info($key)]} { return $info($key) }
    set sequential 0
    set through {}
    set clocks {}
    set resets {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [[$arc_set from] name]
        switch -- [$arc_set role] {
            setup { set sequential 1; lappend clocks $from }
            combinational { lappend through $from }
            "Reg Set/Clr" { lappend resets $from }
        }
    }
    set outputs {}
    set signals 0
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        switch [get_property $port direction] {
            output { lappend outputs [$port name]; incr signals }
            input { incr signals }
        }
    }
    $iterator finish
    set scans {}
    foreach pin {SCD SCE} {
        if {[$cell find_liberty_port $pin] ne "NULL"} { lappend scans $pin }
    }
    set macro [string match RM_IHPSG13_* $key]
    set info($key) [dict create sequential $sequential through [lsort -unique $through] clocks [lsort -unique $clocks] \
        resets [lsort -unique $resets] scans $scans outputs $outputs signals $signals macro $macro]
    return $info($key)
}

# LEVELS
set tile_prefix {}
foreach tile $tile_names { dict set tile_prefix $tile [string length $tile] }

proc level_of {inst} {
    global tile_prefix
    set parent [get_full_name [$inst parent]]
    return [expr {[dict exists $tile_prefix $parent] ? $parent : "top"}]
}

proc kind {level} {
    return [expr {$level eq "top" ? "top" : "tile"}]
}

proc local_name {inst level} {
    global tile_prefix
    set name [get_full_name $inst]
    if {$level eq "top"} { return $name }
    return [string range $name [expr {[dict get $tile_prefix $level] + 1}] end]
}

# CLOCK NETWORK
# Every cell that a clock reaches from clk or pclk through buffers, inverters
# and clock gates. Each cell keeps the gate it hangs under, so the top's clock
# power can be split by branch.
set branch [dict create]
set todo {}
foreach name {clk pclk} {
    set net [get_nets -quiet $name]
    if {$net eq ""} { fail "no $name net" }
    lappend todo [list $net ungated]
}
while {[llength $todo] > 0} {
    set todo [lassign $todo item]
    lassign $item net gate
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_leaf] || ![$pin is_load]} continue
        set inst [$pin instance]
        set cell [$inst liberty_cell]
        if {$cell eq "NULL" || [dict exists $branch $inst]} continue
        set cell_info [cell_info $cell]
        if {[[$pin liberty_port] name] ni [dict get $cell_info through]} continue
        set below [expr {[dict get $cell_info sequential] ? $inst : $gate}]
        dict set branch $inst $below
        foreach output [dict get $cell_info outputs] {
            set out_net [[$inst find_pin $output] net]
            if {$out_net ne "NULL"} { lappend todo [list $out_net $below] }
        }
    }
    $iterator finish
}
if {[dict size $branch] == 0} { fail "no cell on the clock network" }

# UNNAMED CELLS
# A cell without a unit name goes to the unit that most of the pins it drives
# belong to. A register's pin counts for its unit, or for the clock tree, the
# reset tree or scan if it is a clock, reset or scan pin, and a gate's pin
# counts for the unit of that gate's own loads, so logic follows the registers
# it feeds. A cell whose loads give no unit (an antenna diode, or a repair
# buffer that drives only diodes) takes the unit of its input net's driver.
# The votes recurse along the deepest cone of unnamed gates.
interp recursionlimit {} 100000
set unit [dict create]
set forward [dict create]
set visiting [dict create]

proc unit_of {inst} {
    global unit names tool_name branch
    if {[dict exists $unit $inst]} { return [dict get $unit $inst] }
    set level [level_of $inst]
    set cell_info [cell_info [$inst liberty_cell]]
    if {[dict get $cell_info macro]} {
        set result sram
    } elseif {[dict get $cell_info signals] == 0} {
        set result fill
    } else {
        set name [local_name $inst $level]
        set result [match_unit $names([kind $level]) $name]
        if {$result eq ""} {
            if {![regexp $tool_name $name]} {
                fail "[get_full_name $inst] ([get_property $inst ref_name]) carries a name that no unit claims"
            }
            if {[dict exists $branch $inst]} {
                set result clock
            } else {
                set result [forward_vote $inst]
            }
        }
        if {$result eq ""} {
            foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
                if {[set net [$pin net]] ne "NULL"} {
                    set result [net_unit $net $level]
                    break
                }
            }
        }
        if {$result eq ""} { fail "[get_full_name $inst] drives no pin that counts and sits on no net with a driver" }
    }
    dict set unit $inst $result
    return $result
}

proc pin_vote {pin} {
    global branch
    set inst [$pin instance]
    set cell_info [cell_info [$inst liberty_cell]]
    set port [[$pin liberty_port] name]
    if {[llength [dict get $cell_info outputs]] == 0 && ![dict get $cell_info macro]} { return "" }
    if {([dict exists $branch $inst] && $port in [dict get $cell_info through]) || $port in [dict get $cell_info clocks]} {
        return clock
    }
    if {$port in [dict get $cell_info resets]} { return sync }
    if {$port in [dict get $cell_info scans]} { return scan }
    if {[dict get $cell_info macro]} { return coef }
    if {[dict get $cell_info sequential]} { return [unit_of $inst] }
    return [forward_vote $inst]
}

proc forward_vote {inst} {
    global forward visiting unit_order ports tile_pins
    if {[dict exists $forward $inst]} { return [dict get $forward $inst] }
    if {[dict exists $visiting $inst]} { fail "combinational loop through [get_full_name $inst]" }
    dict set visiting $inst 1
    set level [level_of $inst]
    set cell_info [cell_info [$inst liberty_cell]]
    set votes [dict create]
    foreach output [dict get $cell_info outputs] {
        set driver [$inst find_pin $output]
        set net [$driver net]
        if {$net eq "NULL"} continue
        set iterator [$net pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {$pin eq $driver} continue
            if {[$pin is_hierarchical]} {
                if {[get_property $pin direction] ne "input"} continue
                set vote [match_unit $tile_pins [$pin port_name]]
            } elseif {[$pin is_load]} {
                set vote [pin_vote $pin]
            } else {
                continue
            }
            if {$vote ne ""} { dict incr votes $vote }
        }
        $iterator finish
        set iterator [$net term_iterator]
        while {[$iterator has_next]} {
            set port_pin [[$iterator next] pin]
            if {[get_property $port_pin direction] eq "output"} {
                dict incr votes [match_unit $ports([kind $level]) [$port_pin port_name]]
            }
        }
        $iterator finish
    }
    dict unset votes ""
    set result ""
    set most 0
    foreach candidate $unit_order([kind $level]) {
        if {[dict exists $votes $candidate] && [dict get $votes $candidate] > $most} {
            set result $candidate
            set most [dict get $votes $candidate]
        }
    }
    dict unset visiting $inst
    dict set forward $inst $result
    return $result
}

proc net_unit {net level} {
    global ports tile_pins
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_hierarchical] && [get_property $pin direction] eq "output"} {
            set result [match_unit $tile_pins [$pin port_name]]
        } elseif {[$pin is_leaf] && [$pin is_driver]} {
            set result [unit_of [$pin instance]]
        } else {
            continue
        }
        $iterator finish
        return $result
    }
    $iterator finish
    set iterator [$net term_iterator]
    while {[$iterator has_next]} {
        set port_pin [[$iterator next] pin]
        if {[get_property $port_pin direction] eq "input"} {
            $iterator finish
            return [match_unit $ports([kind $level]) [$port_pin port_name]]
        }
    }
    $iterator finish
    return ""
}

# DISPATCH BUS REACH
# Every tone crosses the whole bus, but each tile takes only its own slot, so
# the bus power is also split by how many tiles a repeater feeds.
set reach [dict create]

proc tiles_reached {inst} {
    global reach
    if {[dict exists $reach $inst]} { return [dict get $reach $inst] }
    set tiles {}
    foreach output [dict get [cell_info [$inst liberty_cell]] outputs] {
        set net [[$inst find_pin $output] net]
        if {$net eq "NULL"} continue
        set iterator [$net pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[$pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                lappend tiles [get_full_name [$pin instance]]
            } elseif {[$pin is_leaf] && [$pin is_load] && [unit_of [$pin instance]] eq "bus"} {
                set tiles [concat $tiles [tiles_reached [$pin instance]]]
            }
        }
        $iterator finish
    }
    set tiles [lsort -unique $tiles]
    dict set reach $inst $tiles
    return $tiles
}

# POWER BY UNIT AND GROUP
# Dynamic power (internal and switching) goes to the clock group for a cell
# on the clock network, to the sequential group for any other register or
# latch and to the combinational group for the rest. Leakage is a group of
# its own.
array set total {}
array set sum {}
array set cells {}
array set pins {}
array set unannotated {}
set macro_watts 0.0
set cell_list [open $::env(BREAKDOWN_CELLS) w]
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} { fail "no Liberty cell for [get_full_name $inst]" }
    lassign [sta::instance_power $inst $scene] internal switching leakage all
    set level [level_of $inst]
    set row [unit_of $inst]
    if {$row eq "sram"} {
        set macro_watts [expr {$macro_watts + $all}]
        continue
    }
    set cell_info [cell_info $cell]
    if {[dict exists $branch $inst]} {
        set group clock
    } elseif {[dict get $cell_info sequential]} {
        set group sequential
    } else {
        set group combinational
    }
    foreach {key value} [list $group [expr {$internal + $switching}] leakage $leakage] {
        set index $level,$row,$key
        if {![info exists sum($index)]} { set sum($index) 0.0 }
        set sum($index) [expr {$sum($index) + $value}]
    }
    if {![info exists total($level)]} { set total($level) 0.0; set pins($level) 0; set unannotated($level) 0 }
    set total($level) [expr {$total($level) + $all}]
    if {![info exists cells($level,$row)]} { set cells($level,$row) 0 }
    incr cells($level,$row)
    if {$row ne "fill"} {
        puts $cell_list [format "%s %s %s %s %s %.6f" $level $row $group [get_full_name $inst] [$cell name] [expr {1e3 * $all}]]
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            incr pins($level)
            if {[lindex [get_property $pin activity] 2] ni {saif constant}} { incr unannotated($level) }
        }
    }
    if {$level eq "top" && $row eq "bus"} {
        set count [llength [tiles_reached $inst]]
        if {![info exists bus_reach($count)]} { set bus_reach($count) 0.0; set bus_cells($count) 0 }
        set bus_reach($count) [expr {$bus_reach($count) + $all}]
        incr bus_cells($count)
    }
    if {$level eq "top" && $group eq "clock"} {
        set gate [dict get $branch $inst]
        set key [expr {$gate eq "ungated" ? "ungated" : [unit_of $gate]}]
        if {![info exists clock_branch($key)]} { set clock_branch($key) 0.0; set clock_cells($key) 0 }
        set clock_branch($key) [expr {$clock_branch($key) + $internal + $switching}]
        incr clock_cells($key)
    }
}

close $cell_list

set limit_pct $::env(BREAKDOWN_UNANNOTATED_MAX_PCT)
foreach level [concat top $tile_names] {
    if {![info exists total($level)]} { fail "no cell at level $level" }
    if {100.0 * $unannotated($level) > $limit_pct * $pins($level)} {
        fail "$unannotated($level) of $pins($level) cell pins of $level have no simulated activity (at most $limit_pct%)"
    }
}

# SRAM CLOCK EDGES
# As in the power script, the SRAM figure without its clock pins is added to
# the clock energy of the edges counted in each state of the enables.
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set sram_clocks [get_pins -of_objects $srams -filter "lib_pin_name == A_CLK"]
if {[llength $sram_clocks] != [llength $srams]} { fail "found [llength $sram_clocks] SRAM clock pins for [llength $srams] SRAMs" }
set macro_watts [expr {$macro_watts + $read_watts}]
set_power_activity -pins $sram_clocks -density 0 -duty 0
set sram_other $read_watts
foreach sram $srams {
    set sram_other [expr {$sram_other + [lindex [sta::instance_power $sram $scene] 3]}]
}
set sram_clock_mw $::env(BREAKDOWN_SRAM_CLOCK_MW)

# CHECKS
# Every unit row is summed apart from the level's total, which is taken over
# all its cells as the power script takes it.
proc unit_sum {level row} {
    global sum
    set value 0.0
    foreach group {clock sequential combinational leakage} {
        if {[info exists sum($level,$row,$group)]} { set value [expr {$value + $sum($level,$row,$group)}] }
    }
    return $value
}
set agree_pct $::env(BREAKDOWN_AGREE_PCT)
set tile_total 0.0
foreach level [concat top $tile_names] {
    set rows 0.0
    foreach row $unit_order([kind $level]) {
        set rows [expr {$rows + [unit_sum $level $row]}]
    }
    if {100.0 * abs($rows - $total($level)) > $agree_pct * $total($level)} {
        fail [format "units of %s add up to %.6f mW, its total is %.6f mW" $level [expr {1e3 * $rows}] [expr {1e3 * $total($level)}]]
    }
    if {$level ne "top"} { set tile_total [expr {$tile_total + $total($level)}] }
}

# REPORT
proc row {name values} {
    set line [format "TABLE %-48s" $name]
    foreach value $values {
        set text [format "%.3f" [expr {1e3 * $value}]]
        if {$text eq "-0.000"} { set text 0.000 }
        append line [format " %10s" $text]
    }
    return $line
}
set header [format "TABLE %-48s %10s %10s %10s %10s %10s %6s" unit clock sequential combinat. leakage total cells]
set groups {clock sequential combinational leakage}
set tile_count [llength $tile_names]

puts "TABLE top level, own standard cells (mW)"
puts $header
array set column {}
foreach row $unit_order(top) {
    set values {}
    foreach group $groups {
        set value [expr {[info exists sum(top,$row,$group)] ? $sum(top,$row,$group) : 0.0}]
        lappend values $value
        set column($group) [expr {[info exists column($group)] ? $column($group) + $value : $value}]
    }
    lappend values [unit_sum top $row]
    set count [expr {[info exists cells(top,$row)] ? $cells(top,$row) : 0}]
    puts "[row $label(top,$row) $values] [format %6d $count]"
    puts [format "BREAKDOWN row top %.6f %s" [expr {1e3 * [unit_sum top $row]}] $label(top,$row)]
}
set values {}
foreach group $groups { lappend values $column($group) }
puts [row "top total" [concat $values $total(top)]]

puts "TABLE"
puts "TABLE one tile, mean of $tile_count (mW)"
puts $header
array unset column
foreach row $unit_order(tile) {
    set values {}
    set row_total 0.0
    set count 0
    foreach group $groups {
        set value 0.0
        foreach tile $tile_names {
            if {[info exists sum($tile,$row,$group)]} { set value [expr {$value + $sum($tile,$row,$group)}] }
        }
        set value [expr {$value / $tile_count}]
        lappend values $value
        set row_total [expr {$row_total + $value}]
        set column($group) [expr {[info exists column($group)] ? $column($group) + $value : $value}]
    }
    foreach tile $tile_names {
        if {[info exists cells($tile,$row)]} { incr count $cells($tile,$row) }
    }
    puts "[row $label(tile,$row) [concat $values $row_total]] [format %6d [expr {$count / $tile_count}]]"
    puts [format "BREAKDOWN row tile %.6f %s" [expr {1e3 * $row_total}] $label(tile,$row)]
}
set values {}
foreach group $groups { lappend values $column($group) }
puts [row "tile total" [concat $values [expr {$tile_total / $tile_count}]]]
set line [format "TABLE %-48s" "each tile"]
foreach tile $tile_names { append line [format " %.3f" [expr {1e3 * $total($tile)}]] }
puts $line

puts "TABLE"
puts "TABLE top clock group by branch (mW)"
foreach key [concat ungated $unit_order(top)] {
    if {![info exists clock_branch($key)]} continue
    set name [expr {$key eq "ungated" ? "ungated trunk and leaves" : "under gates, $label(top,$key)"}]
    puts "[row $name [list $clock_branch($key)]] [format %6d $clock_cells($key)]"
    puts [format "BREAKDOWN row branch %.6f %s" [expr {1e3 * $clock_branch($key)}] $name]
}

puts "TABLE"
puts "TABLE dispatch bus by tiles reached (mW)"
foreach count [lsort -integer [array names bus_reach]] {
    set name [expr {$count == 1 ? "1 tile" : "$count tiles"}]
    puts "[row $name [list $bus_reach($count)]] [format %6d $bus_cells($count)]"
    puts [format "BREAKDOWN row reach %.6f %s" [expr {1e3 * $bus_reach($count)}] $name]
}

set sram_mw [expr {$sram_clock_mw + 1e3 * $sram_other}]
set sram_timer_mw [expr {1e3 * $macro_watts}]
puts "TABLE"
puts "TABLE SRAMs with their read data nets (mW)"
puts [format "TABLE %-48s %10.3f" "edge-counted" $sram_mw]
puts [format "TABLE %-48s %10.3f" "as the timer gives them" $sram_timer_mw]
puts [format "BREAKDOWN row sram %.6f edge-counted" $sram_mw]
puts [format "BREAKDOWN row sram %.6f as the timer gives them" $sram_timer_mw]

puts [format "BREAKDOWN top_mw %.6f" [expr {1e3 * $total(top)}]]
puts [format "BREAKDOWN tiles_mw %.6f" [expr {1e3 * $tile_total}]]
puts [format "BREAKDOWN sram_mw %.6f" $sram_mw]
puts [format "BREAKDOWN sram_timer_mw %.6f" $sram_timer_mw]
puts "BREAKDOWN done"
