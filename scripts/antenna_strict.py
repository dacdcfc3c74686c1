# -----------------------------------------------------------------------------
# antenna_strict.py  Report of the strict antenna deck's markers
# -----------------------------------------------------------------------------
# Reads the report database that the kit's antenna deck, made strict, writes
# for a GDS (Makefile target antenna-strict), and lists each gate that a
# marker names: the first cumulative layer at which it breaks the rule, its
# worst ratio, and the instance of the block whose outline holds it (from the
# database, when one is given). A metal ratio (rule Ant.b, limit 200) up to
# 220 may stand and is listed; every other marker fails the check. So does a
# report that is missing, holds no categories, or has a value or a rule that
# this script can't read.
#
# Usage: openroad -python antenna_strict.py --lyrdb R [--odb DB] [--out TXT]
#        (plain python3 works without --odb)

import argparse
import re
import sys
import xml.etree.ElementTree as ET

METAL_LIMIT = 200.0
METAL_STAND = 220.0
# Cumulative ratio that each rule's layer reads
METAL_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
LAYER_ORDER = list(METAL_SUMS) + list(VIA_SUMS)
# The deck's categories: ratio rules with a property to read, and rules
# whose markers carry no ratio
RATIO_RULE = re.compile(r"^Ant\.([bdef])_(\w+)$")
PLAIN_RULES = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}


def fail(message):
    print(f"antenna_strict.py: FAIL: {message}")
    sys.exit(1)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--odb", help="database whose instances name the markers")
    parser.add_argument("--out", help="copy of the report")
    return parser.parse_args()


def read_markers(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"can't read {path}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"{path} has no categories or items section")
    names = [c.findtext("name", "").strip("'") for c in categories.findall("category")]
    if not any(RATIO_RULE.match(n) for n in names):
        fail(f"{path} names no ratio rule of the antenna deck")
    markers = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        box = None
        props = {}
        for value in item.find("values").findall("value"):
            text = (value.text or "").strip()
            shape = re.match(r"^polygon: \((.*)\)$", text)
            prop = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if shape:
                points = [tuple(float(v) for v in p.split(",")) for p in shape.group(1).split(";")]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                box = (min(xs), min(ys), max(xs), max(ys))
            elif prop:
                props[prop.group(1)] = float(prop.group(2))
            else:
                fail(f"unread value in a {rule} marker: {text[:80]}")
        if box is None:
            fail(f"a {rule} marker has no polygon")
        markers.append((rule, box, props))
    return markers


def judge(markers):
    """Gates with their first rule, worst ratio and verdict"""
    gates = {}
    for rule, box, props in markers:
        ratio_rule = RATIO_RULE.match(rule)
        if ratio_rule:
            kind, layer = ratio_rule.groups()
            sums = METAL_SUMS if kind in "be" else VIA_SUMS
            if layer not in sums or sums[layer] not in props:
                fail(f"a {rule} marker has no {sums.get(layer, 'known')} ratio")
            ratio = props[sums[layer]]
        elif rule in PLAIN_RULES:
            kind, layer, ratio = rule, "", None
        else:
            fail(f"unknown rule {rule}")
        gate = gates.setdefault(box, {"rules": [], "ratio": None, "stands": True})
        gate["rules"].append((rule, layer))
        if ratio is not None:
            gate["ratio"] = ratio if gate["ratio"] is None else max(gate["ratio"], ratio)
        # Only a metal ratio without a diode (Ant.b) may stand, up to 220
        if not (kind == "b" and ratio is not None and ratio <= METAL_STAND):
            gate["stands"] = False
    return gates


def instance_at(block, box):
    if block is None:
        return "-"
    import odb  # noqa: E402  only under openroad -python
    x = block.getDbUnitsPerMicron()
    cx = int((box[0] + box[2]) / 2 * x)
    cy = int((box[1] + box[3]) / 2 * x)
    for inst in block.getInsts():
        b = inst.getBBox()
        if b.xMin() <= cx <= b.xMax() and b.yMin() <= cy <= b.yMax():
            return inst.getName()
    return "(none)"


def main():
    args = parse_args()
    markers = read_markers(args.lyrdb)
    gates = judge(markers)
    block = None
    if args.odb:
        import odb
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
    lines = [f"strict antenna check: {len(markers)} markers on {len(gates)} gates "
             f"(metal ratio limit {METAL_LIMIT:.0f}, up to {METAL_STAND:.0f} may stand)"]
    failed = 0
    for box, gate in sorted(gates.items(), key=lambda g: -(g[1]["ratio"] or 1e9)):
        first = min(gate["rules"], key=lambda r: LAYER_ORDER.index(r[1]) if r[1] in LAYER_ORDER else -1)
        ratio = "-" if gate["ratio"] is None else f"{gate['ratio']:.1f}"
        verdict = "stands" if gate["stands"] else "FAIL"
        failed += not gate["stands"]
        lines.append(f"  {verdict:6s} {first[0]:16s} ratio {ratio:>7s}  gate at "
                     f"({box[0]:.2f}, {box[1]:.2f})  in {instance_at(block, box)}")
    lines.append(f"strict antenna check: {failed} gates fail, {len(gates) - failed} stand")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text + "\n")
    if failed:
        fail(f"{failed} gates break the antenna rule")
    print("antenna_strict.py: PASS")


if __name__ == "__main__":
    main()
