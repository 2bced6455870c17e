# deliberate test bug: res_valid is moved from the tile's south edge to the
# north edge of the placed database, keeping its layer, size and x position.
read_db build/thp_tile/2_place.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set box [lindex [[lindex [[$block findBTerm res_valid] getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
set y [expr {[$die yMax] / double($units)}]
set size [list [expr {[$box getDX] / double($units)}] [expr {[$box getDY] / double($units)}]]
place_pin -pin_name res_valid -layer [[$box getTechLayer] getName] -location [list $x $y] \
    -pin_size $size -force_to_die_boundary

write_db build/thp_tile/2_place.odb
