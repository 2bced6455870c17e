# CELLS
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# CLOCK INPUT DIODE
add_input_diodes [input_gates {}]
global_connect
detailed_placement
check_placement

# GLOBAL ROUTE
# Metal2 is kept light because it carries most pin access and slows detailed
# routing when crowded. Metal3 is the only horizontal signal layer above the
# rails, so it keeps most of its tracks.
set_routing_layers -signal Metal2-$max_signal_layer -clock Metal2-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose

# GLOBAL ROUTE TIMING
estimate_parasitics -global_routing
puts "\nGLOBAL ROUTE"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
optimize_mirroring
global_connect
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
puts "\nAFTER REPAIR"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement
global_connect
check_antennas
write_db $build/4_1_grt.odb

# DETAILED ROUTE
# Detailed routing is most of the run, so it starts only from a global route
# that misses setup by at most 0.1 ns and meets hold.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < -0.1 || $hold_slack < 0.0} {
    error "global route leaves setup $setup_slack ns and hold $hold_slack ns, detailed routing not started"
}
set route_args [list -output_drc $build/reports/4_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
write_db $build/4_2_droute.odb

# ANTENNAS AFTER ROUTING
# The repair before routing works on global route estimates, and a few Metal3
# wires still end up over the ratio (run tile-be-7). Diodes go on the routed
# nets and the router runs again, at most three rounds.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    check_placement
    global_connect
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file $build/reports/4_route_antennas.rpt

# FILL
# Plain fill only, since the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
