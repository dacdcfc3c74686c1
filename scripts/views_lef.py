# -----------------------------------------------------------------------------
# views_lef.py  Abstract LEF of the block from the final database
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/views_lef.py FINAL_ODB LEF_FILE
#
# The flow's abstract obstructs TopMetal1 over the whole block, on top of the
# VDD and VSS straps, so no chip via could land on them, and it carries no
# antenna areas. This one obstructs Metal1 to Metal5 only, gives the straps
# as the supply pins and adds the gate and diffusion area seen at each pin.

import sys

import odb

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"

odb_path, lef_path = sys.argv[1], sys.argv[2]
db = odb.read_db(odb.dbDatabase.create(), odb_path)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def rect(box):
    return f"RECT {um(box.xMin())} {um(box.yMin())} {um(box.xMax())} {um(box.yMax())} ;"


def pin_boxes(bterm):
    boxes = {}
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.setdefault(box.getTechLayer().getName(), []).append(box)
    return boxes


# -----------------------------------------------------------------------------
# Antenna areas at the pins
# -----------------------------------------------------------------------------
def gate_area(net):
    area = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
            area += sum(value for value, _ in mterm.getDefaultAntennaModel().getGateArea())
    return area


# Drivers and the antenna diodes beside the inputs both count
def diff_area(net):
    area = 0.0
    for iterm in net.getITerms():
        area += sum(value for value, _ in iterm.getMTerm().getDiffArea())
    return area


# -----------------------------------------------------------------------------
# Macro
# -----------------------------------------------------------------------------
lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "UNITS",
    f"  DATABASE MICRONS {units} ;",
    "END UNITS",
    "",
    f"MACRO {block.getName()}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {block.getName()} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {um(die.dx())} BY {um(die.dy())} ;",
    "  SYMMETRY X Y ;",
]

failures = []
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    name = bterm.getName()
    boxes = pin_boxes(bterm)
    if not boxes:
        failures.append(f"{name} has no pin shape")
        continue
    supply = bterm.getSigType() in ("POWER", "GROUND")
    if supply:
        if set(boxes) != {SUPPLY_LAYER}:
            failures.append(f"{name} has shapes on {sorted(boxes)}, not only on {SUPPLY_LAYER}")
        use = bterm.getSigType()
    else:
        stray = set(boxes) - set(OBSTRUCTED)
        if stray:
            failures.append(f"{name} has shapes on {sorted(stray)}")
        use = "CLOCK" if bterm.getSigType() == "CLOCK" else "SIGNAL"
    lines.append(f"  PIN {name}")
    lines.append(f"    DIRECTION {bterm.getIoType()} ;")
    lines.append(f"    USE {use} ;")
    net = bterm.getNet()
    if not supply and net is not None:
        if gate_area(net) > 0:
            lines.append(f"    ANTENNAGATEAREA {gate_area(net):.4f} ;")
        if diff_area(net) > 0:
            lines.append(f"    ANTENNADIFFAREA {diff_area(net):.4f} ;")
    lines.append("    PORT")
    for layer in sorted(boxes):
        lines.append(f"      LAYER {layer} ;")
        for box in sorted(boxes[layer], key=lambda shape: (shape.xMin(), shape.yMin())):
            lines.append(f"        {rect(box)}")
    lines.append("    END")
    lines.append(f"  END {name}")

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------
# Metal1 to Metal5 carry the logic, the SRAMs and the Metal5 straps across the
# whole core, so they are obstructed in full. TopMetal1 holds only the supply
# pins, and TopMetal2 is left to the chip.
used = {box.getTechLayer().getName() for net in block.getNets() for wire in net.getSWires()
        for box in wire.getWires() if not box.isVia()}
if FREE_LAYER in used:
    failures.append(f"the block has supply shapes on {FREE_LAYER}")
lines.append("  OBS")
for layer in OBSTRUCTED:
    lines.append(f"    LAYER {layer} ;")
    lines.append(f"      RECT {um(die.xMin())} {um(die.yMin())} {um(die.xMax())} {um(die.yMax())} ;")
lines.append("  END")
lines.append(f"END {block.getName()}")
lines.append("")
lines.append("END LIBRARY")

if failures:
    for text in failures:
        print(f"views_lef.py: {text}")
    sys.exit(1)

with open(lef_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"views_lef.py: {len(block.getBTerms())} pins written to {lef_path}")
