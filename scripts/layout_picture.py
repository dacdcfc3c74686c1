# -----------------------------------------------------------------------------
# layout_picture.py  PNG of a DEF through KLayout
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd picture=FILE
#        -rd lefs="TECH.lef CELLS.lef ..." [-rd shapes=FILE]
# With shapes (from scripts/clock_shapes.tcl), the picture shows the clock
# tree's wires and cells over the dimmed cell outlines, coloured by kind.

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1/0)"
config.produce_labels = False
config.produce_lef_labels = False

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

# Pin names of the DEF would cover the legend
for layer_index in layout.layer_indexes():
    for cell in layout.each_cell():
        texts = cell.shapes(layer_index)
        for text in list(texts.each(pya.Shapes.STexts)):
            texts.erase(text)

# Tree kinds from the trunk down, each with its colour and legend label
KINDS = (("trunk", 0xd01010, "trunk and tap buffers, trunk wires"),
         ("gate", 0x109010, "clock gates, gated clock wires"),
         ("branch", 0xe07800, "branch buffers of ungated sinks"),
         ("leaf", 0x3c78d8, "leaf buffers and leaf wires"),
         ("dummy", 0x9a2fb0, "dummy loads"))
scale = 1.0 / layout.dbu
layers = {}
for number, (kind, colour, label) in enumerate(KINDS):
    layers[("wire", kind)] = layout.layer(pya.LayerInfo(1000 + number, 0, "WIRE_" + kind.upper()))
    layers[("cell", kind)] = layout.layer(pya.LayerInfo(1100 + number, 0, "CELL_" + kind.upper()))
region = None
with open(shapes) as source:
    for number, line in enumerate(source, 1):
        fields = line.split()
        if len(fields) != 7 or (fields[0], fields[1]) not in layers:
            raise SystemExit("layout_picture.py: %s:%d: unparsed line: %s" % (shapes, number, line.strip()))
        x0, y0, x1, y1 = (int(float(value) * scale) for value in fields[3:])
        box = pya.Box(x0, y0, x1, y1)
        # The few trunk, gate and branch cells are drawn as 12 um marks so that they show
        if fields[0] == "cell" and fields[1] in ("trunk", "gate", "branch"):
            box = pya.Box(box.center(), box.center()).enlarged(int(6 * scale), int(6 * scale))
        top.shapes(layers[(fields[0], fields[1])]).insert(box)
        region = box if region is None else region + box
if region is None:
    raise SystemExit("layout_picture.py: no shapes in " + shapes)

# Leaf wires at the bottom, cells above every wire
for group, width in (("wire", 1), ("cell", 2)):
    for kind, colour, label in reversed(KINDS) if group == "wire" else KINDS[::-1]:
        props = pya.LayerPropertiesNode()
        props.source = "%d/0@%d" % (layout.get_info(layers[(group, kind)]).layer, index + 1)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.width = 3 if (group, kind) == ("wire", "trunk") else width
        view.insert_layer(view.end_layers(), props)

# Legend east of the tree, one swatch and label a kind
legend = layout.layer(pya.LayerInfo(1200, 0, "LEGEND"))
step = region.height() // 24
left = max(region.right, top.bbox().right) + 2 * step
for number, (kind, colour, label) in enumerate(KINDS):
    bottom = region.top - (number + 1) * step * 3 // 2
    top.shapes(layers[("cell", kind)]).insert(pya.Box(left, bottom, left + step, bottom + step))
    top.shapes(legend).insert(pya.Text(label, pya.Trans(left + step * 3 // 2, bottom + step // 2)))
props = pya.LayerPropertiesNode()
props.source = "%d/0@%d" % (layout.get_info(legend).layer, index + 1)
props.frame_color = 0x000000
view.insert_layer(view.end_layers(), props)
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "%g" % (step * layout.dbu * 0.8))
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")

margin = int(20 * scale)
area = region + pya.Box(left, region.top, left + 22 * step, region.top - 9 * step)
view.zoom_box(area.enlarged(margin, margin).to_dtype(layout.dbu))
view.save_image(picture, 1600, 1000)
