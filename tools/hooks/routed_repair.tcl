# ROUTED REPAIR
# Detailed routing detours some long nets of the top's update bus through the strip, so a few inputs end
# over their slew limit at SS although repair at global route left 25% below it. laypnr's own repair
# extracts the routed wires, buffers and resizes where a limit, setup or hold is broken, routes the
# changed nets again and keeps a round only if it gains.
#
# The repair prices most nets quickly, and sign-off's extraction put a narrow top's update pin 4.3 ps
# over the slice's 318.3 ps limit where the repair had seen none over. For the repair's rounds every
# pin is therefore held to 288 ps, 10% under the kit's 320 ps. The step writes no constraints, so the
# later steps read the flow's own again. The project's ECO follows in the fill step.
#
# Hold is repaired up to ROUTED_HOLD_MARGIN where a level sets it, and only at the ends under it, and setup
# up to ROUTED_SETUP_MARGIN. A level's ROUTED_REPAIR_TCL adjusts the constraints for the repair first.
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
  source $::env(ROUTED_REPAIR_TCL)
}
set_max_transition 288 [current_design]
set hold_margin [expr {[info exists ::env(ROUTED_HOLD_MARGIN)] ? $::env(ROUTED_HOLD_MARGIN) : 0}]
set setup_args {}
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
  set setup_args [list -setup_margin $::env(ROUTED_SETUP_MARGIN)]
}
repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" -design_args "-slew_margin 10" \
  {*}$setup_args -hold_margin $hold_margin -hold_args "-hold_missed_only"
report_check_types -max_slew -max_capacitance -violators
