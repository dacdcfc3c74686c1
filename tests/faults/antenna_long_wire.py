# -----------------------------------------------------------------------------
# antenna_long_wire.py  A bad input for the strict antenna check
# -----------------------------------------------------------------------------
# Writes a GDS with one SRAM of the block at the origin and a Metal2 wire,
# 0.26 um wide and 250 um long, drawn from its B_ADDR[4] pin away from the
# macro, with no diode. With the macro's own 14.7 um2 of Metal2 on the pin,
# the wire's metal over the pin's gate area (0.20085 um2, both figures from
# the SRAM's LEF) is about 400, twice the kit's limit of 200, so the strict
# check must fail on it.
#
# Usage: klayout -b -r antenna_long_wire.py -rd sram=SRAM_GDS -rd out=OUT_GDS

import sys

import pya as kdb

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
METAL2 = (10, 0)
# B_ADDR[4] of the SRAM's LEF: RECT 337.615 0 337.875 0.26 on Metal2
PIN = (337.615, 0.0, 337.875, 0.26)
LENGTH = 250.0


def main(sram_gds, out_gds):
    layout = kdb.Layout()
    layout.read(sram_gds)
    macro = layout.cell(SRAM)
    if macro is None:
        sys.exit(f"antenna_long_wire.py: no cell {SRAM} in {sram_gds}")
    top = layout.create_cell("antenna_fault")
    top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans()))
    metal2 = layout.layer(*METAL2)
    x0, y0, x1, y1 = PIN
    top.shapes(metal2).insert(kdb.DBox(x0, y1 - LENGTH, x1, y1))
    layout.write(out_gds)
    print(f"antenna_long_wire.py: {out_gds}, top cell antenna_fault, "
          f"Metal2 wire of {x1 - x0:.3f} x {LENGTH:.1f} um on {SRAM}/B_ADDR[4]")


main(sram, out)  # noqa: F821  both set by klayout's -rd
