# ==============================================================================
# placement_figure.tcl    DEF of the placed block for its picture
# ==============================================================================

read_db $::env(OUT_DIR)/4_place.odb
write_def $::env(OUT_DIR)/4_place.def
