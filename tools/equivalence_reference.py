#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equivalence_reference.py : plain registers for never-cleared ones, in place
# ----------------------------------------------------------------------------
"""Rewrites each $adff of the reference whose clear is tied inactive as a
$dff, which it equals. The FIFO pointer synchronizers are written so
(sync_cell with clear_n tied high), and the checker leaves them open across
clocks while their clear stays in the reference."""

import re
import sys

path = sys.argv[1]
text = open(path).read()

cell = re.compile(
    r"\\\$adff\s+#\(\s*"
    r"\.ARST_POLARITY\(1'h(?P<polarity>[01])\),\s*"
    r"\.ARST_VALUE\([^)]*\),\s*"
    r"\.CLK_POLARITY\((?P<clock>[^)]*)\),\s*"
    r"\.WIDTH\((?P<width>[^)]*)\)\s*"
    r"\)\s*(?P<name>\S+)\s*\(\s*"
    r"\.ARST\(1'h(?P<clear>[01])\),\s*"
    r"(?P<pins>\.CLK\([^;]*?\.Q\([^;]*?\)\s*)\);")

rewritten = 0


def plain(match):
    global rewritten
    if match["polarity"] == match["clear"]:
        return match.group(0)
    rewritten += 1
    return (f"\\$dff  #(\n    .CLK_POLARITY({match['clock']}),\n    .WIDTH({match['width']})\n"
            f"  ) {match['name']} (\n    {match['pins']});")


text = cell.sub(plain, text)
open(path, "w").write(text)
print(f"{path}: {rewritten} never-cleared registers written as plain ones")
