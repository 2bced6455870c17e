# PORT BUFFERS AND INPUT DIODES
# They are placed with the other cells, so that the band behind the dispatch
# pins is spread for them.
buffer_ports -inputs -outputs
add_input_diodes [input_gates clk]
global_connect

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven
global_connect

# SCAN CHAINS
source flow/thp_tile/scan_stitch.tcl
