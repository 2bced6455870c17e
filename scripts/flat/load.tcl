proc fail {message} {
    puts stderr "flat: $message"
    exit 1
}

proc readable {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

# Output of a command, and the command's warnings and errors as a list
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    if {$failed} {
        lappend problems "Error: $message"
    }
    return [list $text $problems]
}

# Slack, startpoint, endpoint and clock of a path, for the listings
proc path_line {path_end} {
    set path [$path_end path]
    set clock [$path_end target_clk]
    return [format "  %8.3f  %s -> %s  (%s)" [sta::time_sta_ui [$path_end slack]] \
        [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]] \
        [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]]
}

# SETTINGS
foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC FLAT_CELL_LIBERTY} {
    if {![info exists ::env($name)]} {
        fail "$name is not set, run scripts/flat/flat_sta.sh"
    }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT)}]
set checks [expr {[info exists ::env(FLAT_CHECKS)] ? $::env(FLAT_CHECKS) : {timing}}]
set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef eq "" || ![file exists $top_spef]} {
    if {!$development} {
        fail "top SPEF [expr {$top_spef eq "" ? "not given" : "$top_spef is missing"}]"
    }
    set top_spef ""
}
set summary {}

# LIBERTY OF THE CORNER
# Standard cells from the folder that the driver names, the SRAM view from
# the kit as in the flow.
set cell_libs {
    slow sg13g2_stdcell_slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
set macro_libs {
    slow slow_1p08V_125C
    fast fast_1p32V_m55C
}
if {![dict exists $cell_libs $corner]} {
    fail "unknown corner $corner"
}
define_corners $corner
read_liberty [readable $::env(FLAT_CELL_LIBERTY)/[dict get $cell_libs $corner].lib]
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
read_liberty [readable $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_[dict get $macro_libs $corner].lib]

# NETLISTS
# The tile netlist defines module thp_tile, so every copy is linked as a
# hierarchical instance and timed through its own cells.
read_verilog [readable $::env(FLAT_TILE_NETLIST)]
read_verilog [readable $::env(FLAT_TOP_NETLIST)]
lassign [captured {link_design thp_top}] text problems
if {[llength $problems]} {
    puts $text
    fail "link: [lindex $problems 0]"
}
set tiles [get_cells -quiet * -filter "ref_name == thp_tile"]
if {[llength $tiles] != 6} {
    fail "the top holds [llength $tiles] copies of thp_tile, not 6"
}
foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} {
        fail "[get_full_name $tile] is not linked to the tile netlist"
    }
}
set tile_prefixes [lmap tile $tiles {string cat [get_full_name $tile] /}]
set srams [get_cells -quiet * -filter "ref_name == $sram_master"]
if {[llength $srams] != 8} {
    fail "the top holds [llength $srams] copies of $sram_master, not 8"
}

