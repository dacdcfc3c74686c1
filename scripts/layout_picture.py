# -----------------------------------------------------------------------------
# layout_picture.py  PNG of a DEF through KLayout
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd picture=FILE
#        -rd lefs="TECH.lef CELLS.lef ..." [-rd shapes=FILE]
# With shapes (from scripts/clock_shapes.tcl), the picture shows the region of
# those wires and cells over the dimmed cell outlines.

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1/0)"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(globals()["def"], options, True)
view.max_hier()
if "shapes" not in globals():
    view.zoom_fit()
    view.save_image(picture, 1400, 1000)
    raise SystemExit(0)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Cell outlines only, dimmed
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = props.layer_index() >= 0 and layout.get_info(props.layer_index()).name == "OUTLINE"
    props.fill_color = 0xeeeeee
    props.frame_color = 0xd4d4d4
    props.dither_pattern = 0
    props.width = 0
    view.set_layer_properties(node, props)
    node.next()

wires = layout.layer(pya.LayerInfo(1000, 0, "SHAPE_WIRES"))
cells = layout.layer(pya.LayerInfo(1001, 0, "SHAPE_CELLS"))
scale = 1.0 / layout.dbu
region = None
with open(shapes) as source:
    for line in source:
        kind, name, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(float(x0) * scale), int(float(y0) * scale), int(float(x1) * scale), int(float(y1) * scale))
        top.shapes(wires if kind == "wire" else cells).insert(box)
        region = box if region is None else region + box
if region is None:
    raise SystemExit("layout_picture.py: no shapes in " + shapes)

for layer, colour in ((cells, 0x1f5fbf), (wires, 0xd01010)):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 2
    view.insert_layer(view.end_layers(), props)

margin = int(20 * scale)
view.zoom_box(region.enlarged(margin, margin).to_dtype(layout.dbu))
view.save_image(picture, 1400, 1000)

