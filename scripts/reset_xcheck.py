#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py : four-state simulation of control outputs after reset
# ----------------------------------------------------------------------------
"""Runs the reset check bench on the RTL or on a synthesized netlist.

Usage: reset_xcheck.py [--netlist FILE.v] --out DIR
       reset_xcheck.py --self-test

The four-state simulator command comes from XCHECK_SIMULATOR (see tools/);
the script appends a file list and the top to it.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
BENCH = ROOT / "tests/xcheck/xcheck_tb.sv"
CASES = ROOT / "tests/cases/checks"

CELL_FILES = [
    "stdcell/asap7sc7p5t_AO_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_OA_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "stdcell/empty.v",
]
# The RTL's own model of the accumulation buffer, the kit's of the bank
RTL_MACROS = [ROOT / "rtl/models/fakeram7_64x256.sv", KIT_MODELS / "fakeram_256x128.v"]
NETLIST_MACROS = [KIT_MODELS / "fakeram7_64x256.sv", KIT_MODELS / "fakeram_256x128.v"]
FLAVOUR = re.compile(r"(_ASAP7_75t_)(?:L|SL|SRAM)\b")


class CheckError(Exception):
    pass


def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [ROOT / name for name in design["files"]]


def corrected_bank(path, out):
    """A copy of the kit's bank model whose write replaces the stored word."""
    text = Path(path).read_text()
    wrong = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
    if wrong not in text:
        raise CheckError(f"{path}: the bank model's write line has changed")
    out.mkdir(parents=True, exist_ok=True)
    copy = out / Path(path).name
    copy.write_text(text.replace(wrong, "mem[addr_in] <= wd_in;"))
    return copy


def file_list(out, design, macros, cells_as_library):
    lines = [str(BENCH)]
    for path in list(design) + list(macros):
        if not Path(path).is_file():
            raise CheckError(f"no source {path}")
        # The kit's bank model ORs each write into the stored word
        if Path(path).name == "fakeram_256x128.v":
            path = corrected_bank(path, out)
        lines.append(str(path))
    for name in CELL_FILES:
        path = KIT_MODELS / name
        if not path.is_file():
            raise CheckError(f"no cell model {path}")
        lines.append(f"-v {path}" if cells_as_library else str(path))
    out.mkdir(parents=True, exist_ok=True)
    files = out / "files.f"
    files.write_text("\n".join(lines) + "\n")
    return files


def run(files, out, label):
    command = os.environ.get("XCHECK_SIMULATOR", "").strip()
    if not command:
        raise CheckError("XCHECK_SIMULATOR is not set (the make include in tools/ sets it)")
    log = out / "xcheck.log"
    arguments = shlex.split(command) + ["-f", str(files), "--top", "xcheck_tb"]
    print(f"reset_xcheck: {label}; log {log}")
    start = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(arguments, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    reported = [line for line in lines if line.startswith("xcheck:") or "xcheck: FAIL" in line]
    print("\n".join(reported or lines[-15:]))
    print(f"reset_xcheck: simulation took {seconds:.0f} s")
    passed = any(re.match(r"xcheck: PASS: \d+ samples", line) for line in lines)
    if result.returncode != 0 or not passed:
        raise CheckError(f"unknown control outputs or a failed run (exit {result.returncode})")


def check_rtl(out):
    files = file_list(out, design_files(), RTL_MACROS, cells_as_library=True)
    run(files, out, "RTL")


def check_netlist(netlist, out):
    text = Path(netlist).read_text() if Path(netlist).is_file() else None
    if text is None:
        raise CheckError(f"no netlist {netlist}")
    out.mkdir(parents=True, exist_ok=True)
    renamed = out / "netlist_rvt.v"
    renamed.write_text(FLAVOUR.sub(r"\1R", text))
    files = file_list(out, [renamed], NETLIST_MACROS, cells_as_library=False)
    run(files, out, f"netlist {netlist}")


def self_test():
    """The bad case is a top whose count and field outputs never reset."""
    out = ROOT / "build/checks/self_test/xcheck"
    files = file_list(out, [CASES / "xcheck_bad.sv"], [], cells_as_library=True)
    try:
        run(files, out, "bad case")
    except CheckError as error:
        print(f"reset_xcheck: FAIL: {error}")
        log = (out / "xcheck.log").read_text(errors="replace")
        for text in ("ldpc_count unknown", "polar_field unknown", "xcheck: FAIL"):
            if text not in log:
                raise CheckError(f"self-test: no report of '{text}'")
        print("reset_xcheck: self-test PASS (the bad case failed as expected)")
        return
    raise CheckError("self-test: the bad case passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist")
    parser.add_argument("--out", default=str(ROOT / "build/checks/xcheck"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            self_test()
            return 0
        out = Path(args.out).resolve()
        if args.netlist:
            check_netlist(args.netlist, out)
        else:
            check_rtl(out)
    except CheckError as error:
        print(f"reset_xcheck: FAIL: {error}", file=sys.stderr)
        return 1
    print("reset_xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
