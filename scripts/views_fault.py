# -----------------------------------------------------------------------------
# views_fault.py  Plants one known fault in a folder of views
# -----------------------------------------------------------------------------
# Run as: python3 scripts/views_fault.py FAULT VIEWS_DIR
#
# lef-pin leaves the pin spec_valid out of sve.lef. liberty-arc scales the
# setup arc of rec_ready in sve_slow.lib by 1.2. early-as-late gives spec_ready
# in sve_fast_early.lib the late tables of sve_fast.lib. scan-in-arc leaves the
# setup arc of scan_in[3] out of sve_shift_slow.lib. late-underated divides
# every clock-to-output table of the four late models by the late derate, as
# views written without VIEWS_OCV would have them. insertion-underated divides
# the max_clock_tree_path tables of all eight models by the late derate and the
# min_clock_tree_path tables by the early derate, as VIEWS_OCV=0 writes them.
# Each must make check-views fail, late-underated and insertion-underated only
# on views written with VIEWS_OCV=1.

import re
import sys
from pathlib import Path

LEF_PIN = "spec_valid"
LIBERTY_PIN = "rec_ready"
SCALE = 1.2
EARLY_PIN = "spec_ready"
SCAN_PIN = "scan_in[3]"
LATE_DERATE = 1.05
EARLY_DERATE = 0.95
LATE_MODELS = ["sve_slow.lib", "sve_fast.lib", "sve_shift_slow.lib", "sve_shift_fast.lib"]
ALL_MODELS = LATE_MODELS + [name.replace(".lib", "_early.lib") for name in LATE_MODELS]

# Two clocks, each with a min and a max tree path of a rise and a fall table
INSERTION_TABLES = 8


def drop_lef_pin(views):
    path = views / "sve.lef"
    text = path.read_text()
    pattern = rf"^  PIN {re.escape(LEF_PIN)}\n.*?^  END {re.escape(LEF_PIN)}\n"
    text, count = re.subn(pattern, "", text, flags=re.S | re.M)
    return path, text, count


def edit_pin(path, name, edit):
    text = path.read_text()
    pin = re.search(rf'^(\s*)pin\("{re.escape(name)}"\) \{{\n.*?^\1\}}\n', text, re.S | re.M)
    if not pin:
        return path, text, 0
    body, count = edit(pin.group(0))
    return path, text[:pin.start()] + body + text[pin.end():], count


def scale_liberty_arc(views):
    setup = re.compile(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)')
    return edit_pin(views / "sve_slow.lib", LIBERTY_PIN, lambda body: setup.subn(
        lambda found: f"{found.group(1)}{float(found.group(2)) * SCALE:.5f}", body, count=1))


def early_as_late(views):
    delays = re.compile(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)')
    late = []

    def read_late(body):
        late.extend(found.group(2) for found in delays.finditer(body))
        return body, len(late)

    def write_late(body):
        if len(late) != 2:
            return body, 0
        values = iter(late)
        body, count = delays.subn(lambda found: found.group(1) + next(values), body)
        return body, 1 if count == 2 else 0

    edit_pin(views / "sve_fast.lib", EARLY_PIN, read_late)
    return edit_pin(views / "sve_fast_early.lib", EARLY_PIN, write_late)


def drop_scan_in_arc(views):
    setup = re.compile(r'^(\s*)timing\(\) \{\n\s*related_pin : "\w+";\n\s*timing_type : setup_rising;\n.*?^\1\}\n',
                       re.S | re.M)
    return edit_pin(views / "sve_shift_slow.lib", SCAN_PIN, lambda body: setup.subn("", body))


# One edit for each late model, which must hold clock-to-output tables
def late_underated(views):
    delays = re.compile(r'(cell_(?:rise|fall)\(template_\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)')

    def underated(found):
        values = [float(value) / LATE_DERATE for value in found.group(2).split(",")]
        return found.group(1) + ",".join(f"{value:.5f}" for value in values)

    edits = []
    for name in LATE_MODELS:
        path = views / name
        text, count = delays.subn(underated, path.read_text())
        edits.append((path, text, 1 if count > 0 else 0))
    return edits


# One edit for each model, which must hold all eight insertion tables
def insertion_underated(views):
    derates = {"max_clock_tree_path": LATE_DERATE, "min_clock_tree_path": EARLY_DERATE}
    values = re.compile(r'^(\s*values\(")([-\d.]+)("\);)$')
    edits = []
    for name in ALL_MODELS:
        path = views / name
        lines = path.read_text().split("\n")
        derate = None
        count = 0
        for number, line in enumerate(lines):
            timing_type = re.match(r"\s*timing_type : (\w+);", line)
            found = values.match(line)
            if timing_type:
                derate = derates.get(timing_type.group(1))
            elif re.match(r"\s*timing\(\) \{", line):
                derate = None
            elif derate and found:
                lines[number] = f"{found.group(1)}{float(found.group(2)) / derate:.5f}{found.group(3)}"
                count += 1
        edits.append((path, "\n".join(lines), 1 if count == INSERTION_TABLES else 0))
    return edits


FAULTS = {"lef-pin": drop_lef_pin, "liberty-arc": scale_liberty_arc, "early-as-late": early_as_late,
          "scan-in-arc": drop_scan_in_arc, "late-underated": late_underated,
          "insertion-underated": insertion_underated}

if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: views_fault.py {'|'.join(FAULTS)} VIEWS_DIR")
planted = FAULTS[sys.argv[1]](Path(sys.argv[2]))
edits = planted if isinstance(planted, list) else [planted]
for path, text, count in edits:
    if count != 1:
        sys.exit(f"views_fault.py: {sys.argv[1]} found {count} places in {path}, expected one")
for path, text, count in edits:
    path.write_text(text)
    print(f"views_fault.py: {sys.argv[1]} planted in {path}")