# SHORTS
# A net with two drivers in the netlist is a short the layout does not have,
# as when write_verilog names an inner net after a port bit. The top's nets and
# the nets of one tile copy are checked.
if {"netlist" in $checks} {
    set escaped [string map {[ \\[ ] \\]} [get_full_name [lindex $tiles 0]]]
    set nets [concat [get_nets *] [get_nets $escaped/*]]
    set shorts {}
    foreach net $nets {
        set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
            [get_ports -quiet -of_objects $net -filter "direction == input"]]
        if {[llength $drivers] > 1} {
            lappend shorts "[get_full_name $net] ([join [lmap driver $drivers {get_full_name $driver}] {, }])"
        }
    }
    foreach short [lrange $shorts 0 9] {
        puts "net with two drivers: $short"
    }
    lappend summary [format "FLAT netlist %s %s: %s %d of %d nets with more than one driver" $mode $corner \
        [expr {[llength $shorts] ? "FAIL" : "PASS"}] [llength $shorts] [llength $nets]]
}

# PARASITICS
# The top SPEF goes first. A tile SPEF read with -path adds the tile's side of
# each boundary net to the network of the top net, while a later top SPEF would
# replace that network and drop the tile's side.
# A net named like an instance makes the reader take the net's inner nodes for
# that instance's pins, so every warning of the reader counts.
set spef_warnings {top {} tile {}}
if {$top_spef ne ""} {
    lassign [captured {read_spef $top_spef}] text problems
    dict set spef_warnings top $problems
}
foreach tile $tiles {
    lassign [captured {read_spef -path [get_full_name $tile] [readable $::env(FLAT_TILE_SPEF)]}] text problems
    dict lappend spef_warnings tile {*}$problems
}
dict for {level problems} $spef_warnings {
    foreach problem [lrange $problems 0 2] {
        puts "$level SPEF: $problem"
    }
}
# Driver lines in the listing have one leading space, their loads two.
lassign [captured {report_parasitic_annotation -report_unannotated}] annotation problems
set found {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        dict set found $kind $count
        set listed($kind) {}
    } elseif {[info exists kind] && [regexp {^ (\S.*)$} $line -> driver]} {
        lappend listed($kind) [string map {\\ {}} $driver]
    }
}
foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $found $kind] || [dict get $found $kind] != [llength $listed($kind)]} {
        fail "report_parasitic_annotation gave no list of $kind drivers"
    }
}
# An input port that nothing reads (apb_paddr[1:0]) has no wire to annotate.
set read_drivers {}
foreach driver $listed(unannotated) {
    set port [get_ports -quiet $driver]
    set nets [expr {[llength $port] ? [get_nets -quiet $driver] : {}}]
    if {[llength $port] && [get_property $port direction] eq "input"
        && (![llength $nets] || ![llength [get_pins -quiet -of_objects $nets]])} {
        puts "unread input port without parasitics: $driver"
        continue
    }
    lappend read_drivers $driver
}
set listed(unannotated) $read_drivers
if {$development} {
    # Without top parasitics, only drivers inside a tile are judged.
    set judged {}
    foreach driver $listed(unannotated) {
        if {[lsearch -exact $tile_prefixes [string range $driver 0 [string first / $driver]]] >= 0} {
            lappend judged $driver
        }
    }
    puts ""
    puts "DEVELOPMENT RUN: [expr {$top_spef eq "" ? "THE TOP HAS NO PARASITICS" : "THE TOP'S PARASITICS ARE NOT JUDGED"}]"
    puts "top SPEF: [expr {$top_spef eq "" ? "none" : $top_spef}]"
    puts "top and tiles: [dict get $found unannotated] unannotated, [dict get $found {partially unannotated}] partially unannotated drivers"
    puts ""
    set warnings [llength [dict get $spef_warnings tile]]
    lappend summary [format "FLAT parasitics %s %s: %s (development) %d unannotated drivers inside a tile, %d tile SPEF warnings" \
        $mode $corner [expr {[llength $judged] || $warnings ? "FAIL" : "PASS"}] [llength $judged] $warnings]
} else {
    set judged [concat $listed(unannotated) $listed(partially\ unannotated)]
    set warnings [llength [concat {*}[dict values $spef_warnings]]]
    lappend summary [format "FLAT parasitics %s %s: %s %d unannotated, %d partially unannotated drivers, %d SPEF warnings" \
        $mode $corner [expr {[llength $judged] || $warnings ? "FAIL" : "PASS"}] \
        [llength $listed(unannotated)] [llength $listed(partially\ unannotated)] $warnings]
}
foreach driver [lrange $judged 0 9] {
    puts "not annotated: $driver"
}

# CONSTRAINTS
# Every clock is propagated, since the tiles always carry their trees. OpenSTA
# only warns about a name that matches nothing, so any warning fails.
set ::clock_tree_built 1

# The top's own sign-off sees the tiles and SRAMs as macros, so its port delays
# count from the mean clock arrival at the top's registers alone. all_registers
# leaves out the tiles' flops and the SRAMs while the constraints are read, to
# give the ports the same reference pin here.
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
    global tile_prefixes sram_master
    set kept {}
    foreach pin [::sta::flat_all_registers {*}$args] {
        set name [get_full_name $pin]
        if {[[[$pin instance] cell] name] eq $sram_master} continue
        if {[lsearch -exact $tile_prefixes [string range $name 0 [string first / $name]]] >= 0} continue
        lappend kept $pin
    }
    return $kept
}
lassign [captured {read_sdc [readable $::env(FLAT_SDC)]}] text problems
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
if {[llength $problems]} {
    puts $text
    fail "$::env(FLAT_SDC): [lindex $problems 0]"
}
set_propagated_clock [all_clocks]
