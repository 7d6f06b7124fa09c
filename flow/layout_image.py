# ==============================================================================
# layout_image.py: PNG of a layout from its DEF
# ==============================================================================

import os

import pya

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
lef = f"{platform}/lef"
macros = ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{lef}/asap7_tech_1x_201209.lef",
                    f"{lef}/asap7sc7p5t_28_L_1x_220121a.lef",
                    f"{lef}/asap7sc7p5t_28_SL_1x_220121a.lef"] + [f"{lef}/{name}.lef" for name in macros]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# The placement view keeps cell and macro outlines, blockages and pins.
if globals().get("view_name") == "placement":
    layout = view.cellview(0).layout()
    shown = ("OUTLINE", "PLACEMENT_BLK", "M4.PIN", "M6.PIN", "M4.LABEL")
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
        name = (info.name or str(info)) if info else ""
        properties.visible = any(name.startswith(prefix) or prefix in str(info) for prefix in shown)
        node.next()

# The final view hides the cell outlines, which fill cells turn into one
# colour, and shows the wiring and the macros.
if globals().get("view_name") == "final":
    layout = view.cellview(0).layout()
    hidden = ("OUTLINE", "PLACEMENT_BLK")
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
        name = (info.name or str(info)) if info else ""
        properties.visible = not any(name.startswith(prefix) for prefix in hidden)
        node.next()

view.zoom_fit()
view.save_image(png_file, 2000, 1050)
