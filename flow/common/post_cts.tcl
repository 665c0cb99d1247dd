# SCAN ORDER
# The chains were stitched by place before the tree; with the leaves known they are ordered again.
source [file join [file dirname [info script]] scan_reorder.tcl]

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean clock arrival, which the constraints can only find once the
# tree is built, so they are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
if {[info exists ::env(REPAIR_POLICY_TCL)]} {
  source $::env(REPAIR_POLICY_TCL)
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
