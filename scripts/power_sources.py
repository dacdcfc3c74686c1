# -----------------------------------------------------------------------------
# power_sources.py  IR-drop feed points for the sign-off configuration
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/power_sources.py PLACED_ODB
# Prints the [power] table for signoff/sve.toml.

import sys

import odb

# The chip's TopMetal2 straps run west to east at this pitch, one pair per
# pitch, and feed the block where they cross its TopMetal1 straps.
CHIP_PITCH = 150.0
LAYER      = "TopMetal1"


def strap_columns(block, net_name):
    """Centre x of each TopMetal1 strap of a net, with its y extent."""
    scale = block.getDbUnitsPerMicron()
    columns = []
    for wire in block.findNet(net_name).getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            if box.getDY() > box.getDX():
                columns.append(((box.xMin() + box.xMax()) / 2 / scale, box.yMin() / scale, box.yMax() / scale))
    return sorted(set(columns))


def main():
    db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    rows = int(die.dy() / scale // CHIP_PITCH)
    print("[power]")
    for offset, net in ((0.25, "VDD"), (0.75, "VSS")):
        points = []
        for x, low, high in strap_columns(block, net):
            for row in range(rows):
                y = (row + offset) * CHIP_PITCH
                if low <= y <= high:
                    points.append(f'["{LAYER}", {x:.3f}, {y:.3f}]')
        print(f"sources.{net} = [")
        print(",\n".join("    " + point for point in points))
        print("]")


main()
