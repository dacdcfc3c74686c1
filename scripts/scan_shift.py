#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py  Scan chain flush through the stitched netlist
# -----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
BENCH     = ROOT / "tests" / "scan" / "scan_shift_tb.v"
TOP       = "scan_shift_tb"
CELL_DIR  = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
CHAINS    = 8
APB_CHAIN = 7
MARGIN    = 32
SEED      = 2
SIM_LIMIT = 900
Q_DELAY   = "0.1"
SPARE     = "spare_"

SCAN_FLOP  = re.compile(r"sg13g2_sdf\w+$")
BUFFER     = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER   = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp_\d+$")
OUTPUTS    = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
KEYWORDS   = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class Failure(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain")
    parser.add_argument("--netlist", required=True, help="stitched gate-level netlist")
    parser.add_argument("--work", default="build/scan", help="scratch folder")
    return parser.parse_args()


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.masters = {}
        self.pins    = {}
        self.loads   = defaultdict(list)
        self.driver  = {}
        self.inputs  = set()

        for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
            for name in match.group(2).split(","):
                self.inputs.add(name.strip())

        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            target, source = match.group(1), match.group(2)
            self.loads[source].append(("=", target))
            self.driver[target] = ("=", source)

        instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*(?:,|\)|\Z))", re.S)
        for match in instance.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            pins = {pin: net for pin, net in connection.findall(body) if net}
            self.masters[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        if not self.masters:
            raise Failure(f"no cells found in {path}")

    # A spare flop stays off the chains while its D is still on its tie. Once a
    # metal-only change puts it to use, it must be on a chain like any other.
    def idle_spare(self, name):
        return name.startswith(SPARE) and self.pins[name].get("D", "").startswith(SPARE)

    def scan_flops(self):
        return [name for name, master in self.masters.items()
                if SCAN_FLOP.match(master) and not self.idle_spare(name)]

    def scan_ends(self, net):
        """Scan inputs and scan_out ports reached from a net through buffers
        and inverters, each with the inversion on the way."""
        ends, seen, pending = [], set(), [(net, 0)]
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                ends.append((net, inverted))
            for name, pin in self.loads.get(net, []):
                if name == "=":
                    pending.append((pin, inverted))
                    continue
                master = self.masters[name]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    ends.append((name, inverted))
                elif BUFFER.match(master) and pin == "A" and "X" in self.pins[name]:
                    pending.append((self.pins[name]["X"], inverted))
                elif INVERTER.match(master) and pin == "A" and "Y" in self.pins[name]:
                    pending.append((self.pins[name]["Y"], inverted ^ 1))
        return ends

    def clock_root(self, flop):
        net = self.pins[flop].get("CLK", "")
        for _ in range(256):
            if net in self.inputs:
                return net
            name, pin = self.driver.get(net, (None, None))
            if name is None:
                return "undriven"
            if name == "=":
                net = pin
                continue
            master = self.masters[name]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pins[name].get("A", "")
            elif CLOCK_GATE.match(master):
                net = self.pins[name].get("CLK", "")
            else:
                return master
        return "too deep"


def trace_chains(netlist):
    chains = []
    for chain in range(CHAINS):
        flops, inversion, problem = [], 0, None
        net, seen = f"scan_in[{chain}]", set()
        while problem is None:
            ends = netlist.scan_ends(net)
            if len(ends) != 1:
                names = ", ".join(name for name, _ in ends[:4]) or "nothing"
                where = flops[-1] if flops else f"scan_in[{chain}]"
                problem = f"{where} reaches {len(ends)} scan inputs ({names})"
                break
            name, inverted = ends[0]
            inversion ^= inverted
            if name.startswith("scan_out["):
                if name != f"scan_out[{chain}]":
                    problem = f"ends at {name}"
                break
            if name in seen:
                problem = f"loops back to {name}"
                break
            seen.add(name)
            flops.append(name)
            net = netlist.pins[name].get("Q", "")
        chains.append({"flops": flops, "inversion": inversion, "problem": problem})
    return chains


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
def run(command, log, limit):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=limit)
    except FileNotFoundError:
        raise Failure(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {limit} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise Failure(f"{command[0]} exited with {result.returncode}: " + " | ".join(tail))
    return result.stdout


def prepare_cells(work):
    if "PDK_ROOT" not in os.environ:
        raise Failure("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / CELL_DIR
    cells, primitives = kit / "sg13g2_stdcell.v", kit / "sg13g2_udp.v"
    for path in (cells, primitives):
        if not path.is_file():
            raise Failure(f"missing kit model {path}")

    # Icarus rejects the kit's specify blocks; the delayed_ nets of their
    # timing checks become the pins themselves.
    text = cells.read_text()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

    # With zero-delay cells a flop late on the clock tree takes the new Q of
    # the flop before it and the chain loses a bit, so Q gets 100 ps.
    text, count = re.subn(r"\bbuf\s*\((?=Q(_N)?\s*,\s*int_fwire_IQN?\))", f"buf #{Q_DELAY} (", text)
    if count == 0:
        raise Failure("found no flop output in the kit model to delay")

    model = work / "sg13g2_cells.v"
    model.write_text(text)
    return [model, primitives]


def streams(longest):
    """Per chain: a zero flush, a one as marker, alternating bits, random bits,
    and a zero flush that brings them all out."""
    flush = longest + MARGIN
    run_length = longest + MARGIN
    marker = flush
    bits = []
    for chain in range(CHAINS):
        draw = random.Random(SEED * 100 + chain)
        alternating = [index % 2 for index in range(run_length)]
        scattered = [draw.getrandbits(1) for _ in range(run_length)]
        bits.append([0] * flush + [1] + alternating + scattered + [0] * flush)
    return bits, marker


def simulate(netlist_path, work, bits):
    cycles = len(bits[0]) + 1
    stimulus = work / "scan_in.mem"
    response = work / "scan_out.txt"
    lines = []
    for cycle in range(cycles):
        word = ["0"] * CHAINS
        for chain in range(CHAINS):
            if cycle < len(bits[chain]):
                word[CHAINS - 1 - chain] = str(bits[chain][cycle])
        lines.append("".join(word))
    stimulus.write_text("\n".join(lines) + "\n")
    response.unlink(missing_ok=True)

    sources = [BENCH] + prepare_cells(work) + [Path(netlist_path)]
    image = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-s", TOP, "-o", str(image)] + [str(path) for path in sources],
        work / "compile.log", SIM_LIMIT)
    output = run(["vvp", "-n", str(image), f"+stimulus={stimulus}", f"+response={response}",
                  f"+cycles={cycles}"], work / "simulate.log", SIM_LIMIT)
    if f"DONE cycles={cycles}" not in output or not response.is_file():
        raise Failure("simulation stopped before the last cycle")

    words = response.read_text().split()
    if len(words) != cycles:
        raise Failure(f"response has {len(words)} cycles, not {cycles}")
    return [[word[CHAINS - 1 - chain] for word in words] for chain in range(CHAINS)]


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------
def shifted_length(sent, seen, marker, inversion):
    """Cycles from the marker into scan_in to its arrival at scan_out, and the
    cycles at which scan_out then differs from what went in."""
    one = str(1 ^ inversion)
    arrival = next((cycle for cycle in range(marker + 1, len(seen)) if seen[cycle] == one), None)
    if arrival is None:
        return None, []
    length = arrival - marker
    wrong = [cycle for cycle in range(max(marker, length), len(seen))
             if cycle - length < len(sent) and seen[cycle] != str(sent[cycle - length] ^ inversion)]
    return length, wrong


def judge(chains, netlist, bits, marker, seen):
    problems = []
    flop_count = len(netlist.scan_flops())
    chained = sum(len(chain["flops"]) for chain in chains)
    if chained != flop_count:
        problems.append(f"{flop_count - chained} of {flop_count} scan flops are on no chain")

    print(f"{'chain':<6}{'netlist':>8}{'shifted':>9}{'errors':>8}  clock")
    for index, chain in enumerate(chains):
        length, wrong = shifted_length(bits[index], seen[index], marker, chain["inversion"])
        clocks = sorted({netlist.clock_root(flop) for flop in chain["flops"]})
        expected = "pclk" if index == APB_CHAIN else "clk_core"
        traced = len(chain["flops"]) if chain["problem"] is None else "broken"
        shown = length if length is not None else "none"
        print(f"{index:<6}{traced:>8}{shown:>9}{len(wrong):>8}  {' '.join(clocks)}")

        name = f"chain {index}"
        if chain["problem"]:
            problems.append(f"{name} stitching: {chain['problem']}")
        if length is None:
            problems.append(f"{name}: the marker never reached scan_out[{index}]")
        elif chain["problem"] is None and length != len(chain["flops"]):
            problems.append(f"{name}: shifts {length} cycles, stitched with {len(chain['flops'])} flops")
        if wrong:
            problems.append(f"{name}: {len(wrong)} wrong bits at scan_out, first at cycle {wrong[0]}")
        if chain["flops"] and clocks != [expected]:
            problems.append(f"{name}: clocked by {' '.join(clocks)}, not {expected} alone")
    return problems


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    args = parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    try:
        if not Path(args.netlist).is_file():
            raise Failure(f"missing netlist {args.netlist}")
        netlist = Netlist(args.netlist)
        chains = trace_chains(netlist)
        lengths = [len(chain["flops"]) for chain in chains if chain["problem"] is None]
        if not lengths:
            raise Failure("no scan chain could be traced in " + args.netlist)
        longest = max(lengths)

        bits, marker = streams(longest)
        seen = simulate(args.netlist, work, bits)
        problems = judge(chains, netlist, bits, marker, seen)
        for problem in problems:
            print("  " + problem)
        if problems:
            raise Failure(f"{len(problems)} problems in {args.netlist}")
    except Failure as failure:
        print(f"scan-shift FAIL: {failure}")
        return 1
    except Exception as error:
        print(f"scan-shift FAIL: crashed with {type(error).__name__}: {error}")
        return 1

    total = sum(lengths)
    print(f"scan-shift PASS: {CHAINS} chains, {total} flops, {len(bits[0]) + 1} shift cycles "
          f"({time.monotonic() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
