# Writes the outline of every cell of the loaded database that the start list
# does not name, one "x1 y1 x2 y2 name" line each in microns, for the picture
# of an ECO.
set start_list $::env(ECO_START_CELLS)
set out $::env(ECO_CELL_BOXES)

set handle [open $start_list]
set start [dict create]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] > 0} {
        dict set start [lindex $line 0] 1
    }
}
close $handle
if {[dict size $start] == 0} {
    error "eco_cells: $start_list names no cell"
}

set chip_block [ord::get_db_block]
set units [$chip_block getDbUnitsPerMicron]
set handle [open $out w]
set count 0
foreach inst [$chip_block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $start [$inst getName]] || [$master isFiller]} continue
    set box [$inst getBBox]
    puts $handle [format "%.2f %.2f %.2f %.2f %s" [expr {double([$box xMin]) / $units}] \
        [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] \
        [expr {double([$box yMax]) / $units}] [$inst getName]]
    incr count
}
close $handle
puts "eco_cells: $count cells not in the start"
