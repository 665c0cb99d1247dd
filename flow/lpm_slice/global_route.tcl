# LAYER ADJUSTMENTS
# The platform takes a quarter off every layer. M2 and M3 keep most of that cut for pin access, while M4
# to M6 cross the SRAMs and feed the channels, where a smaller cut leaves the channel mouths without overflow.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10

# REPAIR POLICY
# read by the repair that follows the global route
if {[info exists ::env(REPAIR_POLICY_TCL)]} {
  source $::env(REPAIR_POLICY_TCL)
}
