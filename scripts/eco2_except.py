#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_except.py : frozen exceptions of ECO 2 from its removed cells
# ----------------------------------------------------------------------------
"""Write the released cells that ECO 2 removes into the frozen check's except list.

Usage: eco2_except.py CHANGES.txt CONFIG.toml

CHANGES.txt is the layout stage's record beside the ECO database, whose
lines "removed NAME MASTER (placement)" name the released cells taken out.
The except array of CONFIG.toml is replaced in place, and the run stops if the
array is missing or the list is empty. A name with a bus index becomes a
pattern with * in place of each bracket.
"""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco2_except.py CHANGES.txt CONFIG.toml")
    names = []
    for line in Path(sys.argv[1]).read_text().splitlines():
        fields = line.split()
        if len(fields) > 3 and fields[0] == "removed" and fields[3].startswith("("):
            names.append(fields[1])
    if not names:
        sys.exit(f"eco2_except: FAIL: {sys.argv[1]} lists no cell")
    config = Path(sys.argv[2])
    text = config.read_text()

    # A bus bit is written as a pattern, since the layout escapes its brackets
    # and the check reads brackets as a set
    patterns = [re.sub(r"\\?[\[\]]", "*", name) for name in names]

    rows = []
    for start in range(0, len(patterns), 8):
        rows.append(", ".join(f'"{pattern}"' for pattern in patterns[start:start + 8]))
    array = "except = [" + ",\n          ".join(rows) + "]"

    updated, count = re.subn(r"(?ms)^except = \[.*?\]$", array, text, count=1)
    if count != 1:
        sys.exit(f"eco2_except: FAIL: no except array in {config}")
    config.write_text(updated)
    print(f"eco2_except: {len(names)} cells written into {config}")


if __name__ == "__main__":
    main()
