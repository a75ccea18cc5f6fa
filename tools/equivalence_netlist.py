#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equivalence_netlist.py : layout netlist copy for the equivalence check
# ----------------------------------------------------------------------------
"""Turns the scan outputs into plain wires and drops the tap cells, in place."""

import re
import sys

path = sys.argv[1]
text = open(path).read()

# Scan outputs: off the port list, kept as wires
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"\(\s*scan_out\s*,", "(", text, count=1)
text = re.sub(r",\s*scan_out\s*,", ",", text, count=1)

# Tap cells have no function and no timing view
text = re.sub(r"^\s*TAPCELL\w*\s+\S+\s*\([^;]*\);\n", "", text, flags=re.M)

open(path, "w").write(text)
