#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_report.py  Power by group, clock tree level, domain and bank
# -----------------------------------------------------------------------------
# Run as: power_report.py --signoff DIR --netlist NETLIST --cts-log LOG
#         --flow-config flow/config.mk --out DIR
# NETLIST comes from power_tree.py on the sign-off layout. Every figure is
# taken from the sign-off power table at its typical corner and workload
# window, so the group totals must match the sign-off report.

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

MW = 1e3
TOLERANCE_MW = 5e-4
MIN_ACTIVITY_MATCH = 0.95
MAX_SWITCHING_ERROR = 0.1
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
LEVELS = ("root", "trunk", "gate", "leaf", "dummy load")
TIERS = ("trunk", "gate", "branch", "leaf", "dummy load")


def fail(message):
    sys.exit(f"power_report.py: FAIL: {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# -----------------------------------------------------------------------------
# Sign-off outputs
# -----------------------------------------------------------------------------
def read_figures(path):
    with open(need_file(path)) as handle:
        try:
            figures = json.load(handle).get("figures", {})
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
    values = {}
    for name in FIGURES + ("bench_power_start_ns", "bench_power_end_ns"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: figure {name} missing")
        values[name] = float(figures[name])
    return values


def read_instances(path):
    rows = {}
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_KEYS = "[string map {\\\\ {} / .} [get_full_name $object]]"


def read_activity(path):
    activity = {}
    applied = False
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue

            # The file ends with the loop that applies it, which fixes how pin names become keys
            if line.startswith("foreach {objects setter}"):
                applied = ACTIVITY_KEYS in handle.read()
                break
            found = ACTIVITY_LINE.match(line)
            if not found:
                fail(f"{path}:{number}: unparsed line: {line[:100]}")
            try:
                activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line[:100]}")
    if not applied:
        fail(f"{path}: the loop that names the pins is missing or changed")
    return activity


def read_power_script(path, signoff):
    """Libraries, parasitics and activity that the sign-off power step used."""
    text = open(need_file(path)).read()
    here = re.search(r'set ::so::here "([^"]+)"', text)
    libraries = re.search(r'set ::so::libs \[list ((?:"[^"]+"\s*)+)\]', text)
    spef = re.search(r'set ::so::spef "([^"]+)"', text)
    annotate = re.search(r'set ::so::annotate "([^"]+)"', text)
    if not (here and libraries and spef and annotate):
        fail(f"{path}: libraries, SPEF, activity or folder not found")
    old_root = os.path.dirname(here.group(1))

    # Files of the run are taken from the folder given, wherever the run wrote it
    def locate(name):
        if name.startswith(old_root + "/"):
            name = os.path.join(signoff, name[len(old_root) + 1:])
        return need_file(name)

    libraries = [locate(name) for name in re.findall(r'"([^"]+)"', libraries.group(1))]
    return libraries, locate(spef.group(1)), locate(annotate.group(1))


def read_clocks(path):
    periods = {}
    for line in open(need_file(path)):
        found = re.match(r"create_clock -name \S+ -period (\S+) \[get_ports \{(\S+)\}\]", line)
        if found:
            periods[found.group(2)] = float(found.group(1))
    if not periods:
        fail(f"{path}: no create_clock on a port")
    return periods


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'\s*(?:(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*([{;]?)'
                           r'|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;{}\n"]*)[ \t]*;?)', re.S)


def expand_pins(name):
    found = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
    if not found:
        return [name]
    high, low = sorted((int(found.group(2)), int(found.group(3))), reverse=True)
    return [f"{found.group(1)}[{bit}]" for bit in range(low, high + 1)]


def read_liberty(path, cells):
    text = open(need_file(path)).read()
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    stack = []
    voltage = None
    unit = 1.0
    position = 0
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip():
                fail(f"{path}:{text.count(chr(10), 0, position) + 1}: unparsed Liberty")
            break
        position = found.end()
        close, group, argument, opener, attribute, value = found.groups()
        if close:
            if not stack:
                fail(f"{path}:{text.count(chr(10), 0, position) + 1}: unbalanced braces")
            stack.pop()
            continue

        # Groups
        if group and opener == "{":
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            if group == "cell":
                cells[argument] = {"pins": {}, "buses": {}, "sequential": False, "gate": False, "memory": False}
            elif len(stack) == 3 and group in SEQUENTIAL_GROUPS:
                cells[stack[1][1]]["sequential"] = True
            elif len(stack) == 3 and group == "memory":
                cells[stack[1][1]]["memory"] = True
            elif len(stack) == 3 and group == "bus":
                cells[stack[1][1]]["buses"][argument] = {}
            elif group == "pin" and len(stack) in (3, 4) and stack[-2][0] in ("cell", "bus"):
                cell = cells[stack[1][1]]
                bus = cell["buses"].get(stack[-2][1], {}) if stack[-2][0] == "bus" else {}
                for name in expand_pins(argument):
                    cell["pins"].setdefault(name, dict(bus))
            continue
        if group:
            if group == "capacitive_load_unit" and len(stack) == 1:
                number, scale = (part.strip() for part in argument.split(","))
                unit = float(number) * {"pf": 1.0, "ff": 1e-3}[scale.lower()]
            continue

        # Attributes
        value = value.strip().strip('"')
        if len(stack) == 1 and attribute == "nom_voltage":
            voltage = float(value)
        if len(stack) < 2 or stack[1][0] != "cell":
            continue
        cell = cells[stack[1][1]]
        if len(stack) == 2:
            if attribute == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif attribute == "is_macro_cell" and value == "true":
                cell["memory"] = True
            continue
        kind, name = stack[-1]
        if kind not in ("pin", "bus") or attribute not in ("direction", "capacitance", "clock", "function"):
            continue
        if kind == "pin" and len(stack) == 4 and stack[-2][0] != "bus":
            continue
        if attribute == "capacitance":
            value = float(value) * unit
        if kind == "bus":
            cell["buses"][name][attribute] = value
            targets = [pin for key, pin in cell["pins"].items() if key.startswith(name + "[")]
        else:
            targets = [cell["pins"][pin] for pin in expand_pins(name)]
        for target in targets:
            target[attribute] = value
    if voltage is None:
        fail(f"{path}: no nom_voltage")
    return voltage


