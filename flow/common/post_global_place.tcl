# ==============================================================================
# post_global_place.tcl    Supplies of new cells and scan chains
# ==============================================================================

# buffers from timing-driven placement
global_connect

source $::env(FLOW_COMMON)/scan_stitch.tcl
global_connect
