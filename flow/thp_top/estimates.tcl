# CALIBRATED WIRE ESTIMATES
# Horizontal signal wires at the top run on Metal3, the only horizontal signal
# layer, and crowd in the spine and the channels. On the routed top of run
# top-be-3, the extracted wire capacitance of 1,619 horizontal two-pin nets
# longer than 200 um was a median 1.29 times the placement estimate, and of
# 1,292 vertical ones 1.04 times. The repair at global route and the ECO in
# the final stage size for the estimate, so the estimate of horizontal wiring
# is raised to the extracted figure: Metal3 per unit length for the global
# route's estimate (1.22 times, which with Metal3's own value gives the 1.29
# against the placement estimate), and the horizontal signal wire for the
# placement estimate of the nets that repair changes. Extraction is not
# affected.
set horizontal_cap_factor 1.29
set metal3_cap_factor 1.22
foreach corner $corners {
  set scale [dict get $capacitance_scale $corner]
  set metal3_cap [lindex $layer_rc [expr {[lsearch -exact $layer_rc Metal3] + 2}]]
  set metal3_res [lindex $layer_rc [expr {[lsearch -exact $layer_rc Metal3] + 1}]]
  set_layer_rc -corner $corner -layer Metal3 -resistance $metal3_res \
    -capacitance [expr {$metal3_cap * $scale * $metal3_cap_factor}]
  set_wire_rc -corner $corner -signal -h_resistance 2.07259e-03 -v_resistance 2.07259e-03 \
    -h_capacitance [expr {1.73072e-04 * $scale * $horizontal_cap_factor}] \
    -v_capacitance [expr {1.73072e-04 * $scale}]
}
