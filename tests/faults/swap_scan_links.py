#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# swap_scan_links.py  Scan inputs of a pclk and a clk_core flop swapped
# -----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

NETLIST = Path("build/flow/results/ihp-sg13g2/sve/eco/6_final.v")

text = NETLIST.read_text()
flop = re.compile(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
scan_input = re.compile(r"\.SCD\((.*?)\)")

# First scan flop on each clock, in netlist order
chosen = {}
for match in flop.finditer(text):
    clock = re.search(r"\.CLK\((.*?)\)", match.group(2))
    domain = "pclk" if clock and "pclk" in clock.group(1) else "clk_core"
    if domain not in chosen and scan_input.search(match.group(2)):
        chosen[domain] = match
if len(chosen) != 2:
    sys.exit("swap_scan_links.py: found no scan flop on one of the clocks")

apb, core = chosen["pclk"], chosen["clk_core"]
apb_net = scan_input.search(apb.group(2)).group(1)
core_net = scan_input.search(core.group(2)).group(1)
print(f"SCD swapped: {apb.group(1)} ({apb_net}) and {core.group(1)} ({core_net})")

# Replace the later instance first, so the earlier one keeps its offsets
edits = sorted([(apb, core_net), (core, apb_net)], key=lambda edit: edit[0].start(), reverse=True)
for match, net in edits:
    body = scan_input.sub(lambda _: f".SCD({net})", match.group(0), count=1)
    text = text[:match.start()] + body + text[match.end():]
NETLIST.write_text(text)
