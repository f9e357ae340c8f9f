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

# On the top built on the lane of lane-19, global routing ended with 17
# overflows on Metal3 and Metal5 in four gcells of the uplink band between
# the frame buffer's SRAMs and the lanes' south edges (x 2333 to 2455 um,
# y 237 to 382 um), one track over 20 in each. A region adjustment can only
# take capacity away (a smaller one wrapped Metal5's count, GRT-0113), so
# the two horizontal layers are derated less over the whole top: Metal3 from
# 0.50 to 0.45 and Metal5 from 0.15 to 0.10 (fastroute.tcl).
# Rebuilt on lane-20's views, the top's global route met no overflow, but the
# incremental route after the stage's setup repair ended with one track
# over 21 in two gcells of the same band (x 2333 to 2491 um, y 259 to 274
# um, GRT-0232): Metal3 goes to 0.40 and Metal5 to 0.05.
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal5 0.05
