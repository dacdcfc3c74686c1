#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_xcheck.py  Control outputs known after reset, RTL in Icarus
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
BENCH     = ROOT / "tests" / "reset" / "reset_xcheck_tb.v"
TOP       = "reset_xcheck_tb"
SRAM      = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CELL_DIR  = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SIM_LIMIT = 600

# Reset falls in ns: together, and each domain 300 ns ahead of the other
SCENARIOS = [
    ("together",    40.0,  40.0),
    ("apb_first",  340.0,  40.0),
    ("core_first",  40.0, 340.0),
]


class Failure(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Four-state reset check of the RTL")
    parser.add_argument("--work", default="build/reset", help="scratch folder")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    return parser.parse_args()


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
def rtl_files(replacements):
    design = json.loads((ROOT / "design.json").read_text())
    swaps = {}
    for item in replacements:
        original, _, copy = item.partition("=")
        if original not in design["files"]:
            raise Failure(f"{original} is not an RTL file of design.json")
        swaps[original] = Path(copy).resolve()
    files = [swaps.get(name, ROOT / name) for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failure("missing RTL: " + " ".join(missing))
    return files


def elaborate(files, work):
    # Icarus 13 cannot read the RTL's SystemVerilog, so the flow's front end
    # writes it out as plain Verilog. Its ifs become muxes, which pass an
    # unknown select on as X where the RTL's if would take the else branch.
    library = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    liberty = [library / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
               library / f"sg13g2_sram/lib/{SRAM}_typ_1p20V_25C.lib"]
    for path in liberty:
        if not path.is_file():
            raise Failure(f"missing kit view {path}")

    netlist = work / "sve_top_rtl.v"
    script = "; ".join(
        [f"read_liberty -lib {path}" for path in liberty]
        + ["read_slang --keep-hierarchy --compat=vcs --ignore-assertions --top sve_top "
           + " ".join(str(path) for path in files),
           "hierarchy -top sve_top",
           "proc",
           "opt_clean",
           f"write_verilog -noattr {netlist}"])
    run(["yosys", "-m", "slang", "-q", "-p", script], work / "yosys.log")
    return [netlist]


def prepare_cells(work):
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
    model = work / "sg13g2_cells.v"
    model.write_text(text)
    return [model, primitives]


# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------
def run(command, log, limit=SIM_LIMIT):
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


def compile_bench(work, sources):
    image = work / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", "-s", TOP, "-o", str(image),
               str(BENCH)] + [str(path) for path in sources]
    run(command, work / "compile.log")
    return image


def simulate(work, image, name, core_fall, apb_fall):
    output = run(["vvp", "-n", str(image), f"+core_fall={core_fall}", f"+apb_fall={apb_fall}"],
                 work / f"{name}.log")
    reports = [line for line in output.splitlines() if line.startswith("UNKNOWN")]
    result = re.search(r"^RESULT checked=(\d+) unknown=(\d+)", output, re.M)
    if not result:
        raise Failure(f"{name}: simulation ended without a result")
    checked, unknown = int(result.group(1)), int(result.group(2))
    if checked == 0:
        raise Failure(f"{name}: nothing was checked")
    return checked, unknown, reports


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    args = parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    try:
        if "PDK_ROOT" not in os.environ:
            raise Failure("PDK_ROOT is not set")
        sources = elaborate(rtl_files(args.replace), work) + prepare_cells(work)
        image = compile_bench(work, sources)
        bad = 0
        for name, core_fall, apb_fall in SCENARIOS:
            checked, unknown, reports = simulate(work, image, name, core_fall, apb_fall)
            print(f"{name:<11} rst_core_n low at {core_fall:5.0f} ns, presetn at {apb_fall:5.0f} ns: "
                  f"{checked} samples, {unknown} unknown")
            for line in reports:
                print("    " + line)
            bad += unknown
        if bad:
            raise Failure(f"{bad} unknown samples on control outputs after reset")
    except Failure as failure:
        print(f"reset-xcheck FAIL: {failure}")
        return 1
    except Exception as error:
        print(f"reset-xcheck FAIL: crashed with {type(error).__name__}: {error}")
        return 1

    print(f"reset-xcheck PASS: control outputs known after reset ({time.monotonic() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
