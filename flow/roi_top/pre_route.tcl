# =============================================================================
# pre_route.tcl    Edge diodes and clock layers before global routing
# =============================================================================

source $::env(FLOW_COMMON)/edge_diodes.tcl

# The tree's buffers stand up to 400 um apart, which holds only on the upper
# layers: routed on Metal2 and Metal3 a branch took 1.1 ns at the fast corner.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1
