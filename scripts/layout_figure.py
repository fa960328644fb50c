# ==============================================================================
# layout_figure.py    PNG picture of a DEF or GDS layout
# ==============================================================================

# Run as: klayout -zz -rd layout_file=FILE -rd png_file=FILE.png [-rd layers=L/D,...] -r scripts/layout_figure.py
# With layers, only those GDS layers are drawn, such as the cell outlines
# (100/0) for a picture of the placement.

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ------------------------------------------------------------------------------
# Reader options
# ------------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeregfile_64x64.lef"),
]
options.lefdef_config.read_lef_with_def = False

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(layout_file, options, "", False)
view.max_hier()
view.add_missing_layers()
if "layers" in globals():
    shown = set(layers.split(","))
    for entry in view.each_layer():
        entry.visible = f"{entry.source_layer}/{entry.source_datatype}" in shown
        entry.dither_pattern = 1
        entry.frame_color = 0x4060a0
view.zoom_fit()
view.save_image(png_file, 800, 800)
print(f"layout_figure: wrote {png_file}")
