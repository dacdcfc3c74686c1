# -----------------------------------------------------------------------------
# views_fault.py  Plants one known fault in a folder of views
# -----------------------------------------------------------------------------
# Run as: python3 scripts/views_fault.py lef-pin|liberty-arc VIEWS_DIR
#
# lef-pin leaves the pin spec_valid out of sve.lef. liberty-arc scales the
# setup arc of rec_ready in sve_slow.lib by 1.2. Either must make check-views
# fail.

import re
import sys
from pathlib import Path

LEF_PIN = "spec_valid"
LIBERTY_PIN = "rec_ready"
SCALE = 1.2


def drop_lef_pin(views):
    path = views / "sve.lef"
    text = path.read_text()
    pattern = rf"^  PIN {re.escape(LEF_PIN)}\n.*?^  END {re.escape(LEF_PIN)}\n"
    text, count = re.subn(pattern, "", text, flags=re.S | re.M)
    return path, text, count


def scale_liberty_arc(views):
    path = views / "sve_slow.lib"
    text = path.read_text()
    pin = re.search(rf'^(\s*)pin\("{re.escape(LIBERTY_PIN)}"\) \{{\n.*?^\1\}}\n', text, re.S | re.M)
    if not pin:
        return path, text, 0
    setup = re.compile(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)')
    body, count = setup.subn(lambda found: f"{found.group(1)}{float(found.group(2)) * SCALE:.5f}",
                             pin.group(0), count=1)
    return path, text[:pin.start()] + body + text[pin.end():], count


FAULTS = {"lef-pin": drop_lef_pin, "liberty-arc": scale_liberty_arc}

if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: views_fault.py {'|'.join(FAULTS)} VIEWS_DIR")
path, text, count = FAULTS[sys.argv[1]](Path(sys.argv[2]))
if count != 1:
    sys.exit(f"views_fault.py: {sys.argv[1]} found {count} places in {path}, expected one")
path.write_text(text)
print(f"views_fault.py: {sys.argv[1]} planted in {path}")
