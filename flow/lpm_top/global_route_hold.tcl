source [file join [file dirname [info script]] global_route.tcl]

# HOLD ON THE PLACEMENT ESTIMATE
# The global route's estimate of the clock nets is slower than the routed extraction: on the write data
# from the AXI register file to the update engine it put 50 to 63 ps more wire delay on the clk capture
# clock than routing leaves, and the repair padded those bits against skew that the routed layout does not
# have. The placement estimate with M5's figures for clock wires came within 2 ps of the routed clock, so
# the repair after global route mends setup on the global route's estimate and hold on the placement
# estimate. The routed repair then mends hold on the extracted wires (ROUTED_HOLD_MARGIN).
if {[info commands global_route_repair_timing_helper] eq ""} {
  rename repair_timing_helper global_route_repair_timing_helper
  proc repair_timing_helper {args} {
    global_route_repair_timing_helper -setup {*}$args
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    global_route_repair_timing_helper -hold {*}$args
    estimate_parasitics -global_routing
  }
}
