# ==============================================================================
# placement_figure.tcl    picture of the placed block
# ==============================================================================

read_db build/odell_dsq/4_place.odb
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 0.25 [file normalize doc/figures/placement.png]
