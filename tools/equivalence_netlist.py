#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equivalence_netlist.py : layout netlist copy for the equivalence check
# ----------------------------------------------------------------------------
"""Turns the scan outputs and lockup latches into plain wires and drops the tap cells, in place."""

import re
import sys

path = sys.argv[1]
text = open(path).read()

# Scan outputs: off the port list, kept as wires
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"\(\s*scan_out\s*,", "(", text, count=1)
text = re.sub(r",\s*scan_out\s*,", ",", text, count=1)

# Lockup latches lie only on scan links, which scan_en held low leaves unread,
# and the checker pairs no latch with a register of the reference
def lockup_wire(match):
    pins = dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", match[2]))
    if "D" not in pins or "Q" not in pins:
        sys.exit(f"equivalence_netlist: lockup latch {match[1]} without D or Q")
    return f"  assign {pins['Q']} = {pins['D']} ;\n"


text = re.sub(r"^\s*DLLx\w+\s+(scan_lockup_\w+)\s*\(([^;]*)\);\n", lockup_wire, text, flags=re.M)

# Tap cells have no function and no timing view
text = re.sub(r"^\s*TAPCELL\w*\s+\S+\s*\([^;]*\);\n", "", text, flags=re.M)

open(path, "w").write(text)
