# FLOORPLAN
# The outline was fixed at the release 1.2 RTL freeze from the placed cell area
# of run tile-be-10, 262,640 um2 with scan, port buffers and repair, placed in
# release 1.0's outline. At 58% that needs 452,827 um2 of core, rounded to
# 1,403 sites of 0.48 um by 178 rows of 3.78 um (673.44 x 672.84 um, 58.0%).
set core_width 673.44
set core_height 672.84
set core_margin_x 10.08          ;# 21 sites, keeps the tracks on the cell grid
set core_margin_y 11.34          ;# 3 rows
set max_signal_layer Metal4
set pin_layers {Metal2 Metal4}
set pin_length 1.0
set pin_corner_keepout 20.0
set pin_center_band 30.0         ;# clock and scan pins
set scan_chains 4

# POWER GRID
# One Metal4 strap of each net every 50.4 um takes about 6% of the Metal4 tracks.
set rail_width 0.44
set strap4_width 1.0
set strap4_pitch 50.4
set strap5_width 2.8
set strap5_pitch 30.24           ;# 8 rows

# PLACEMENT
# Without the hold multiplexers the tile carries about the same wiring on 6%
# less core, and at a density of 0.65 global routing left 171 overflows in the
# band behind the dispatch pins (run tile-be-11). At 0.60 it left none.
set place_density 0.60
set scan_band_height 15.12       ;# 4 rows

# INPUT DIODES
# An input net goes on at the top, where its wire can join the gate behind the
# pin with no driver below the pin's layer, and the tile's own antenna check
# does not see that metal. Each gate that an input drives therefore gets a
# diode, which the place stage moves to abut the gate's west side, next to its
# input pin, so that the gate is protected from its first metal up. The
# diodes are made before global placement, and the scan inputs' once the
# chains are stitched. The clock's only gate is the tree stage's root buffer,
# so the route stage adds that one. An input that has a diode is passed over.
proc input_gates {skip} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set pairs {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND} || [$port getName] in $skip} {
            continue
        }
        set gates {}
        foreach load [$net getITerms] {
            if {[[$load getInst] getMaster] eq $diode_master} {
                set gates {}
                break
            }
            if {[$load isInputSignal]} {
                lappend gates [$load getInst]
            }
        }
        foreach gate $gates {
            lappend pairs [list $net $gate]
        }
    }
    return $pairs
}

proc add_input_diodes {pairs} {
    set chip_block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set index 0
    foreach pair $pairs {
        lassign $pair net gate
        while {[$chip_block findInst input_diode_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $chip_block $diode_master input_diode_$index]
        [$diode findITerm A] connect $net
        lassign [$gate getLocation] x y
        $diode setOrient [$gate getOrient]
        $diode setLocation [expr {$x - [$diode_master getWidth]}] $y
        $diode setPlacementStatus PLACED
    }
    puts "[llength $pairs] diodes at the input gates"
}
