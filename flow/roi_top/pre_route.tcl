# =============================================================================
# pre_route.tcl    Edge diodes, clock layers and wire loads before routing
# =============================================================================

source $::env(FLOW_COMMON)/edge_diodes.tcl

# The tree's buffers stand up to 400 um apart, which holds only on the upper
# layers: routed on Metal2 and Metal3 a branch took 1.1 ns at the fast corner.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1

# The band's long nets run on Metal4 and Metal5. The platform gives Metal5
# 0.086 fF/um, and sign-off's extraction about 0.21 at the slow corner, so
# repair on the global routes saw half the load of such a net and left it
# unbuffered. The values below are fitted to sign-off's extraction (1.12 and
# 0.88 of nominal at the slow and fast corners), and the platform's
# resistances stay, since set_layer_rc resets the one left out.
foreach {corner layer resistance capacitance} {
  slow Metal2 2.53519E-03 1.64E-04
  slow Metal3 1.54329E-03 1.83E-04
  slow Metal4 6.31424E-04 2.19E-04
  slow Metal5 6.84051E-04 2.09E-04
  fast Metal2 2.53519E-03 1.29E-04
  fast Metal3 1.54329E-03 1.44E-04
  fast Metal4 6.31424E-04 1.72E-04
  fast Metal5 6.84051E-04 1.64E-04
} {
  set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
}
