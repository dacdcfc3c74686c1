# -----------------------------------------------------------------------------
# cell_census.py  Cells of a database by origin and area
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/cell_census.py DATABASE
# Cells that a flow step added are grouped by the prefix of their names (hold,
# rebuffer, clkbuf and so on); the rest are registers or logic.

import re
import sys
from collections import Counter

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

ADDED = re.compile(r"^(hold|rebuffer|split|place|wire|input|output|clkbuf|clkload|delaybuf|eco_clkbuf|"
                   r"max_length|load_slew|fanout|gate|sizeup|antenna|ANTENNA|port_buffer)")

count = Counter()
area = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or "fill" in master.getName():
        continue
    found = ADDED.match(inst.getName())
    if found:
        group = found.group(1)
    elif master.isSequential():
        group = "registers"
    else:
        group = "logic"
    count[group] += 1
    area[group] += master.getWidth() * master.getHeight() / units / units

print(f"{'group':<14} {'cells':>8} {'area (um2)':>12}")
for group, cells in count.most_common(16):
    print(f"{group:<14} {cells:>8} {area[group]:>12.0f}")
print(f"{'total':<14} {sum(count.values()):>8} {sum(area.values()):>12.0f}")
