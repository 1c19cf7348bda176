# ----------------------------------------------------------------------
# layout_picture.py            PNG of a placed or routed level
# ----------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py -rd lefs="A.lef B.lef"
#         -rd def=LEVEL.def -rd png=OUT.png -rd width=1600 [-rd block=PART.def]
#         [-rd wires=1]
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = False
lefdef.produce_routing_blockages = False
lefdef.produce_special_routing = globals().get("wires", "0") != "1"

layout = pya.Layout()
layout.read(globals()["def"], options)

# a placed partition drawn inside each of its instances
block_def = globals().get("block", "")
if block_def:
    block = pya.Layout()
    block.read(block_def, options)
    source = block.top_cell()
    target = layout.cell(source.name)
    if target is None:
        raise RuntimeError("no cell " + source.name + " in " + globals()["def"])
    target.clear()
    target.copy_tree(source)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.max_hier()

# frames of cells, blocks and macros, or with wires=1 the upper metals
colours = {"M4": 0x3060c0, "M5": 0xd09040, "M6": 0x30a060}
show_wires = globals().get("wires", "0") == "1"
for layer in view.each_layer():
    name = layer.source_name
    if show_wires and name in colours:
        metal = name
        layer.visible = True
        layer.fill_color = colours[metal]
        layer.frame_color = colours[metal]
        layer.dither_pattern = 0
    else:
        layer.visible = not show_wires and layer.source.startswith("OUTLINE")
        layer.frame_color = 0x203050
        layer.dither_pattern = 1

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
pixels = int(width)
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(png, pixels, height)
