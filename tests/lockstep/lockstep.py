#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lockstep.py  Lockstep comparison of two RTL releases in Verilator
# -----------------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT    = Path(__file__).resolve().parent.parent.parent
HARNESS = ROOT / "tests" / "lockstep" / "lockstep_tb.sv"
MODELS  = [ROOT / "tb" / "sve_sram_monitor_pkg.sv",
           ROOT / "tb" / "sve_sram_model.sv",
           ROOT / "tests" / "models" / "sg13g2_slgcp_1.sv"]
CASES   = ROOT / "tests" / "cases"
TOP     = "lockstep_tb"
PREFIX  = "reference_"

CHIP_WORDS = 4100


class Failure(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Compare two releases of sve_top cycle by cycle")
    parser.add_argument("--reference", required=True, help="tree of the reference release (design.json, rtl/)")
    parser.add_argument("--design", required=True, help="tree of the release under test")
    parser.add_argument("--reference-name", default="reference")
    parser.add_argument("--design-name", default="design")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chips", type=int, default=200)
    parser.add_argument("--resets", type=int, default=6, help="resets of each kind")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the simulation")
    return parser.parse_args()


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
def rtl_files(tree):
    design = json.loads((tree / "design.json").read_text())
    files = [tree / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failure("missing RTL: " + " ".join(missing))
    if design["top"] != "sve_top":
        raise Failure(f"{tree}/design.json names top {design['top']}, not sve_top")
    return files


# Every module and package of the reference gets the prefix, in its
# declaration and at every use, so both releases elaborate in one model.
# The kit macro and cell models stay shared.
def renamed_reference(files, folder):
    texts = {path: path.read_text() for path in files}
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)",
                                text, re.MULTILINE))
    if "sve_top" not in names:
        raise Failure("the reference RTL declares no sve_top")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    folder.mkdir(parents=True, exist_ok=True)
    renamed = []
    for path, text in texts.items():
        target = folder / path.name
        target.write_text(pattern.sub(lambda match: PREFIX + match.group(1), text))
        renamed.append(target)
    return renamed, len(names)


def chip_file(work):
    cases = sorted(CASES.glob("*.in.hex"))
    if not cases:
        raise Failure(f"no *.in.hex in {CASES}")
    lines = []
    for path in cases:
        words = [line for line in path.read_text().splitlines()
                 if line.strip() and not line.lstrip().startswith("//")]
        if len(words) != CHIP_WORDS:
            raise Failure(f"{path.name} holds {len(words)} words, not {CHIP_WORDS}")
        lines.extend(words)
    target = work / "chips.hex"
    target.write_text("\n".join(lines) + "\n")
    return target, len(cases)


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------
# The model is two-state, so both copies start from the same all-zero state
# rather than from unknowns that could not be told apart.
def build(sources, work, jobs):
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "--top-module", TOP,
               "--timescale", "1ps/100fs", "--no-sched-zero-delay",
               "--x-assign", "0", "--x-initial", "0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(jobs), "--build-jobs", str(jobs),
               "-Mdir", str(objects), "-o", TOP] + [str(path) for path in sources]
    log = work / "build.log"
    with log.open("w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work)
        except FileNotFoundError:
            raise Failure("verilator is not on PATH")
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-30:]
        raise Failure("Verilator build failed (" + str(log) + "):\n" + "\n".join(tail))
    return objects / TOP


def simulate(binary, arguments, work, timeout):
    log = work / "run.log"
    lines = []
    with log.open("w") as handle:
        process = subprocess.Popen([str(binary)] + arguments, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=work)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(("lockstep", "LOCKSTEP", "%Error")):
                    print(line, end="", flush=True)
            process.wait()
        finally:
            expired = not timer.is_alive()
            timer.cancel()
    if expired:
        raise Failure(f"simulation passed its limit of {timeout} s")
    return process.returncode, lines


def main():
    args = parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    started = time.monotonic()
    reference, names = renamed_reference(rtl_files(Path(args.reference).resolve()), work / "reference_rtl")
    design = rtl_files(Path(args.design).resolve())
    chips, case_count = chip_file(work)
    print(f"lockstep: release {args.reference_name} from {args.reference} ({names} modules renamed), "
          f"release {args.design_name} from {args.design}", flush=True)

    binary = build(MODELS + reference + design + [HARNESS], work, args.jobs)
    built = time.monotonic()
    print(f"lockstep: Verilator build {built - started:.0f} s", flush=True)

    arguments = [f"+seed={args.seed}", f"+chips={args.chips}", f"+resets={args.resets}", f"+cases={case_count}",
                 f"+chip_file={chips}", f"+reference={args.reference_name}", f"+design={args.design_name}",
                 "+verilator+rand+reset+0"]
    status, lines = simulate(binary, arguments, work, args.timeout)
    print(f"lockstep: simulation {time.monotonic() - built:.0f} s", flush=True)

    passed = status == 0 and any(line.startswith("LOCKSTEP PASS") for line in lines) \
        and not any(line.startswith("LOCKSTEP FAIL") for line in lines)
    if not passed:
        if not any(line.startswith("LOCKSTEP") for line in lines):
            print("\n".join(lines[-20:]))
        raise Failure(f"release {args.design_name} does not match release {args.reference_name} "
                      f"(exit status {status}, log {work / 'run.log'})")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"lockstep: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
