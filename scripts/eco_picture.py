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

# the layout comes as 'layout', the added cells' outlines (name and box in um) as 'cells'
view = pya.LayoutView()
index = view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for layer in view.each_layer():
    layer.visible = "OUTLINE" in layer.source.upper() or "TopMetal1" in layer.source

# added cells on a layer of their own, grown by 2 um so that single cells show at this size
design = view.cellview(index).layout()
top = view.cellview(index).cell
marks = design.layer(pya.LayerInfo(1000, 0, "added"))
dbu = design.dbu
with open(cells) as handle:
    for line in handle:
        name, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0) - 2, float(y0) - 2, float(x1) + 2, float(y1) + 2)
        top.shapes(marks).insert(box)
view.add_missing_layers()
for layer in view.each_layer():
    if "added" in layer.source or "1000/0" in layer.source:
        layer.visible = True
        layer.fill_color = 0xD00000
        layer.frame_color = 0xD00000
        layer.dither_pattern = 0

view.zoom_fit()
width = int(width) if "width" in globals() else 900
view.save_image(out, width, int(width * 2 / 3))
