# -----------------------------------------------------------------------------
# check_views.py  Hand-off views against each other and the block
# -----------------------------------------------------------------------------
# Run as: python3 scripts/check_views.py --views DIR --def FINAL_DEF --timing DIR --ocv 0|1

import argparse
import bisect
import csv
import re
import sys
from pathlib import Path

CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
DELAYS = ["late", "early"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
EDGE_TOLERANCE_UM = 0.005
CENTRE_TOLERANCE_UM = 0.005

# Setup and hold margins of the model match the block's to 0.1 ps. The
# clock-to-output tables are read at the check's 10 fF by linear interpolation
# between 1 and 23.4 fF, which reads up to 6 ps fast at the slow corner.
MARGIN_TOLERANCE_NS = 0.010

# The clock insertion arcs are scalars taken from the same register clock
# arrivals as the block's, so they match to 1 ps. The 10 ps above is near the
# whole derate on pclk at the fast corner.
INSERTION_TOLERANCE_NS = 0.001

# An early table may exceed its late one only by the rounding of the tables
EARLY_TOLERANCE_NS = 0.0001

# Chains 0 to 6 shift on clk_core and chain 7 on pclk. scan_mode is static in
# every view and has no arcs.
SCAN_CHAINS = 8
PCLK_CHAIN = 7
SCAN_ENABLE = "scan_en"
STATIC_PINS = ["scan_mode"]

failures = []


def check(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)
    return ok


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise FileNotFoundError(f"{path} is missing or empty")
    return path.read_text()


def bus_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def widths(ports):
    counts = {}
    for bit in ports:
        counts[bus_name(bit)] = counts.get(bus_name(bit), 0) + 1
    return counts


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        name, pin_body = found.groups()
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "",
            "shapes": shapes,
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    obstructed = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    return {"size": (float(size.group(1)), float(size.group(2))) if size else None,
            "pins": pins, "obstructed": obstructed}


def liberty_file(mode, corner, delay):
    prefix = "sve" if mode == "func" else f"sve_{mode}"
    suffix = "_early" if delay == "early" else ""
    return f"{prefix}_{corner}{suffix}.lib"


def liberty_views():
    return [(mode, corner, delay) for mode in MODES for corner in CORNERS for delay in DELAYS]


def liberty_groups(text):
    root = {"kind": "library", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for line in text.splitlines():
        line = line.strip()
        opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        if opened:
            group = {"kind": opened.group(1), "name": opened.group(2), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif line == "}":
            stack.pop()
            if not stack:
                raise ValueError("Liberty braces do not balance")
        else:
            attribute = re.match(r'(\w+)\s*(?::\s*(.*?)|\((.*)\))\s*;?$', line)
            if attribute:
                value = attribute.group(2) if attribute.group(2) is not None else attribute.group(3)
                stack[-1]["attributes"][attribute.group(1)] = value.strip().strip('"')
    if len(stack) != 1:
        raise ValueError("Liberty braces do not balance")
    return root


def numbers(text):
    return [float(value) for value in text.strip('"').split(",")]


def read_liberty(path):
    root = liberty_groups(read_text(path))
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    cells = [group for group in libraries[0]["groups"] if group["kind"] == "cell"] if libraries else []
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell")
    buses = {group["name"]: int(group["attributes"]["bit_width"])
             for group in libraries[0]["groups"] if group["kind"] == "type"}
    pins, arcs = {}, {}
    members = []
    for group in cells[0]["groups"]:
        members.extend(group["groups"] if group["kind"] == "bus" else [group])
    for pin in members:
        if pin["kind"] == "pg_pin":
            pins[pin["name"]] = {"direction": "supply"}
        if pin["kind"] != "pin":
            continue
        pins[pin["name"]] = {"direction": pin["attributes"].get("direction", "")}
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            key = (pin["name"], timing["attributes"].get("timing_type", ""),
                   timing["attributes"].get("related_pin", ""))
            tables = {}
            for table in timing["groups"]:
                index = table["attributes"].get("index_1")
                tables[table["kind"]] = (numbers(index) if index else None,
                                         numbers(table["attributes"]["values"]))
            arcs[key] = tables
    return {"pins": pins, "arcs": arcs, "buses": buses}


def read_netlist(path, top):
    text = read_text(path)
    module = re.search(rf"^module {top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def read_def_pins(path):
    pins = {}
    with open(path) as def_file:
        inside = False
        entry = ""
        for line in def_file:
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if inside:
                entry += line
                if line.rstrip().endswith(";"):
                    name = re.match(r"\s*-\s+(\S+)", entry)
                    direction = re.search(r"\+ DIRECTION (\w+)", entry)
                    if name:
                        pins[name.group(1).replace("\\", "")] = direction.group(1) if direction else ""
                    entry = ""
    if not pins:
        raise ValueError(f"{path}: no PINS section")
    return pins


def read_pin_order(path):
    rows = {}
    lines = [line for line in read_text(path).splitlines() if not line.startswith("#")]
    for row in csv.DictReader(lines):
        rows[row["pin"]] = row
    return rows


def read_margins(path):
    lines = [line for line in read_text(path).splitlines() if not line.startswith("#")]
    load = re.search(r"output load ([\d.]+) pF", read_text(path))
    if not load:
        raise ValueError(f"{path}: no output load line")
    margins = {}
    for row in csv.DictReader(lines):
        key = (row["kind"], row["port"], row["clock"], row["edge"])
        margins[key] = float(row["margin_ns"]) if row["margin_ns"] else None
    if not margins:
        raise ValueError(f"{path}: no margins")
    return float(load.group(1)), margins


def interpolate(index, values, x):
    if index is None:
        return values[0]
    at = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (x - x0) / (x1 - x0)


# -----------------------------------------------------------------------------
# Port lists
# -----------------------------------------------------------------------------
def compare_ports(views):
    lef, block = views["lef"], views["block"]
    reference = {name: direction.lower() for name, direction in block.items()}
    signals = {name: direction for name, direction in reference.items() if name not in SUPPLIES}
    check(set(SUPPLIES) <= set(reference), f"block has the supply pins {sorted(SUPPLIES)}")

    lists = {
        "LEF": {name: pin["direction"].lower() for name, pin in lef["pins"].items()},
        "netlist with power pins": views["netlist_power"],
        "pin order": {name: signals.get(name, "") for name in views["pin_order"]},
    }
    for view in liberty_views():
        lists[f"Liberty {liberty_file(*view)}"] = {name: pin["direction"] for name, pin in
                                                  views[view]["pins"].items() if pin["direction"] != "supply"}
    lists["netlist"] = views["netlist"]

    for label, ports in lists.items():
        expected = reference if label in ("LEF", "netlist with power pins") else signals
        missing = sorted(set(expected) - set(ports))
        extra = sorted(set(ports) - set(expected))
        wrong = sorted(name for name in set(expected) & set(ports) if ports[name] != expected[name])
        check(not missing and not extra and not wrong,
              f"{label}: {len(ports)} ports as the block"
              + (f", missing {missing[:5]}" if missing else "")
              + (f", extra {extra[:5]}" if extra else "")
              + (f", direction differs on {wrong[:5]}" if wrong else ""))

    block_widths = widths(signals)
    for view in liberty_views():
        buses = views[view]["buses"]
        wrong = sorted(name for name, width in buses.items() if block_widths.get(name) != width)
        unlisted = sorted(name for name, width in block_widths.items() if width > 1 and name not in buses)
        check(not wrong and not unlisted,
              f"Liberty {liberty_file(*view)}: {len(buses)} buses with the block's widths"
              + (f", width differs on {wrong}" if wrong else "")
              + (f", no bus for {unlisted}" if unlisted else ""))
    for view in liberty_views():
        supplies = sorted(name for name, pin in views[view]["pins"].items() if pin["direction"] == "supply")
        check(supplies == sorted(SUPPLIES), f"Liberty {liberty_file(*view)}: supplies {supplies} as pg_pin")


# -----------------------------------------------------------------------------
# LEF geometry
# -----------------------------------------------------------------------------
def compare_lef(views):
    lef, order = views["lef"], views["pin_order"]
    width, height = lef["size"]
    check(lef["obstructed"] == OBSTRUCTED, f"LEF obstructs {lef['obstructed']}")

    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name, {"use": "", "shapes": []})
        layers = sorted({layer for layer, _ in pin["shapes"]})
        check(pin["use"] == use and layers == [SUPPLY_LAYER] and len(pin["shapes"]) > 1,
              f"LEF {name}: USE {pin['use']}, {len(pin['shapes'])} straps on {layers}")

    used = {layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]}
    check(FREE_LAYER not in used and FREE_LAYER not in lef["obstructed"], f"LEF leaves {FREE_LAYER} free")

    off_edge = []
    for name, row in order.items():
        shapes = lef["pins"].get(name, {"shapes": []})["shapes"]
        if len(shapes) != 1:
            off_edge.append(f"{name} has {len(shapes)} shapes")
            continue
        layer, (x0, y0, x1, y1) = shapes[0]
        touches = {"west": abs(x0) <= EDGE_TOLERANCE_UM, "east": abs(x1 - width) <= EDGE_TOLERANCE_UM,
                   "south": abs(y0) <= EDGE_TOLERANCE_UM, "north": abs(y1 - height) <= EDGE_TOLERANCE_UM}
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if layer != row["layer"]:
            off_edge.append(f"{name} on {layer}, pin order says {row['layer']}")
        elif not touches[row["edge"]]:
            off_edge.append(f"{name} not on the {row['edge']} edge")
        elif (abs(centre[0] - float(row["x_um"])) > CENTRE_TOLERANCE_UM
              or abs(centre[1] - float(row["y_um"])) > CENTRE_TOLERANCE_UM):
            off_edge.append(f"{name} at {centre}, pin order says ({row['x_um']}, {row['y_um']})")
    check(not off_edge, f"LEF: {len(order)} signal pins on the edge, layer and place of the pin order"
          + (f", but {off_edge[:5]}" if off_edge else ""))


# -----------------------------------------------------------------------------
# Liberty against the block's timing
# -----------------------------------------------------------------------------
ARC_OF = {
    "setup": ("setup_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "hold": ("hold_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "clock_to_output": ("rising_edge", {"rise": "cell_rise", "fall": "cell_fall"}),
    "clock_to_output_early": ("rising_edge", {"rise": "cell_rise", "fall": "cell_fall"}),
    "setup_derated": ("setup_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "hold_derated": ("hold_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "clock_to_output_derated": ("rising_edge", {"rise": "cell_rise", "fall": "cell_fall"}),
    "insertion_min": ("min_clock_tree_path", {"rise": "cell_rise", "fall": "cell_fall"}),
    "insertion_max": ("max_clock_tree_path", {"rise": "cell_rise", "fall": "cell_fall"}),
    "insertion_min_derated": ("min_clock_tree_path", {"rise": "cell_rise", "fall": "cell_fall"}),
    "insertion_max_derated": ("max_clock_tree_path", {"rise": "cell_rise", "fall": "cell_fall"}),
}
CLOCK_TREE_TYPES = ["min_clock_tree_path", "max_clock_tree_path"]

# Views written with the OCV derates carry them on the late tables and on the
# constraint arcs of both views
KINDS = {"late": ["setup", "hold", "clock_to_output"], "early": ["setup", "hold", "clock_to_output_early"]}
DERATED_KINDS = {"late": ["setup_derated", "hold_derated", "clock_to_output_derated"],
                 "early": ["setup_derated", "hold_derated", "clock_to_output_early"]}

# Both views of a mode and corner carry the same insertion arcs, the latest
# arrival as max_clock_tree_path and the earliest as min_clock_tree_path
INSERTION_KINDS = {delay: ["insertion_min", "insertion_max"] for delay in DELAYS}
DERATED_INSERTION_KINDS = {delay: ["insertion_min_derated", "insertion_max_derated"] for delay in DELAYS}


def compare_timing(views, mode, corner, delay, kinds, tolerance, noun):
    load, margins = views[("margins", mode, corner)]
    arcs = views[(mode, corner, delay)]["arcs"]
    label = liberty_file(mode, corner, delay)
    compared = 0
    worst = (0.0, "")
    problems = []
    for (kind, port, clock, edge), measured in sorted(margins.items()):
        if kind not in kinds[delay]:
            continue
        timing_type, tables = ARC_OF[kind]
        related = "" if timing_type in CLOCK_TREE_TYPES else clock
        table = arcs.get((port, timing_type, related), {}).get(tables[edge])
        if measured is None and table is None:
            continue
        if measured is None:
            problems.append(f"{kind} {port} {edge} to {clock} in Liberty, no path in the block")
            continue
        if table is None:
            problems.append(f"{kind} {port} {edge} to {clock} missing in Liberty")
            continue
        modelled = interpolate(*table, load)
        difference = modelled - measured
        compared += 1
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{kind} {port} {edge} {clock}")
        if abs(difference) > tolerance:
            problems.append(f"{kind} {port} {edge} to {clock}: Liberty {modelled:.4f} ns, block {measured:.4f} ns")
    for kind in kinds[delay]:
        count = sum(1 for key, value in margins.items() if key[0] == kind and value is not None)
        check(count > 0, f"{label}: the block has {count} {kind} margins in {mode} at {corner}")
    check(not problems and compared > 0,
          f"{label}: {compared} {noun} within {tolerance * 1000:.0f} ps"
          f" of the block in {mode} at {corner} (largest {worst[0] * 1000:+.1f} ps, {worst[1]})"
          + (f", {len(problems)} not: {problems[:4]}" if problems else ""))


def has_tables(arcs, pin, timing_type, clock, tables):
    found = arcs.get((pin, timing_type, clock), {})
    return all(table in found for table in tables)


def compare_scan_arcs(views, corner, delay):
    label = liberty_file("shift", corner, delay)
    arcs = views[("shift", corner, delay)]["arcs"]
    constraints = ["rise_constraint", "fall_constraint"]
    delays = ["cell_rise", "cell_fall"]
    missing = []
    for chain in range(SCAN_CHAINS):
        clock = "pclk" if chain == PCLK_CHAIN else "clk_core"
        for timing_type in ["setup_rising", "hold_rising"]:
            if not has_tables(arcs, f"scan_in[{chain}]", timing_type, clock, constraints):
                missing.append(f"scan_in[{chain}] {timing_type} {clock}")
        if not has_tables(arcs, f"scan_out[{chain}]", "rising_edge", clock, delays):
            missing.append(f"scan_out[{chain}] rising_edge {clock}")
    for clock in ["clk_core", "pclk"]:
        for timing_type in ["setup_rising", "hold_rising"]:
            if not has_tables(arcs, SCAN_ENABLE, timing_type, clock, constraints):
                missing.append(f"{SCAN_ENABLE} {timing_type} {clock}")
    check(not missing, f"{label}: scan_in setup and hold, scan_out clock to output and {SCAN_ENABLE}"
          f" setup and hold on both clocks" + (f", missing {missing[:6]}" if missing else ""))


def compare_early_late(views, mode, corner):
    late = views[(mode, corner, "late")]["arcs"]
    early = views[(mode, corner, "early")]["arcs"]
    label = liberty_file(mode, corner, "early")
    differ = []
    above = []
    largest = (0.0, "")
    for key in sorted(set(late) | set(early)):
        if key not in late or key not in early:
            differ.append(f"{key[0]} {key[1]} only in one view")
            continue
        for table in sorted(set(late[key]) | set(early[key])):
            late_table, early_table = late[key].get(table), early[key].get(table)
            if table not in ("cell_rise", "cell_fall"):
                if late_table != early_table:
                    differ.append(f"{key[0]} {key[1]} {table}")
                continue
            if late_table is None or early_table is None or late_table[0] != early_table[0]:
                differ.append(f"{key[0]} {key[1]} {table} index")
                continue
            for late_value, early_value in zip(late_table[1], early_table[1]):
                if late_value - early_value > largest[0]:
                    largest = (late_value - early_value, f"{key[0]} {table}")
                if early_value > late_value + EARLY_TOLERANCE_NS:
                    above.append(f"{key[0]} {table}")
    static = [pin for pin in STATIC_PINS if any(key[0] == pin for view in DELAYS
                                               for key in views[(mode, corner, view)]["arcs"])]
    check(not differ, f"{label}: constraint arcs and transitions equal to the late view's"
          + (f", but {differ[:4]}" if differ else ""))
    check(not above, f"{label}: no clock-to-output delay above the late view's"
          f" (early up to {largest[0] * 1000:.1f} ps less, {largest[1]})"
          + (f", but {sorted(set(above))[:4]}" if above else ""))
    check(not static, f"{mode} {corner}: no arcs on the static pins {STATIC_PINS}"
          + (f", but on {static}" if static else ""))


# -----------------------------------------------------------------------------
# Other views
# -----------------------------------------------------------------------------
def compare_files(views_dir):
    for corner in CORNERS:
        spef = views_dir / f"sve_{corner}.spef"
        head = read_text(spef)[:2000] if spef.is_file() else ""
        check('*DESIGN "sve_top"' in head, f"SPEF {corner} names sve_top")
    for mode in ["func", "shift"]:
        for corner in CORNERS:
            text = read_text(views_dir / f"sve_{mode}_{corner}.sdc")
            check("at_mean_arrival" not in text and "source " not in text and "set_input_delay" in text,
                  f"SDC {mode} {corner} stands alone")
    gds = views_dir / "sve.gds"
    check(gds.is_file() and gds.stat().st_size > 0, "GDS present")
    for name in ["model/sve_model.py", "model/test_model.py", "tests/cases"]:
        check((views_dir / name).exists(), f"{name} present")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--timing", type=Path, required=True)
    parser.add_argument("--ocv", choices=["0", "1"], required=True)
    args = parser.parse_args()
    kinds = DERATED_KINDS if args.ocv == "1" else KINDS
    insertion_kinds = DERATED_INSERTION_KINDS if args.ocv == "1" else INSERTION_KINDS

    try:
        views = {
            "block": read_def_pins(args.def_file),
            "lef": read_lef(args.views / "sve.lef"),
            "netlist": read_netlist(args.views / "sve.v", "sve_top"),
            "netlist_power": read_netlist(args.views / "sve_power.v", "sve_top"),
            "pin_order": read_pin_order(args.views / "sve_pins.csv"),
        }
        for view in liberty_views():
            views[view] = read_liberty(args.views / liberty_file(*view))
        for mode in MODES:
            for corner in CORNERS:
                views[("margins", mode, corner)] = read_margins(
                    args.timing / f"check_timing_{mode}_{corner}.csv")
        compare_ports(views)
        compare_lef(views)
        for view in liberty_views():
            compare_timing(views, *view, kinds, MARGIN_TOLERANCE_NS, "Liberty arcs")
            compare_timing(views, *view, insertion_kinds, INSERTION_TOLERANCE_NS, "clock insertion arcs")
        for mode in MODES:
            for corner in CORNERS:
                compare_early_late(views, mode, corner)
        for corner in CORNERS:
            for delay in DELAYS:
                compare_scan_arcs(views, corner, delay)
        compare_files(args.views)
    except (OSError, ValueError, KeyError, AttributeError, TypeError) as error:
        check(False, f"views could not be read: {error}")

    print(f"check-views: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
