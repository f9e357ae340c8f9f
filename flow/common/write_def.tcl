# ==============================================================================
# write_def.tcl    DEF of a stage's database, for the floorplan check
# ==============================================================================

read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)
