#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py : scan shift simulation of a layout netlist
# ----------------------------------------------------------------------------
"""Shifts a pattern through every scan chain of a uci_demux netlist.

Usage: scan_shift_sim.py --netlist FILE.v --chains FILE.chains --out DIR
       scan_shift_sim.py --self-test

The simulator command comes from SCAN_SIMULATOR (see tools/); the script
appends a file list, the top and the chain table to it.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
BENCH = ROOT / "tests/scan/scan_shift_tb.sv"
CASES = ROOT / "tests/cases/checks"

# The kit models only the RVT flavour; the other flavours share its function
MODEL_FILES = [
    "stdcell/asap7sc7p5t_AO_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_OA_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "stdcell/empty.v",
    "fakeram_256x128.v",
    "fakeram7_64x256.sv",
]
FLAVOUR = re.compile(r"(_ASAP7_75t_)(?:L|SL|SRAM)\b")
CHAIN_LINE = re.compile(r"^scan_in\[(\d+)\]\s+->\s+scan_out\[(\d+)\]\s+(\S+)\s+(\d+)((?:\s+lockup(?:\s+\d+)+)?)\s*$")
# Lockup latches pass a bit on in the same shift cycle, so a chain shifts
# and inverts as its flops alone
LOCKUP = re.compile(r"^\s*DLL\w*\s", re.M)


class CheckError(Exception):
    pass


def read_chains(path):
    if not Path(path).is_file():
        raise CheckError(f"no chain list {path}")
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: unreadable chain '{line}'")
        latches = [int(word) for word in match[5].split()[1:]]
        if latches != sorted(latches) or any(not 0 < position < int(match[4]) for position in latches):
            raise CheckError(f"{path}:{number}: lockup latches out of place in '{line}'")
        chains.append((int(match[1]), int(match[2]), match[3], int(match[4]), latches))
    if not chains:
        raise CheckError(f"{path} lists no chains")
    for position in (0, 1):
        used = [chain[position] for chain in chains]
        if len(set(used)) != len(used):
            raise CheckError(f"{path} uses a scan port twice")
    return chains


def prepare(netlist, chains, out):
    if not Path(netlist).is_file():
        raise CheckError(f"no netlist {netlist}")
    for name in MODEL_FILES:
        if not (CELL_MODELS / name).is_file():
            raise CheckError(f"no cell model {CELL_MODELS / name}")
    out.mkdir(parents=True, exist_ok=True)

    # A run-time copy of the netlist with every flavour on the RVT models
    text = Path(netlist).read_text()
    if not re.search(r"^\s*module\s+uci_demux\b", text, re.M):
        raise CheckError(f"{netlist} holds no module uci_demux")
    renamed = out / "netlist_rvt.v"
    renamed.write_text(FLAVOUR.sub(r"\1R", text))

    # Every scan flop and lockup latch must sit on a listed chain
    scan_flops = len(re.findall(r"^\s*SDFH\w*\s", text, re.M))
    latches = len(LOCKUP.findall(text))

    table = out / "chains.txt"
    table.write_text("".join(f"{chain[0]} {chain[1]} {chain[3]}\n" for chain in chains))

    files = out / "files.f"
    lines = [str(BENCH), str(renamed)] + [str(CELL_MODELS / name) for name in MODEL_FILES]
    files.write_text("\n".join(lines) + "\n")
    return files, table, scan_flops, latches


def simulate(netlist, chains_path, out):
    command = os.environ.get("SCAN_SIMULATOR", "").strip()
    if not command:
        raise CheckError("SCAN_SIMULATOR is not set (the make include in tools/ sets it)")
    chains = read_chains(chains_path)
    files, table, scan_flops, latches = prepare(netlist, chains, out)
    listed = sum(chain[3] for chain in chains)
    listed_latches = sum(len(chain[4]) for chain in chains)
    arguments = shlex.split(command) + ["-f", str(files), "--top", "scan_shift_tb", f"+chains={table}"]
    log = out / "scan_shift.log"
    print(f"scan_shift_sim: {len(chains)} chains of {netlist}, {listed} flops, "
          f"{listed_latches} lockup latches; log {log}")
    start = time.monotonic()
    with open(log, "w") as stream:
        run = subprocess.run(arguments, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    reported = [line for line in lines if "scan_shift" in line]
    print("\n".join(reported or lines[-15:]))
    print(f"scan_shift_sim: simulation took {seconds:.0f} s")
    passed = any(re.search(r"scan_shift: PASS: \d+ chains", line) for line in lines)
    faults = []
    if scan_flops != listed:
        faults.append(f"{scan_flops} scan flops in the netlist, {listed} in the chain list")
    if latches != listed_latches:
        faults.append(f"{latches} lockup latches in the netlist, {listed_latches} in the chain list")
    if run.returncode != 0 or not passed:
        faults.append(f"the shift simulation failed (exit {run.returncode})")
    if faults:
        raise CheckError("; ".join(faults))


def self_test():
    """The bad case has one chain a flop short and one chain cut.

    Its first chain passes through a lockup latch and must shift correctly.
    A second latch sits on the short chain without being listed.
    """
    out = ROOT / "build/checks/self_test/scan"
    arguments = [sys.executable, __file__, "--netlist", str(CASES / "scan_bad.v"),
                 "--chains", str(CASES / "scan_bad.chains"), "--out", str(out)]
    run = subprocess.run(arguments, capture_output=True, text=True)
    output = run.stdout + run.stderr
    print(output, end="")
    if run.returncode == 0:
        raise CheckError("self-test: the bad case passed")
    for text in ("scan_in[0] -> scan_out[0]: 3 flops, inverting",
                 "scan_in[1] -> scan_out[1]: ", "behaves as a chain of 2 flops",
                 "scan_in[2] -> scan_out[2]: ", "FAIL: 2 of 3 chains",
                 "7 scan flops in the netlist, 8 in the chain list",
                 "2 lockup latches in the netlist, 1 in the chain list"):
        if text not in output:
            raise CheckError(f"self-test: no report of '{text}'")
    run = subprocess.run(arguments[:4] + ["--chains", str(CASES / "no_such.chains"), "--out", str(out)],
                         capture_output=True, text=True)
    if run.returncode == 0:
        raise CheckError("self-test: a missing chain list passed")
    print("scan_shift_sim: self-test PASS (the bad case failed as expected)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--out", default=str(ROOT / "build/checks/scan"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            self_test()
            return 0
        if not args.netlist or not args.chains:
            raise CheckError("--netlist and --chains are needed")
        simulate(args.netlist, args.chains, Path(args.out).resolve())
    except CheckError as error:
        print(f"scan_shift_sim: FAIL: {error}", file=sys.stderr)
        return 1
    print("scan_shift_sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
