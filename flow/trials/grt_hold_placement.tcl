# TRIAL, NOT PART OF THE RELEASED FLOW: hold repaired at global route on the placement estimate.
#
# The global route's estimate of the top's clock nets is slower than the routed extraction: on the 256
# write data bits from the AXI register file to the update engine it put 50 to 63 ps more wire delay on
# the clk capture clock than the routed layout has, while the placement estimate with M5's figures for
# clock wires came within 2 ps of it (runs/recovery.rst, write data stage by stage). This hook, given to
# the top's layout in place of its PRE_GLOBAL_ROUTE_TCL, repairs setup on the global route's estimate as
# before and hold on the placement estimate; the repair on the routed database then mends hold on the
# extracted wires. It lies outside flow/lpm_top, so the released layouts' inputs do not include it.
source [file join [file dirname [info script]] .. lpm_top global_route.tcl]

if {[info commands trial_repair_timing_helper] eq ""} {
  rename repair_timing_helper trial_repair_timing_helper
  proc repair_timing_helper {args} {
    trial_repair_timing_helper -setup {*}$args
    # the flow's clock wire estimate from the tree on (flow/common/pre_cts.tcl)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    trial_repair_timing_helper -hold {*}$args
    estimate_parasitics -global_routing
  }
}
