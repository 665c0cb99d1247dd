# LAYER ADJUSTMENTS
# The platform takes a quarter off every layer. Above and below the keep-out the strip has only
# 15 um of M2 and M4 for the wires that pass east and west, and with that cut the router reported
# 2,300 tracks over its capacity there, all of which the layers still had free.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# REPAIR POLICY
# read by the repair that follows the global route
if {[info exists ::env(REPAIR_POLICY_TCL)]} {
  source $::env(REPAIR_POLICY_TCL)
}
