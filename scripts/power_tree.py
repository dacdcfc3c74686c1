# -----------------------------------------------------------------------------
# power_tree.py  Netlist and wire lengths of a database as text
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/power_tree.py DATABASE OUTPUT
# Writes one record a line for power_report.py: port, inst, pin and net.
# Names lose their escapes, so they match the sign-off power table.

import os
import sys

import odb


def plain(name):
    return name.replace("\\", "")


if len(sys.argv) != 3:
    sys.exit("power_tree.py: FAIL: usage: power_tree.py DATABASE OUTPUT")
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"power_tree.py: FAIL: missing file {sys.argv[1]}")
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
if db is None or db.getChip() is None:
    sys.exit(f"power_tree.py: FAIL: cannot read {sys.argv[1]}")
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
rows = []

# Ports
for port in block.getBTerms():
    net = port.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    rows.append(f"port\t{plain(port.getName())}\t{port.getIoType()}\t{plain(net.getName())}")

# Cells and their pins
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("sg13g2_fill"):
        continue
    name = plain(inst.getName())
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / units
    y = (box.yMin() + box.yMax()) / 2 / units
    rows.append(f"inst\t{name}\t{master.getName()}\t{x:.2f}\t{y:.2f}")
    for term in inst.getITerms():
        net = term.getNet()
        if net is None or term.getSigType() in ("POWER", "GROUND"):
            continue
        rows.append(f"pin\t{name}\t{term.getMTerm().getName()}\t{term.getIoType()}\t{plain(net.getName())}")

# Nets with their routed length
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    length = wire.getLength() / units if wire is not None else 0.0
    rows.append(f"net\t{plain(net.getName())}\t{net.getSigType()}\t{length:.2f}")

with open(sys.argv[2], "w") as out:
    out.write("\n".join(rows) + "\n")
print(f"power_tree.py: {len(rows)} records from {sys.argv[1]}")
