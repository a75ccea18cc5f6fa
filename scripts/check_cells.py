#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_cells.py : hold buffer share, Vt mix and utilization
# ----------------------------------------------------------------------------
"""Counts the cells of a uci_demux DEF against the cell targets.

Usage: check_cells.py LAYOUT.def
       check_cells.py --self-test
"""

import argparse
import glob
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
CASES = ROOT / "tests/cases/checks"

HOLD_SHARE_LIMIT = 0.10
SLVT_SHARE_LIMIT = 0.35

# Repair names every buffer that it inserts for hold "hold" and a number
HOLD_BUFFER = re.compile(r"^hold\d+$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================


def master_sizes():
    sizes = {}
    for path in glob.glob(str(LEF_DIR / "*.lef")):
        name = None
        for line in open(path, errors="replace"):
            if match := re.match(r"\s*MACRO\s+(\S+)", line):
                name = match[1]
            elif name and (match := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
                sizes[name] = float(match[1]) * float(match[2])
                name = None
    if not sizes:
        raise CheckError(f"no cell views in {LEF_DIR}")
    return sizes


def read_layout(path):
    """Components (name, master) and the core box in microns."""
    if not Path(path).is_file():
        raise CheckError(f"no layout {path}")
    units = None
    rows = []
    components = []
    sections = set()
    inside = False
    with open(path, errors="replace") as text:
        for line in text:
            if match := re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line):
                units = int(match[1])
            elif match := re.match(r"\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line):
                x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
                rows.append((x, y, x + count_x * step_x, y + max(count_y * step_y, 1)))
            elif re.match(r"\s*COMPONENTS\s+\d+", line):
                inside = True
                sections.add("COMPONENTS")
            elif re.match(r"\s*END\s+COMPONENTS", line):
                inside = False
                sections.add("END COMPONENTS")
            elif inside and (match := re.match(r"\s*-\s+(\S+)\s+(\S+)", line)):
                components.append((match[1], match[2]))
    if units is None:
        raise CheckError(f"{path} has no UNITS line")
    if sections != {"COMPONENTS", "END COMPONENTS"} or not components:
        raise CheckError(f"{path} has no complete COMPONENTS section")
    if not rows:
        raise CheckError(f"{path} has no ROW lines, so the core is unknown")
    return components, rows, units


# ============================================================================
# Figures
# ============================================================================


def figures(path):
    sizes = master_sizes()
    components, rows, units = read_layout(path)

    # Row height: the step between rows, from the first two distinct rows
    heights = sorted({row[1] for row in rows})
    row_height = heights[1] - heights[0] if len(heights) > 1 else 270
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[2] for row in rows)
    y1 = max(row[1] for row in rows) + row_height
    core = (x1 - x0) * (y1 - y0) / units**2

    result = {
        "cells": 0, "cell_area": 0.0, "hold": 0, "hold_area": 0.0, "slvt": 0,
        "taps": 0, "tap_area": 0.0, "macros": 0, "macro_area": 0.0, "core_area": core,
    }
    unknown = set()
    for name, master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        area = sizes[master]
        flavour = FLAVOUR.search(master)
        if PHYSICAL_ONLY.match(master):
            continue
        if TAP.match(master):
            result["taps"] += 1
            result["tap_area"] += area
        elif flavour is None:
            result["macros"] += 1
            result["macro_area"] += area
        else:
            result["cells"] += 1
            result["cell_area"] += area
            if flavour[1] == "SL":
                result["slvt"] += 1
            if HOLD_BUFFER.match(name):
                result["hold"] += 1
                result["hold_area"] += area
    if unknown:
        raise CheckError(f"masters without a view: {', '.join(sorted(unknown)[:5])}")
    if result["cells"] == 0:
        raise CheckError(f"{path} holds no standard cells")
    return result


def check(path):
    result = figures(path)
    hold_share = result["hold_area"] / result["cell_area"]
    slvt_share = result["slvt"] / result["cells"]
    used = result["cell_area"] + result["tap_area"] + result["macro_area"]
    utilization = used / result["core_area"]

    print(f"check_cells: {path}")
    print(f"  {'standard cells':<22} {result['cells']:>8}  {result['cell_area']:>10.1f} um2")
    print(f"  {'hold buffers':<22} {result['hold']:>8}  {result['hold_area']:>10.1f} um2  "
          f"{100 * hold_share:5.2f}% of cell area (limit {100 * HOLD_SHARE_LIMIT:.0f}%)")
    print(f"  {'SLVT cells':<22} {result['slvt']:>8}  {'':>10}      "
          f"{100 * slvt_share:5.2f}% of cells (limit {100 * SLVT_SHARE_LIMIT:.0f}%)")
    print(f"  {'taps':<22} {result['taps']:>8}  {result['tap_area']:>10.1f} um2")
    print(f"  {'macros':<22} {result['macros']:>8}  {result['macro_area']:>10.1f} um2")
    print(f"  {'core':<22} {'':>8}  {result['core_area']:>10.1f} um2")
    print(f"  {'utilization':<22} {'':>8}  {100 * utilization:>9.1f}%  (cells, taps and macros over the core)")

    faults = []
    if hold_share >= HOLD_SHARE_LIMIT:
        faults.append(f"hold_buffer_share {100 * hold_share:.1f}% of cell area (limit under {100 * HOLD_SHARE_LIMIT:.0f}%)")
    if slvt_share > SLVT_SHARE_LIMIT:
        faults.append(f"slvt_share {100 * slvt_share:.1f}% of cells (limit {100 * SLVT_SHARE_LIMIT:.0f}%)")
    for fault in faults:
        print(f"check_cells: {fault}")
    return faults


# ============================================================================
# Self-test
# ============================================================================


def self_test():
    """Runs the script on its bad cases, each of which must fail."""
    cases = [
        (CASES / "cells_bad.def", ["hold_buffer_share", "slvt_share"]),
        (CASES / "cells_truncated.def", ["no complete COMPONENTS section"]),
        (CASES / "no_such_layout.def", ["no layout"]),
    ]
    for path, expected in cases:
        run = subprocess.run([sys.executable, __file__, str(path)], capture_output=True, text=True)
        output = run.stdout + run.stderr
        print(output, end="")
        if run.returncode == 0:
            raise CheckError(f"self-test: {path.name} passed")
        for text in expected:
            if text not in output:
                raise CheckError(f"self-test: {path.name} gave no '{text}'")
    print("check_cells: self-test PASS (every bad case failed as expected)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            self_test()
            return 0
        if not args.layout:
            raise CheckError("no layout given")
        faults = check(args.layout)
    except CheckError as error:
        print(f"check_cells: FAIL: {error}", file=sys.stderr)
        return 1
    if faults:
        print(f"check_cells: FAIL: {len(faults)} cell targets missed", file=sys.stderr)
        return 1
    print("check_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
