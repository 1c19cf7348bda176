# ----------------------------------------------------------------------
# floorplan_picture.py         PNG of a routed slice's floorplan
# ----------------------------------------------------------------------
# Draws the top's die, each partition's outline with its buffer macros,
# and the standard cell area of both levels as a density of placed logic
# (fill, decap and tap cells left out), from the routed DEFs. Signal
# wiring is not drawn.
# Run as: klayout -zz -r scripts/floorplan_picture.py -rd lefs="A.lef B.lef"
#         -rd def=TOP.def -rd block=PART.def -rd png=OUT.png -rd width=1000
import pya

TILE_UM = 2.0
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = False
lefdef.produce_routing_blockages = False
lefdef.produce_special_routing = False
lefdef.produce_regular_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_pins = False
lefdef.produce_obstructions = False


def read(path):
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def die_box(layout):
    """The die: the top cell's outline shape, else its bounding box."""
    cell = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == "OUTLINE" or str(info).startswith("OUTLINE"):
            shapes = list(cell.shapes(index).each())
            if shapes:
                return shapes[0].dbox
    return cell.dbbox()


def classify(layout):
    """(macros, partitions, cells): boxes in the top cell's frame, in um."""
    macros, partitions, cells = [], [], []
    top = layout.top_cell()
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        box = cell.dbbox().transformed(inst.dcplx_trans)
        name = cell.name
        if name == "oduxc_port":
            partitions.append((box, inst.dcplx_trans))
        elif name.startswith("fakeregfile"):
            macros.append(box)
        elif "_ASAP7_75t_" in name and not name.startswith(PHYSICAL):
            cells.append(box)
    return macros, partitions, cells


top = read(globals()["def"])
block = read(globals()["block"])
top_die = die_box(top)
block_die = die_box(block)
top_macros, partitions, top_cells = classify(top)
block_macros, _, block_cells = classify(block)
if len(partitions) != 6:
    raise RuntimeError("expected six partitions in %s, found %d" % (globals()["def"], len(partitions)))

# Every shape in the top's frame: the partition's own placed through
# each instance's transformation
macros = list(top_macros)
cells = list(top_cells)
outlines = []
for box, trans in partitions:
    outlines.append(block_die.transformed(trans))
    macros += [m.transformed(trans) for m in block_macros]
    cells += [c.transformed(trans) for c in block_cells]

# Placed logic per tile, as a share of the tile's area, each cell counted
# in the tile of its centre
columns = int(top_die.width() / TILE_UM) + 1
rows = int(top_die.height() / TILE_UM) + 1
density = [[0.0] * columns for _ in range(rows)]
for box in cells:
    centre = box.center()
    column = int((centre.x - top_die.left) / TILE_UM)
    row = int((centre.y - top_die.bottom) / TILE_UM)
    if 0 <= row < rows and 0 <= column < columns:
        density[row][column] += box.area() / (TILE_UM * TILE_UM)

picture = pya.Layout()
picture.dbu = 0.001
cell = picture.create_cell("floorplan")
levels = [0.15, 0.35, 0.55, 0.75]
level_layers = [picture.layer(10 + i, 0) for i in range(len(levels))]
die_layer = picture.layer(1, 0)
part_layer = picture.layer(2, 0)
macro_layer = picture.layer(3, 0)
cell.shapes(die_layer).insert(top_die)
for box in outlines:
    cell.shapes(part_layer).insert(box)
for box in macros:
    cell.shapes(macro_layer).insert(box)
for row in range(rows):
    for column in range(columns):
        share = density[row][column]
        chosen = None
        for i, level in enumerate(levels):
            if share >= level:
                chosen = i
        if chosen is not None:
            cell.shapes(level_layers[chosen]).insert(pya.DBox(
                top_die.left + column * TILE_UM, top_die.bottom + row * TILE_UM,
                top_die.left + (column + 1) * TILE_UM, top_die.bottom + (row + 1) * TILE_UM))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def show(layer, fill, frame, dither, width=1):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % picture.get_info(layer).layer
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = width
    view.insert_layer(view.end_layers(), props)


greys = [0xe4e4e4, 0xc8c8c8, 0xa8a8a8, 0x888888]
for layer, grey in zip(level_layers, greys):
    show(layer, grey, grey, 0, 0)
show(part_layer, 0xffffff, 0x1f4e9a, 1, 2)
show(macro_layer, 0xe08a2c, 0x9a5510, 0, 1)
show(die_layer, 0xffffff, 0x000000, 1, 2)
view.max_hier()
view.zoom_box(top_die.enlarged(2.0, 2.0))
pixels = int(width)
height = max(1, int(pixels * (top_die.height() + 4.0) / (top_die.width() + 4.0)))
view.save_image(png, pixels, height)
print("floorplan_picture: %d partitions, %d macros, %d placed cells; wrote %s"
      % (len(outlines), len(macros), len(cells), png))
