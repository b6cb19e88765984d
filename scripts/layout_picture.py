import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = False
options.lefdef_config = lefdef

view = pya.LayoutView()
# the layout comes as 'layout': 'def' is a Python keyword and can't be a -rd name
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# outlines and the upper metals only, so that macros, rows of cells and straps read at a small size;
# a routed layout shows its signal metals instead of the cell outlines, which fill hides
routed = "routed" in globals() and routed == "1"
for layer in view.each_layer():
    name = layer.source
    if routed:
        keep = any(metal in name for metal in ("Metal2", "Metal3", "Metal4", "Metal5")) and "TopMetal" not in name
    else:
        keep = "OUTLINE" in name.upper() or "Metal5" in name or "TopMetal1" in name or "Metal4" in name
    layer.visible = keep

# 'box' (x1,y1,x2,y2 in um) shows a window of the layout instead of the whole die
if "box" in globals():
    x1, y1, x2, y2 = (float(value) for value in box.split(","))
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()
width = int(width) if "width" in globals() else 900
height = int(height) if "height" in globals() else int(width * 2 / 3)
view.save_image(out, width, height)