def compile_function(text):
    """Liberty function as a lambda on truth-table columns (bit masks)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            code = f"(mask ^ {factor()})"
        elif token == "(":
            code = expression()
            if take() != ")":
                raise ValueError(text)
        elif token == "1":
            code = "mask"
        elif token == "0":
            code = "0"
        elif re.match(r"[A-Za-z_]", token or ""):
            code = f"values[{token!r}]"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            code = f"(mask ^ {code})"
        return code

    def term():
        code = factor()
        while peek() in ("*", "&") or (peek() and re.match(r"[A-Za-z_(!01]", peek())):
            if peek() in ("*", "&"):
                take()
            code = f"({code} & {factor()})"
        return code

    def expression():
        code = term()
        while peek() in ("+", "|", "^"):
            operator = "^" if take() == "^" else "|"
            code = f"({code} {operator} {term()})"
        return code

    code = expression()
    if position != len(tokens):
        raise ValueError(text)
    return eval(f"lambda values, mask: {code}")


def pin_info(cells, master, pin):
    cell = cells[master]
    if pin in cell["pins"]:
        return cell["pins"][pin]
    if pin.split("[")[0] in cell["buses"]:
        return cell["buses"][pin.split("[")[0]]
    fail(f"pin {master}/{pin} not in Liberty")


# -----------------------------------------------------------------------------
# Netlist, parasitics, tree builder log and flow settings
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        self.masters, self.pins, self.ports, self.lengths = {}, defaultdict(dict), {}, {}
        self.drivers, self.loads = {}, defaultdict(list)
        with open(need_file(path)) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "inst" and len(fields) == 5:
                    self.masters[fields[1]] = fields[2]
                elif kind == "pin" and len(fields) == 5:
                    inst, pin, direction, net = fields[1:]
                    self.pins[inst][pin] = (direction, net)
                    if direction == "OUTPUT":
                        self.drivers[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif kind == "port" and len(fields) == 4:
                    self.ports[fields[1]] = (fields[2], fields[3])
                    if fields[2] == "INPUT":
                        self.drivers[fields[3]] = (None, fields[1])
                elif kind == "net" and len(fields) == 4:
                    self.lengths[fields[1]] = float(fields[3])
                else:
                    fail(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
        if not self.masters:
            fail(f"{path}: no cells")

    def outputs(self, inst):
        return [(pin, net) for pin, (direction, net) in self.pins[inst].items() if direction == "OUTPUT"]

    def inputs(self, inst):
        return [(pin, net) for pin, (direction, net) in self.pins[inst].items() if direction != "OUTPUT"]


def read_wire_caps(path, wanted):
    """Capacitance of each wanted net in pF. The SPEF holds no pin capacitance."""
    caps, names = {}, {}
    scale = None
    divider = "/"
    in_map = False
    with open(need_file(path)) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or scale is None:
                    fail(f"{path}: unparsed line: {line.strip()}")
                name = names.get(fields[1], fields[1]).replace("\\", "").replace(divider, "/")
                if name in wanted:
                    caps[name] = float(fields[2]) * scale
            elif line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
            elif line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map:
                fields = line.split()
                if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                    names[fields[0]] = fields[1]
                elif fields:
                    in_map = False
    missing = sorted(wanted - set(caps))
    if missing:
        fail(f"{path}: no parasitics for {len(missing)} clock nets, first {missing[:3]}")
    return caps


def read_cts_log(path):
    trees, order, lines = {}, [], []
    current = None
    delay_buffers = 0
    for line in open(need_file(path)):
        line = line.rstrip()
        found = re.search(r'CTS-001[01]\]\s+Clock net "(\S+)"(?: for \w+)? has (\d+) sinks', line)
        if found:
            trees[found.group(1)] = {"sinks": int(found.group(2))}
            lines.append(line)
        found = re.search(r"CTS-0027\] Generating H-Tree topology for net (\S+)\.", line)
        if found:
            current = found.group(1)
            order.append(current)
        found = re.search(r"CTS-0019\]\s+Total number of sinks after clustering: (\d+)", line)
        if found and current in trees:
            trees[current]["clusters"] = int(found.group(1))
            lines.append(f'{line}  (net "{current}")')
        found = re.search(r"CTS-0018\]\s+Created (\d+) clock buffers", line)
        if found:
            built = sum("built" in trees[net] for net in order)
            if built >= len(order) or order[built] not in trees:
                fail(f"{path}: CTS-0018 without its net")
            trees[order[built]]["built"] = int(found.group(1))
            lines.append(f'{line}  (net "{order[built]}")')
        if re.search(r"CTS-00(49|50|51|36)\]", line):
            lines.append(line)
        found = re.search(r'CTS-0098\] Clock net "(\S+)"', line)
        if found:
            current = found.group(1)
        found = re.search(r"CTS-0207\]\s+Dummy loads inserted (\d+)", line)
        if found and current in trees:
            trees[current]["dummies"] = int(found.group(1))
            lines.append(f'{line}  (net "{current}")')
        found = re.search(r"CTS-0036\]\s+inserted (\d+) delay buffers", line)
        if found:
            delay_buffers += int(found.group(1))
    # The project's own tree (release 2.1 on) leaves the builder nothing to
    # build; its hook prints the lines that stand for the builder's
    hook = [line.rstrip() for line in open(path) if re.match(r"Clock (tree|leaves): ", line)]
    if not trees and any(line.startswith("Clock leaves: ") for line in hook):
        return {}, 0, [line for line in hook if " serves " not in line]
    if not trees or any("built" not in tree for tree in trees.values()):
        fail(f"{path}: neither the tree builder's lines CTS-0010 and CTS-0018 nor the clock-tree hook's found")
    return trees, delay_buffers, lines


def read_flow_setting(path, name):
    for line in open(need_file(path)):
        found = re.match(rf"\s*export\s+{name}\s*\??=\s*(\S+)", line)
        if found:
            return float(found.group(1))
    fail(f"{path}: {name} not set")


# -----------------------------------------------------------------------------
# Report layout
# -----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.text = []
        self.rst = []

    def section(self, title, intro):
        self.text += ["", "=" * 79, title, "=" * 79] + wrap(intro) + [""]
        self.rst += ["", title, "-" * len(title), ""] + wrap(intro) + [""]

    def note(self, sentence):
        self.text += [""] + wrap(sentence) + [""]
        self.rst += wrap(sentence) + [""]

    def table(self, headers, rows):
        cells = [[str(value) for value in row] for row in rows]
        widths = [max([len(header)] + [len(row[index]) for row in cells]) for index, header in enumerate(headers)]

        def line(row):
            parts = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
            return "  ".join(parts).rstrip()

        rule = "  ".join("=" * width for width in widths)
        self.text += [line(headers), "  ".join("-" * width for width in widths)] + [line(row) for row in cells]
        self.rst += [rule, line(headers), rule] + [line(row) for row in cells] + [rule, ""]

    def lines(self, title, lines):
        self.text += ["", f"{title}:"] + [f"  {line}" for line in lines]
        self.rst += [f"{title}::", ""] + [f"   {line}" for line in lines] + [""]


def wrap(text, width=100):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + len(word) + 1 > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line] if line else lines


def mw(value, digits=3):
    return f"{value * MW:.{digits}f}"


def check_sum(name, summed, figure):
    if abs(summed * MW - figure) > TOLERANCE_MW:
        fail(f"{name}: {summed * MW:.6f} mW summed from instances.tsv, {figure:.6f} mW in report.json")


def bank_name(inst):
    name = re.sub(r"\$_.*$", "", inst)
    while re.search(r"\[\d+\]$", name):
        name = re.sub(r"\[\d+\]$", "", name)
    return name


def logical_gate(inst):
    """A gate cloned for each region of the tree keeps its name with _r<region> added."""
    return re.sub(r"_r\d+$", "", inst)


def domain_order(name):
    return (name.split()[0], "shared" in name, name)


def fanout_bound(sinks, limit):
    total = 0
    while sinks > 1:
        sinks = math.ceil(sinks / limit)
        total += sinks
    return total


# -----------------------------------------------------------------------------
# Load probability of a register
# -----------------------------------------------------------------------------
# The cone in front of D is widened one gate at a time and evaluated on whole
# truth tables, one bit per input assignment. Buffers do not count as a
# gate. The register holds where D equals Q for either value of Q. Each input
# is taken as independent with the duty of its net. The narrowest cone whose
# hold has a non-zero probability is used, because the duty of a net near D
# already carries the correlation of the logic behind it.
MAX_CONE_INPUTS = 10
COLUMNS = {}


def columns(count):
    if count not in COLUMNS:
        size = 1 << count
        COLUMNS[count] = ((1 << size) - 1, [sum(1 << row for row in range(size) if row >> bit & 1)
                                            for bit in range(count)])
    return COLUMNS[count]


def load_probability(inst, netlist, cells, functions, buffers, net_duty):
    if "D" not in netlist.pins[inst]:
        return None
    outputs = {net for _, net in netlist.outputs(inst)}
    data = netlist.pins[inst]["D"][1]
    found = None
    for depth in range(1, 5):
        gates = {}
        frontier = [data]
        for _ in range(depth):
            following = []
            while frontier:
                net = frontier.pop()
                driver = netlist.drivers.get(net)
                if net in gates or net in outputs or driver is None or driver[0] is None:
                    continue
                source, pin = driver
                master = netlist.masters[source]
                if cells[master]["sequential"] or (master, pin) not in functions:
                    continue
                gates[net] = (source, functions[(master, pin)])
                inputs = [input_net for _, input_net in netlist.inputs(source)]
                if master in buffers:
                    frontier += inputs
                else:
                    following += inputs
            frontier = following
        leaves = sorted({net for source, _ in gates.values() for _, net in netlist.inputs(source)} - set(gates))
        feedback = [index for index, net in enumerate(leaves) if net in outputs]
        if data not in gates or not feedback:
            continue
        if len(leaves) > MAX_CONE_INPUTS:
            break
        mask, bits = columns(len(leaves))
        values = dict(zip(leaves, bits))

        def value(net):
            if net not in values:
                source, function = gates[net]
                values[net] = function({pin: value(input_net) for pin, input_net in netlist.inputs(source)}, mask)
            return values[net]

        same = mask & ~(value(data) ^ bits[feedback[0]])
        hold = same & (same >> (1 << feedback[0])) & ~bits[feedback[0]]
        if not hold:
            continue
        weights = [1.0]
        for index, net in enumerate(leaves):
            duty = 0.0 if index == feedback[0] else net_duty(net)
            if duty is None:
                return found
            weights = [weight * (1 - duty) for weight in weights] + [weight * duty for weight in weights]
        pattern = bin(hold)[2:][::-1]
        found = 1.0 - sum(weights[row] for row, bit in enumerate(pattern) if bit == "1")
        if found < 1.0:
            return found
    return found


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cts-log", required=True)
    parser.add_argument("--flow-config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--banks", type=int, default=25)
    arguments = parser.parse_args()
    signoff = arguments.signoff

    # Inputs
    figures = read_figures(os.path.join(signoff, "report.json"))
    power = read_instances(os.path.join(signoff, "power", "instances.tsv"))
    libraries, spef, annotate = read_power_script(os.path.join(signoff, "power", "power.tcl"), signoff)
    activity = read_activity(annotate)
    periods = read_clocks(os.path.join(signoff, "power", "mode.sdc"))
    cells = {}
    voltage = [read_liberty(library, cells) for library in libraries][0]
    netlist = Netlist(arguments.netlist)
    masters, loads, drivers = netlist.masters, netlist.loads, netlist.drivers
    trees, delay_buffers_built, cts_lines = read_cts_log(arguments.cts_log)
    cluster_limit = int(read_flow_setting(arguments.flow_config, "CTS_CLUSTER_SIZE"))
    buffer_distance = read_flow_setting(arguments.flow_config, "CTS_BUF_DISTANCE")

    unknown = sorted({master for master in masters.values() if master not in cells})
    if unknown:
        fail(f"cells without Liberty: {unknown[:5]}")
    missing = [name for name in masters if name not in power]
    if missing:
        fail(f"{len(missing)} netlist cells missing from instances.tsv, first {missing[:3]}")
    functions = {}
    for name, cell in cells.items():
        for pin, info in cell["pins"].items():
            if info.get("direction") == "output" and "function" in info and not cell["sequential"]:
                try:
                    functions[(name, pin)] = compile_function(info["function"])
                except (ValueError, SyntaxError):
                    fail(f"Liberty function of {name}/{pin} not parsed: {info['function']}")

    buffer_cells = set()
    for name, cell in cells.items():
        inputs = [pin for pin, info in cell["pins"].items() if info.get("direction") == "input"]
        outputs = [info.get("function") for info in cell["pins"].values() if info.get("direction") == "output"]
        if len(inputs) == 1 and outputs == [inputs[0]]:
            buffer_cells.add(name)

    def key(inst, pin):
        return f"{inst.replace('/', '.')}.{pin}" if inst else pin

    def density(inst, pin):
        found = activity.get(key(inst, pin))
        if found is None:
            fail(f"no activity for {key(inst, pin)}")
        return found[0]

    def net_duty(net):
        inst, pin = drivers.get(net, (None, None))
        if pin is None:
            return None
        return activity.get(key(inst, pin), (None, None))[1]

    def has_outputs(master):
        return any(info.get("direction") == "output" for info in cells[master]["pins"].values())

    # -------------------------------------------------------------------------
    # Clock network
    # -------------------------------------------------------------------------
    # A clock passes through every combinational cell and clock gate, and
    # stops at register and macro clock pins. A cell with an output on this
    # network is in the sign-off clock group.
    clock_cells, sinks, other_sinks = {}, {}, []
    context = {}
    queue = []
    frequency = {}
    for port, period in periods.items():
        if port not in netlist.ports:
            fail(f"clock port {port} not in the netlist")
        frequency[port] = 1e9 / period
        context[netlist.ports[port][1]] = (port, None)
        queue.append(netlist.ports[port][1])
    while queue:
        net = queue.pop()
        port, gate = context[net]
        for inst, pin in loads[net]:
            master = masters[inst]
            cell = cells[master]
            clock_pin = pin_info(cells, master, pin).get("clock") == "true"
            if cell["memory"]:
                sinks[(inst, pin)] = (port, gate, "macro", net)
            elif cell["sequential"] and not cell["gate"]:
                if clock_pin:
                    sinks[(inst, pin)] = (port, gate, "register", net)
                else:
                    other_sinks.append((inst, pin))
            elif cell["gate"] and not clock_pin:
                other_sinks.append((inst, pin))
            elif has_outputs(master) and inst not in clock_cells:
                clock_cells[inst] = {"kind": "gate" if cell["gate"] else "cell", "input": net, "port": port}
                for _, output in netlist.outputs(inst):
                    if output not in context:
                        context[output] = (port, logical_gate(inst) if cell["gate"] else gate)
                        queue.append(output)

    # Sign-off groups
    group_of = {}
    groups = defaultdict(float)
    for inst, (master, _, _, _, total) in power.items():
        if master not in cells:
            fail(f"{inst}: cell {master} not in Liberty")
        if cells[master]["memory"]:
            group = "macro"
        elif inst in clock_cells:
            group = "clock"
        elif cells[master]["sequential"]:
            group = "sequential"
        else:
            group = "combinational"
        group_of[inst] = group
        groups[group] += total
    parts = [sum(row[index] for row in power.values()) for index in (1, 2, 3, 4)]
    check_sum("total power", parts[3], figures["power_mw"])
    check_sum("internal power", parts[0], figures["internal_power_mw"])
    check_sum("switching power", parts[1], figures["switching_power_mw"])
    check_sum("leakage power", parts[2], figures["leakage_power_mw"])
    for group in ("clock", "sequential", "combinational", "macro"):
        check_sum(f"{group} group", groups[group], figures[f"{group}_power_mw"])
    if abs(figures["pad_power_mw"]) > TOLERANCE_MW:
        fail("report.json has pad power, but the block has no pad cells")

    # -------------------------------------------------------------------------
    # Level, domain and load split of each tree cell
    # -------------------------------------------------------------------------
    def domain_of_sink(port, gate, kind):
        if gate:
            return f"{gate} (gated)"
        return f"{port} {'SRAMs' if kind == 'macro' else 'registers'}"

    sink_nets = defaultdict(list)
    for (inst, pin), (port, gate, kind, net) in sinks.items():
        sink_nets[net].append((inst, pin, kind))

    below = {}

    def domains_below(inst):
        if inst not in below:
            found = set()
            for _, net in netlist.outputs(inst):
                for load, pin in loads[net]:
                    if (load, pin) in sinks:
                        found.add(domain_of_sink(*sinks[(load, pin)][:3]))
                    elif load in clock_cells:
                        found |= domains_below(load)
            below[inst] = frozenset(found)
        return below[inst]

    for inst, tree_cell in clock_cells.items():
        tree_cell["outputs"] = [net for _, net in netlist.outputs(inst)]
        driver = drivers.get(tree_cell["input"], (None, None))[0]
        if tree_cell["kind"] == "gate":
            level = "gate"
        elif not tree_cell["outputs"]:
            level = "dummy load"
        elif driver is None:
            level = "root"
        elif any(net in sink_nets for net in tree_cell["outputs"]):
            level = "leaf"
        else:
            level = "trunk"
        tree_cell["level"] = level
        tree_cell["driver"] = driver if driver in clock_cells else None
        domains = domains_below(driver) if level == "dummy load" and driver else domains_below(inst)
        tree_cell["domain"] = next(iter(domains)) if len(domains) == 1 else f"{tree_cell['port']} shared"

    # Kinds by place in the tree, as in the clock report: a trunk cell has a
    # gate below it, a branch cell hangs from the trunk or the port with none
    # below, and every other buffer is a leaf
    for inst, tree_cell in clock_cells.items():
        loaded = any(loads[net] for net in tree_cell["outputs"])
        if tree_cell["level"] == "dummy load" or not loaded or inst.startswith("clkload"):
            tree_cell["tier"] = "dummy load"
        elif tree_cell["kind"] == "gate":
            tree_cell["tier"] = "gate"
        elif re.match(r"clk(trunk|tap)_", inst):
            tree_cell["tier"] = "trunk"
    for inst, tree_cell in clock_cells.items():
        if tree_cell.get("tier") == "gate":
            up = tree_cell["driver"]
            while up and clock_cells[up].get("tier") != "trunk":
                clock_cells[up]["tier"] = "trunk"
                up = clock_cells[up]["driver"]

    def depth(inst):
        tree_cell = clock_cells[inst]
        if "depth" not in tree_cell:
            tree_cell["depth"] = 1 if tree_cell["driver"] is None else depth(tree_cell["driver"]) + 1
        return tree_cell["depth"]

    for inst in sorted(clock_cells, key=depth):
        tree_cell = clock_cells[inst]
        if "tier" not in tree_cell:
            above = clock_cells[tree_cell["driver"]]["tier"] if tree_cell["driver"] else "trunk"
            tree_cell["tier"] = "branch" if inst.startswith("clkfree_") or above == "trunk" else "leaf"

    wanted = {net for tree_cell in clock_cells.values() for net in tree_cell["outputs"]}
    wanted |= {netlist.ports[port][1] for port in periods}
    wire_caps = read_wire_caps(spef, wanted)

    def pin_caps(net):
        total = dummy = 0.0
        for inst, pin in loads[net]:
            cap = pin_info(cells, masters[inst], pin).get("capacitance", 0.0)
            total += cap
            if inst in clock_cells and clock_cells[inst]["level"] == "dummy load":
                dummy += cap
        return total, dummy

    rebuilt = 0.0
    for inst, tree_cell in clock_cells.items():
        _, internal, switching, leakage, total = power[inst]
        wire = sum(wire_caps[net] for net in tree_cell["outputs"])
        pins, dummy = (sum(values) for values in zip((0.0, 0.0), *(pin_caps(net) for net in tree_cell["outputs"])))
        load = wire + pins
        tree_cell.update(internal=internal, leakage=leakage, total=total, wire_cap=wire, pin_cap=pins,
                         wire=switching * wire / load if load else 0.0,
                         pin=switching * pins / load if load else 0.0,
                         dummy_pin=switching * dummy / load if load else 0.0)
        for pin, net in netlist.outputs(inst):
            rebuilt += 0.5 * (wire_caps[net] + pin_caps(net)[0]) * 1e-12 * voltage ** 2 * density(inst, pin)
    reported = sum(power[inst][2] for inst in clock_cells)
    if reported > 0 and abs(rebuilt / reported - 1) > MAX_SWITCHING_ERROR:
        fail(f"clock switching rebuilt as 0.5 C V^2 f is {rebuilt * MW:.3f} mW, "
             f"the power table has {reported * MW:.3f} mW")

    # Port nets are driven from outside, so no cell of the block carries them
    port_nets = []
    for port in periods:
        net = netlist.ports[port][1]
        wire, pins = wire_caps[net], pin_caps(net)[0]
        rate = density(None, port)
        port_nets.append((port, wire, pins, rate, 0.5 * (wire + pins) * 1e-12 * voltage ** 2 * rate))

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------
    flops = {}
    open_flops = []
    for inst, master in masters.items():
        cell = cells[master]
        if not cell["sequential"] or cell["gate"] or cell["memory"]:
            continue
        clock_pins = [pin for pin in netlist.pins[inst] if pin_info(cells, master, pin).get("clock") == "true"]
        data_outputs = [pin for pin, _ in netlist.outputs(inst)]
        if not clock_pins or not data_outputs:
            open_flops.append(inst)
            continue
        sink = sinks.get((inst, clock_pins[0]))
        clock_activity = activity.get(key(inst, clock_pins[0]))
        output_activity = activity.get(key(inst, data_outputs[0]))
        flops[inst] = {"bank": bank_name(inst), "internal": power[inst][1], "total": power[inst][4],
                       "domain": domain_of_sink(*sink[:3]) if sink else "no clock",
                       "root": sink[0] if sink else None,
                       "found": clock_activity is not None and output_activity is not None,
                       "clock_rate": clock_activity[0] if clock_activity else 0.0,
                       "output_rate": output_activity[0] if output_activity else 0.0,
                       "clock_pin_cap": pin_info(cells, master, clock_pins[0]).get("capacitance", 0.0)}
        flops[inst]["load"] = load_probability(inst, netlist, cells, functions, buffer_cells, net_duty)
    matched = sum(flop["found"] for flop in flops.values()) / max(len(flops), 1)
    if matched < MIN_ACTIVITY_MATCH:
        fail(f"activity found for {matched:.1%} of {len(flops)} connected registers (clock pin and Q), "
             f"at least {MIN_ACTIVITY_MATCH:.0%} needed: check the name mapping")
    unclocked = [inst for inst, flop in flops.items() if flop["root"] is None]
    if unclocked:
        fail(f"{len(unclocked)} connected registers have no clock from a port, first {unclocked[:3]}")

    # -------------------------------------------------------------------------
    # 1. Groups
    # -------------------------------------------------------------------------
    report = Report()
    total = parts[3]
    window = f"{figures['bench_power_start_ns'] / 1e3:.3f} to {figures['bench_power_end_ns'] / 1e3:.3f} us"
    report.text += ["Power report of the SVE engine, generated by scripts/power_report.py",
                    f"Sign-off output {signoff}, typical corner ({voltage:.2f} V), bench workload window {window}"]
    report.rst += wrap("Power of the SVE engine at the typical corner "
                       f"({voltage:.2f} V) over the bench workload window ({window}), generated by "
                       "scripts/power_report.py from the sign-off power table.")

    report.section("1. Power by group",
                   "The groups are those of the sign-off report. Each is summed again from the power table by "
                   "instance and must match the report.")
    rows = []
    for group in ("clock", "sequential", "combinational", "macro"):
        members = [inst for inst, name in group_of.items() if name == group]
        rows.append([group, len(members), mw(sum(power[i][1] for i in members)), mw(sum(power[i][2] for i in members)),
                     mw(sum(power[i][3] for i in members), 4), mw(groups[group]),
                     f"{figures[group + '_power_mw']:.3f}", f"{groups[group] / total:.1%}"])
    rows.append(["total", len(power), mw(parts[0]), mw(parts[1]), mw(parts[2], 4), mw(total),
                 f"{figures['power_mw']:.3f}", "100.0%"])
    report.table(["group", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)",
                  "report.json (mW)", "share"], rows)
    report.lines("Supporting lines", [
        f"report.json: power_mw {figures['power_mw']:.6f}  clock_power_mw {figures['clock_power_mw']:.6f}  "
        f"sequential_power_mw {figures['sequential_power_mw']:.6f}",
        f"report.json: combinational_power_mw {figures['combinational_power_mw']:.6f}  "
        f"macro_power_mw {figures['macro_power_mw']:.6f}  leakage_power_mw {figures['leakage_power_mw']:.6f}",
        f"every group agrees within {TOLERANCE_MW} mW; summed {len(power)} rows of instances.tsv",
        f"clock group: {len(clock_cells)} cells with an output reached from the clock ports "
        f"({', '.join(periods)})",
        f"sequential group: {sum(1 for name in group_of.values() if name == 'sequential')} registers, "
        f"of which {len(open_flops)} unconnected spares",
        "combinational group: logic plus tie, antenna and filler cells"])

    # -------------------------------------------------------------------------
    # 2. Levels
    # -------------------------------------------------------------------------
    report.section("2. Clock tree power by level",
                   "Each tree cell gets the level that its connections show. Root cells are driven straight from a "
                   "clock port, gate cells are the clock gates, leaf cells drive at least one register or macro "
                   "clock pin, and trunk cells drive only other tree cells. Dummy loads are the tree builder's "
                   "balancing cells, whose outputs are left open. The switching power that the power table gives "
                   "for a cell is 0.5 C V^2 f of the net that it drives, with f from the activity of its output. "
                   "It is split between wire load and pin load in proportion to the net's capacitance in the SPEF "
                   "(wire and coupling) and the Liberty capacitance of the pins on the net. The dummy column is "
                   "the part of the pin load that the dummy loads' inputs make up.")

    def level_row(name, members):
        return [name, len(members), mw(sum(c["internal"] for c in members)), mw(sum(c["wire"] for c in members)),
                mw(sum(c["pin"] for c in members)), mw(sum(c["dummy_pin"] for c in members)),
                mw(sum(c["leakage"] for c in members), 4), mw(sum(c["total"] for c in members)),
                f"{sum(c['wire_cap'] for c in members):.3f}", f"{sum(c['pin_cap'] for c in members):.3f}"]

    rows = [level_row(level, [c for c in clock_cells.values() if c["level"] == level]) for level in LEVELS]
    rows.append(level_row("clock tree", list(clock_cells.values())))
    report.table(["level", "cells", "internal (mW)", "wire load (mW)", "pin load (mW)", "dummy (mW)",
                  "leakage (mW)", "total (mW)", "wire (pF)", "pins (pF)"], rows)

    report.note("The same cells by kind, as the clock report classes them. A trunk cell has a clock gate below "
                "it, a branch cell hangs from the trunk or a clock port with no gate below it, and every other "
                "buffer is a leaf:")
    rows = [level_row(tier, [c for c in clock_cells.values() if c["tier"] == tier]) for tier in TIERS]
    rows.append(level_row("clock tree", list(clock_cells.values())))
    report.table(["kind", "cells", "internal (mW)", "wire load (mW)", "pin load (mW)", "dummy (mW)",
                  "leakage (mW)", "total (mW)", "wire (pF)", "pins (pF)"], rows)

    report.note("Tree cells and their power by level from the clock port, level 1 being the cells on the port "
                "net:")
    rows = []
    for number in range(1, max(c["depth"] for c in clock_cells.values()) + 1):
        members = [c for c in clock_cells.values() if c["depth"] == number]
        counts = Counter(c["tier"] for c in members)
        rows.append([number] + [counts[tier] for tier in TIERS] + [len(members),
                    mw(sum(c["internal"] for c in members)), mw(sum(c["wire"] + c["pin"] for c in members)),
                    mw(sum(c["total"] for c in members))])
    report.table(["level", *TIERS, "cells", "internal (mW)", "switching (mW)", "total (mW)"], rows)
    support = [f"switching of the tree rebuilt as 0.5 C V^2 f from SPEF, Liberty and activity: "
               f"{rebuilt * MW:.3f} mW, power table {reported * MW:.3f} mW",
               f"supply {voltage:.2f} V (Liberty nom_voltage of {os.path.basename(libraries[0])})"]
    for port, wire, pins, rate, net_power in port_nets:
        support.append(f"port net {port}: {wire:.4f} pF wire, {pins:.4f} pF pins, {rate:.4g} transitions/s, "
                       f"{net_power * MW:.3f} mW driven from outside the block and not in its total")
    dummy_cells = [c for c in clock_cells.values() if c["level"] == "dummy load"]
    support.append(f"dummy loads: {len(dummy_cells)} cells, {mw(sum(c['total'] for c in dummy_cells))} mW of their "
                   f"own and {mw(sum(c['dummy_pin'] for c in clock_cells.values()))} mW of pin load on the nets "
                   f"that drive them")
    report.lines("Supporting lines", support)

    # -------------------------------------------------------------------------
    # 3. Domains
    # -------------------------------------------------------------------------
    report.section("3. Clock tree power by domain",
                   "A tree cell belongs to the domain of the sinks below it, and a dummy load to that of the cell "
                   "that drives it. Cells above sinks of more than one domain are listed as shared. The register "
                   "columns give the internal and total power of the registers in each domain, which sign-off "
                   "counts in the sequential group, and the macro column the SRAM power.")
    domains = sorted({c["domain"] for c in clock_cells.values()} | {f["domain"] for f in flops.values()},
                     key=domain_order)
    rows = []
    for domain in domains + ["total"]:
        members = [c for c in clock_cells.values() if domain in (c["domain"], "total")]
        registers = [f for f in flops.values() if domain in (f["domain"], "total")]
        macros = {inst for (inst, _), sink in sinks.items()
                  if sink[2] == "macro" and domain in (domain_of_sink(*sink[:3]), "total")}
        rows.append([domain, len(members), mw(sum(c["internal"] for c in members)),
                     mw(sum(c["wire"] for c in members)), mw(sum(c["pin"] for c in members)),
                     mw(sum(c["total"] for c in members)), len(registers),
                     mw(sum(f["internal"] for f in registers)), mw(sum(f["total"] for f in registers)),
                     mw(sum(power[inst][4] for inst in macros)) if macros else "-"])
    report.table(["domain", "tree cells", "internal (mW)", "wire (mW)", "pins (mW)", "tree (mW)", "registers",
                  "reg internal (mW)", "reg total (mW)", "macros (mW)"], rows)
    support = []
    for inst, tree_cell in sorted(clock_cells.items()):
        if tree_cell["kind"] == "gate":
            support.append(f"{inst} ({masters[inst]}) drives {tree_cell['outputs'][0]}: CLK {density(inst, 'CLK'):.4g}"
                           f"/s, GCLK {density(inst, 'GCLK'):.4g}/s")
    support.append(f"clock pins reached: {sum(1 for s in sinks.values() if s[2] == 'register')} register, "
                   f"{sum(1 for s in sinks.values() if s[2] == 'macro')} macro, {len(other_sinks)} other")
    report.lines("Supporting lines", support)

    # -------------------------------------------------------------------------
    # 4. Banks
    # -------------------------------------------------------------------------
    clock_ratios = defaultdict(list)
    for inst, tree_cell in clock_cells.items():
        if tree_cell["kind"] == "gate":
            clock_ratios[tree_cell["domain"]].append(density(inst, "GCLK") / density(inst, "CLK"))
    running = {domain: sum(ratios) / len(ratios) for domain, ratios in clock_ratios.items()}
    banks = defaultdict(list)
    for inst, flop in flops.items():
        banks[flop["bank"]].append(flop)
    bank_rows = []
    for name, members in banks.items():
        cycles = frequency[members[0]["root"]]
        clock_duty = sum(f["clock_rate"] for f in members) / len(members) / (2 * cycles)
        toggles = max(f["output_rate"] for f in members) / cycles
        loads_found = [f["load"] for f in members if f["load"] is not None]
        hold = sum(loads_found) / len(loads_found) if len(loads_found) * 2 >= len(members) else None
        duty = min(max(hold or 0.0, toggles), clock_duty)
        internal = sum(f["internal"] for f in members)
        pin_load = sum(0.5 * f["clock_pin_cap"] * 1e-12 * voltage ** 2 * f["clock_rate"] for f in members)
        saving = (internal + pin_load) * (1 - duty / clock_duty) if clock_duty > 0 else 0.0
        bank_rows.append({"name": name, "count": len(members), "domain": members[0]["domain"],
                          "clock_duty": clock_duty, "total": sum(f["total"] for f in members), "internal": internal,
                          "pin": pin_load, "hold": hold, "toggles": toggles, "duty": duty, "saving": saving})
    bank_rows.sort(key=lambda row: -row["saving"])
    free = [row for row in bank_rows if row["clock_duty"] >= 0.5]
    report.section("4. Register banks on free or seldom-stopped clocks",
                   "Registers are grouped by RTL name without bit indices, and a clock counts as seldom stopped "
                   "when it runs in at least half of the cycles. Two estimates of the share of cycles in which a "
                   "bank takes new data are given. The hold duty applies where the logic in front of D holds Q "
                   "under some condition (a load enable) in at least half of the bits. It is the probability that "
                   "the condition is false, from the logic of up to four gates (buffers not counted) in front of D "
                   "and the duty of their inputs taken as independent, averaged over the bits. The Q rate is the "
                   "highest toggle rate of any bit's Q per cycle, a lower bound. The load duty used is the larger "
                   "of the two. The saving is the register internal power and clock pin "
                   "load that a gate would remove in the cycles without a load, (internal + pin load) x (1 - load "
                   "duty / clock duty), before the cost of the gate. Where only the Q rate is known it is an upper "
                   "bound. Every bank is listed in banks.tsv.")
    rows = []
    for row in free[:arguments.banks]:
        rows.append([row["name"], row["count"], row["domain"], f"{row['clock_duty']:.3f}", mw(row["total"]),
                     mw(row["internal"]), mw(row["pin"]), "-" if row["hold"] is None else f"{row['hold']:.4f}",
                     f"{row['toggles']:.4f}", f"{row['duty']:.4f}", mw(row["saving"])])
    for label, members in ((f"{len(free) - arguments.banks} further banks", free[arguments.banks:]),
                           (f"all {len(free)} banks", free)):
        if members:
            rows.append([label, sum(r["count"] for r in members), "-", "-", mw(sum(r["total"] for r in members)),
                         mw(sum(r["internal"] for r in members)), mw(sum(r["pin"] for r in members)), "-", "-", "-",
                         mw(sum(r["saving"] for r in members))])
    report.table(["bank", "flops", "domain", "clock duty", "flops (mW)", "internal (mW)", "pin load (mW)",
                  "hold duty", "Q rate", "load duty", "saving (mW)"], rows)

    report.note("Each clock gate with its subtree: the gate and its clones for the regions of the tree, the tree "
                "cells below them, and the registers that they clock. The enable duty is the duty of the GATE "
                "pin, averaged over the clones that the activity holds, else that of the enable net's driver. "
                "The largest bank behind the gate is named.")
    gate_cells = defaultdict(list)
    for inst, tree_cell in clock_cells.items():
        if tree_cell["kind"] == "gate":
            gate_cells[tree_cell["domain"]].append(inst)
    rows = []
    unread = []
    for domain in sorted(gate_cells, key=domain_order):
        clones = sorted(gate_cells[domain])
        duties = [activity[key(inst, "GATE")][1] for inst in clones if key(inst, "GATE") in activity]
        if not duties:
            duties = [d for d in (net_duty(netlist.pins[inst]["GATE"][1]) for inst in clones) if d is not None]
        if not duties:
            unread.append(domain)
        subtree = [c for c in clock_cells.values() if c["domain"] == domain]
        registers = [f for f in flops.values() if f["domain"] == domain]
        bank_counts = Counter(f["bank"] for f in registers)
        largest = bank_counts.most_common(1)[0] if bank_counts else ("-", 0)
        rows.append([domain.replace(" (gated)", ""), len(clones),
                     f"{sum(duties) / len(duties):.4f}" if duties else "-", f"{running[domain]:.4f}",
                     len(subtree), mw(sum(c["total"] for c in subtree)), len(registers),
                     mw(sum(f["internal"] for f in registers)), mw(sum(f["total"] for f in registers)),
                     f"{largest[0]} ({largest[1]})"])
    report.table(["gate", "cells", "GATE duty", "GCLK/CLK", "subtree cells", "subtree (mW)", "registers",
                  "reg internal (mW)", "reg total (mW)", "largest bank (flops)"], rows)
    if unread:
        report.lines("Gates without enable activity", [f"{domain}: no activity on a GATE pin or its net's driver"
                                                       for domain in unread])
    with_hold = sum(1 for row in bank_rows if row["hold"] is not None)
    below_q = sum(1 for row in bank_rows if row["hold"] is not None and row["hold"] < row["toggles"])
    report.lines("Supporting lines", [
        f"connected registers {len(flops)}, with clock pin and Q activity {sum(f['found'] for f in flops.values())} "
        f"({matched:.2%}); a key is the instance name with '.' for '/', then '.' and the pin",
        f"unconnected spare registers, left out: {len(open_flops)}",
        f"registers with a hold condition in front of D: {sum(1 for f in flops.values() if f['load'] is not None)}",
        f"banks {len(bank_rows)}, {with_hold} with a hold duty, {len(free)} on a clock that runs at least half "
        f"the time",
        f"banks whose Q rate exceeds the hold duty: {below_q}, where the larger is used (in an accumulator the "
        f"hold found is adding zero, not a load enable)",
        "clock duty of the gated groups: " + ", ".join(f"{name} {duty:.4f}" for name, duty in sorted(running.items()))])

    # -------------------------------------------------------------------------
    # 5. SRAMs
    # -------------------------------------------------------------------------
    report.section("5. SRAM macros against their access duty",
                   "Each macro's power is set against the enable pins of its two ports. A duty is the share of "
                   "time that a pin is high, which for a pin sampled by the clock is the share of cycles with an "
                   "access. The energy per access divides the macro's internal power by the accesses per second "
                   "of both ports (memory enable high).")
    rows = []
    support = []
    for inst in sorted(i for i, m in masters.items() if cells[m]["memory"]):
        _, internal, switching, leakage, cell_total = power[inst]
        row = [inst, mw(internal), mw(switching), mw(leakage, 4), mw(cell_total)]
        accesses = 0.0
        for side in ("A", "B"):
            enables = [activity.get(key(inst, f"{side}_{pin}"), (None, None)) for pin in ("MEN", "WEN", "REN")]
            if None in (enable[1] for enable in enables):
                fail(f"no activity for the enable pins of {inst} port {side}")
            accesses += enables[0][1] * density(inst, f"{side}_CLK") / 2
            row += [f"{enable[1]:.4f}" for enable in enables]
            support.append(f"{inst} {side}: CLK {density(inst, f'{side}_CLK'):.4g}/s, MEN {enables[0][0]:.4g}/s, "
                           f"WEN {enables[1][0]:.4g}/s, REN {enables[2][0]:.4g}/s (transitions)")
        row.append(f"{internal / accesses * 1e12:.1f}" if accesses else "-")
        rows.append(row)
    report.table(["macro", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "A_MEN", "A_WEN",
                  "A_REN", "B_MEN", "B_WEN", "B_REN", "pJ/access"], rows)
    report.lines("Supporting lines", support)

    # -------------------------------------------------------------------------
    # 6. Largest cells
    # -------------------------------------------------------------------------
    report.section("6. The 20 cells that draw the most", "The cells are ranked by their total in the power table.")
    rows = []
    for inst, (master, internal, switching, leakage, cell_total) in sorted(power.items(),
                                                                          key=lambda item: -item[1][4])[:20]:
        if inst in clock_cells:
            role = f"{clock_cells[inst]['level']}, {clock_cells[inst]['domain']}"
        else:
            role = flops[inst]["bank"] if inst in flops else group_of[inst]
        rows.append([inst, master, group_of[inst], role, mw(internal), mw(switching), mw(leakage, 4), mw(cell_total)])
    report.table(["instance", "cell", "group", "role", "internal (mW)", "switching (mW)", "leakage (mW)",
                  "total (mW)"], rows)

    # -------------------------------------------------------------------------
    # 7. Buffer count
    # -------------------------------------------------------------------------
    tree_nets = set(trees)
    for name in tree_nets:
        if name not in netlist.lengths:
            fail(f"tree builder net {name} not in the netlist")

    def net_tree(net):
        while net not in tree_nets:
            driver = drivers.get(net, (None, None))[0]
            if driver not in clock_cells:
                return net
            net = clock_cells[driver]["input"]
        return net

    for tree_cell in clock_cells.values():
        tree_cell["tree"] = net_tree(tree_cell["input"])
    tree_order = list(trees) + sorted({c["tree"] for c in clock_cells.values()} - tree_nets)
    buffers = {inst: c for inst, c in clock_cells.items() if c["level"] not in ("gate", "dummy load")}
    dummies = [inst for inst, c in clock_cells.items() if c["level"] == "dummy load"]

    def fanout(inst):
        return sum(len(loads[net]) for net in clock_cells[inst]["outputs"])

    def chain_buffer(inst):
        following = [load for net in clock_cells[inst]["outputs"] for load, _ in loads[net]]
        return len(following) == 1 and following[0] in buffers

    delay_chain = {inst for inst in buffers if inst.startswith("delaybuf")}
    segments = {inst for inst in buffers if chain_buffer(inst) and inst not in delay_chain}

    report.section("7. Why the tree holds this many buffers",
                   f"Tree cells are counted by level and by the tree builder's clock net above them. The tree "
                   f"builder clustered at most {cluster_limit} sinks under a leaf buffer and put a buffer every "
                   f"{buffer_distance:.0f} um of wire. Sinks are register and macro clock pins and the clock inputs "
                   f"of the gates.")
    rows = []
    for tree in tree_order + ["total"]:
        counts = Counter(c["level"] for c in clock_cells.values() if tree in (c["tree"], "total"))
        rows.append([tree] + [counts[level] for level in LEVELS] + [sum(counts.values())])
    report.table(["tree", *LEVELS, "all"], rows)

    report.note("The cells by name, as the tree builder and the later steps named them:")
    families = defaultdict(list)
    for inst in clock_cells:
        families[(re.sub(r"_+$", "", re.match(r"^[A-Za-z_]*", inst).group(0)), masters[inst])].append(inst)
    rows = []
    for (family, master), members in sorted(families.items(), key=lambda item: -len(item[1])):
        rows.append([family, master, len(members), mw(sum(power[i][4] for i in members))])
    report.table(["name", "cell", "count", "total (mW)"], rows)

    report.note("Fanout of the buffers and gates, counted as the pins on the net each drives (dummy loads "
                "included):")
    bins = [(1, 1), (2, 2), (3, 3), (4, 4), (5, 5), (6, 6), (7, 7), (8, 8), (9, 12), (13, 16), (17, 10 ** 6)]
    rows = []
    for level in ("root", "trunk", "gate", "leaf", "all"):
        values = [fanout(i) for i, c in clock_cells.items()
                  if c["level"] != "dummy load" and level in (c["level"], "all")]
        rows.append([level] + [sum(low <= value <= high for value in values) for low, high in bins])
    report.table(["level"] + [str(low) if low == high else (f"{low}-{high}" if high < 10 ** 6 else f">{low - 1}")
                              for low, high in bins], rows)

    report.note(f"Sink clusters, one for each leaf cell, against the limit of {cluster_limit}. A cluster is full "
                f"at {cluster_limit} sinks:")
    rows = []
    for tree in tree_order:
        leaves = [i for i, c in clock_cells.items() if c["level"] == "leaf" and c["tree"] == tree]
        if not leaves:
            continue
        counts = [sum(len(sink_nets.get(net, [])) for net in clock_cells[i]["outputs"]) for i in leaves]
        dummy_count = sum(1 for i in dummies if drivers[clock_cells[i]["input"]][0] in leaves)
        log = trees.get(tree, {})
        rows.append([tree, log.get("sinks", "-"), log.get("clusters", "-"), len(leaves), sum(counts),
                     f"{sum(counts) / len(leaves):.2f}", max(counts), sum(c >= cluster_limit for c in counts),
                     dummy_count, log.get("dummies", "-")])
    report.table(["tree", "sinks (log)", "clusters (log)", "leaf cells", "sinks", "sinks/leaf", "max", "full",
                  "dummy loads", "dummies (log)"], rows)

    report.note(f"Buffers that drive only the next buffer of the same branch, the repeaters that the "
                f"{buffer_distance:.0f} um spacing puts on long wires, with the wire that each drives:")
    rows = []
    for tree in tree_order:
        members = sorted(i for i in segments if clock_cells[i]["tree"] == tree)
        if members:
            wires = [netlist.lengths[clock_cells[i]["outputs"][0]] for i in members]
            rows.append([tree, len(members), sum(w >= buffer_distance for w in wires), f"{min(wires):.1f}",
                         f"{sum(wires) / len(wires):.1f}", f"{max(wires):.1f}",
                         mw(sum(power[i][4] for i in members))])
    report.table(["tree", "repeaters", f">= {buffer_distance:.0f} um", "min wire (um)", "mean wire (um)",
                  "max wire (um)", "power (mW)"], rows)

    report.note("Delay chains that the tree builder added to balance the SRAM and register latencies, hold "
                "buffers on clock nets, and dummy loads:")
    holds = [i for i in clock_cells if "dlygate" in masters[i]]
    rows = []
    for domain in sorted({buffers[i]["domain"] for i in delay_chain}, key=domain_order):
        members = [i for i in delay_chain if buffers[i]["domain"] == domain]
        rows.append([f"delay buffers above {domain}", len(members), mw(sum(power[i][4] for i in members))])
    rows.append(["delay buffers inserted by the tree builder (log)", delay_buffers_built, "-"])
    rows.append(["hold buffers on clock nets", len(holds), mw(sum(power[i][4] for i in holds))])
    rows.append(["dummy loads", len(dummies), mw(sum(power[i][4] for i in dummies))])
    report.table(["item", "cells", "power (mW)"], rows)

    report.note(f"Buffers built against a tree of fanout {cluster_limit} (sinks/{cluster_limit} leaves, then "
                f"sinks/{cluster_limit ** 2}, and so on to one root). The buffers built are split into delay "
                f"buffers wherever they sit, repeaters, leaf buffers, and branch buffers (the other root and "
                f"trunk buffers):")
    rows = []
    sums = Counter()
    for tree in tree_order:
        sink_count = sum(1 for sink in sinks.values() if net_tree(sink[3]) == tree)
        sink_count += sum(1 for c in clock_cells.values() if c["level"] == "gate" and c["tree"] == tree)
        members = [i for i, c in buffers.items() if c["tree"] == tree]
        if not members:
            continue
        ideal_leaves = math.ceil(sink_count / cluster_limit)
        ideal = fanout_bound(sink_count, cluster_limit)
        counts = Counter()
        for inst in members:
            if inst in delay_chain:
                counts["delay"] += 1
            elif inst in segments:
                counts["repeater"] += 1
            elif buffers[inst]["level"] == "leaf":
                counts["leaf"] += 1
            else:
                counts["branch"] += 1
        row = {"sinks": sink_count, "ideal leaves": ideal_leaves, "ideal": ideal, "leaf": counts["leaf"],
               "branch": counts["branch"], "repeater": counts["repeater"], "delay": counts["delay"],
               "built": len(members)}
        sums.update(row)
        rows.append([tree] + [row[name] for name in ("sinks", "ideal leaves", "ideal", "leaf", "branch", "repeater",
                                                      "delay", "built")] + [len(members) - ideal])
    rows.append(["total"] + [sums[name] for name in ("sinks", "ideal leaves", "ideal", "leaf", "branch", "repeater",
                                                      "delay", "built")] + [sums["built"] - sums["ideal"]])
    report.table(["tree", "sinks", "ideal leaves", f"fanout-{cluster_limit} tree", "leaf", "branch", "repeater",
                  "delay", "built", "excess"], rows)
    pairs = [fanout(i) for i, c in buffers.items() if c["level"] == "trunk" and fanout(i) == 2]
    report.lines("Excess over the fanout-" + str(cluster_limit) + " tree", [
        f"leaf buffers {sums['leaf']} against {sums['ideal leaves']}: {sums['leaf'] - sums['ideal leaves']:+d}, "
        f"{sums['sinks'] / max(sums['leaf'], 1):.2f} sinks a cluster on average",
        f"branch buffers {sums['branch']} against {sums['ideal'] - sums['ideal leaves']}: "
        f"{sums['branch'] - sums['ideal'] + sums['ideal leaves']:+d}, {len(pairs)} trunk buffers drive two pins",
        f"repeaters {sums['repeater']:+d}, delay buffers {sums['delay']:+d}, "
        f"total {sums['built'] - sums['ideal']:+d}"])
    report.lines("Tree builder lines", cts_lines)

    # Output
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "power_report.txt"), "w") as handle:
        handle.write("\n".join(report.text) + "\n")
    with open(os.path.join(arguments.out, "power_report.rst"), "w") as handle:
        handle.write("\n".join(report.rst).lstrip("\n") + "\n")
    with open(os.path.join(arguments.out, "banks.tsv"), "w") as handle:
        handle.write("bank\tflops\tdomain\tclock_duty\tflops_mw\tinternal_mw\tpin_load_mw\thold_duty\tq_rate\t"
                     "load_duty\tsaving_mw\n")
        for row in bank_rows:
            hold = "" if row["hold"] is None else f"{row['hold']:.5f}"
            handle.write(f"{row['name']}\t{row['count']}\t{row['domain']}\t{row['clock_duty']:.4f}\t"
                         f"{row['total'] * MW:.5f}\t{row['internal'] * MW:.5f}\t{row['pin'] * MW:.5f}\t{hold}\t"
                         f"{row['toggles']:.5f}\t{row['duty']:.5f}\t{row['saving'] * MW:.5f}\n")
    print("\n".join(report.text))


if __name__ == "__main__":
    main()
