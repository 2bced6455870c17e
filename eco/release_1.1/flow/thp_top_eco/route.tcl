# DETAILED ROUTE
# Only the nets without wires are routed, from their guides. Antenna repair
# follows as in the route stage.
route_in_detail $build eco_2_route
puts "eco: [detailed_route_num_drvs] router violations after detailed routing"
