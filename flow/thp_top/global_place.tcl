# GLOBAL PLACEMENT
# The timing-driven passes buffer long wires for their own estimate. Their
# buffers are dropped, because the scan chains are stitched next and
# repair_design buffers the final netlist after that.
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0
global_connect

# LEGALIZATION
# Global placement leaves about a thousand cells, most of them SRAM tie cells,
# over the macros and inside their halos (run top-be-11), so the cells are
# legalized before the chains are ordered by position.
detailed_placement -max_displacement $legalize_reach
optimize_mirroring
check_placement

# SCAN CHAINS
source flow/thp_top/scan_stitch.tcl
