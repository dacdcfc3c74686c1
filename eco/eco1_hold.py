# -----------------------------------------------------------------------------
# eco1_hold.py  ECO 1: other wiring held as blockages for routing
# -----------------------------------------------------------------------------
# Every routed net that the change leaves alone becomes blockages of its
# exact shapes, min-area patches and via enclosures included, and loses its
# pins, so that the routing session sees fixed metal and routes only the
# changed nets. Special nets were tried first: the detailed router dropped
# some of their stacked vias and the path iterator leaves out the patches,
# and the new wires shorted to the shapes that it had not seen.

import os
import re
import odb

work = os.environ["ECO_WORK"]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(work, "eco1_edited.odb"))
block = db.getChip().getBlock()
with open(os.path.join(work, "eco1_nets.txt")) as names:
    changed = set(names.read().split())


# Min-area patches, which the path iterator leaves out, from the block's DEF
patch = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
tech = db.getTech()
patches = {}
edited_def = os.path.join(work, "eco1_edited.def")
odb.write_def(block, edited_def)
with open(edited_def) as text:
    inside, net = False, None
    for line in text:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside:
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            for found in patch.finditer(line):
                layer = tech.findLayer(found.group(1))
                x, y, x1, y1, x2, y2 = (int(value) for value in found.groups()[1:])
                patches.setdefault(net, []).append((layer, x + x1, y + y1, x + x2, y + y2))
os.remove(edited_def)


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y


def wire_boxes(wire):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield from via_boxes(via, *shape.getViaXY())
            else:
                yield shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


# The scratch copy only: spares and their ties are dont_touch
for inst in block.getInsts():
    inst.setDoNotTouch(False)

held = 0
boxes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or net.getName() in changed or wire is None:
        continue
    for layer, x1, y1, x2, y2 in set(wire_boxes(wire)) | set(patches.get(net.getName(), [])):
        odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
        boxes += 1
    net.setDoNotTouch(False)
    odb.dbWire.destroy(wire)
    for iterm in list(net.getITerms()):
        iterm.disconnect()
    held += 1
print(f"ECO1: {held} nets held as {boxes} blockages")
odb.write_def(block, os.path.join(work, "eco1_held.def"))
