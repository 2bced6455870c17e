# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# LEGALIZATION
# Each gate on an input net is legalized with a diode's width kept free on its
# west side, and its diode then moves there.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set input_pairs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $diode_master || ![string match input_diode_* [$inst getName]]} {
        continue
    }
    foreach load [[[$inst findITerm A] getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
            lappend input_pairs [list $inst [$load getInst]]
        }
    }
}
set input_cells [get_cells [lmap pair $input_pairs {[lindex $pair 1] getName}]]
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set diode_sites [expr {[$diode_master getWidth] / $site_width}]
set_placement_padding -instances $input_cells -left $diode_sites
detailed_placement
set_placement_padding -instances $input_cells -left 0
foreach pair $input_pairs {
    lassign $pair diode gate
    lassign [$gate getLocation] x y
    $diode setOrient [$gate getOrient]
    $diode setLocation [expr {$x - [$diode_master getWidth]}] $y
}
detailed_placement
optimize_mirroring
check_placement

# GRID CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net
}
