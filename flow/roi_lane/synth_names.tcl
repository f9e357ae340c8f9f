# ==============================================================================
# synth_names.tcl    Register arrays mapped to flops before synthesis
# ==============================================================================

# Synthesis reads each unpacked register array as a memory and widens it into
# fewer, wider words, so that flop X[1][b] holds element 4 or 16 of the RTL's
# X. Mapped to flops first, every flop keeps its element's name, which the
# proof of the final netlist against the RTL pairs by.
memory_collect
memory_map
opt_clean
