#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# invert_gate.py : wrong netlist copy for the equivalence self-test
# ----------------------------------------------------------------------------
"""Writes a copy of a netlist in which the cell that drives one output port
computes the complement: an inverter becomes a buffer and a buffer an
inverter, and a two-input AND, NAND, OR or NOR becomes its complement."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--port", default="ldpc_valid")
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# Driver of the port: an instance whose output pin Y names the port
instance = re.compile(
    r"^(\s*)(\w+)(\s+\S+\s*\([^;]*?\.Y\(\s*" + re.escape(arguments.port) + r"\s*\)[^;]*\);)",
    re.M | re.S)
match = instance.search(text)
if match is None:
    sys.exit(f"no cell output drives {arguments.port}")

cell = match.group(2)
# Complement and a drive strength that the complement's family has
swaps = [("INVx", "BUFx4"), ("BUFx", "INVx4"), ("NAND2x", "AND2x2"), ("AND2x", "NAND2x1"),
         ("NOR2x", "OR2x2"), ("OR2x", "NOR2x1")]
for old, new in swaps:
    if cell.startswith(old):
        flavour = cell.rsplit("_", 1)[1]
        replacement = f"{new}_ASAP7_75t_{flavour}"
        break
else:
    sys.exit(f"{arguments.port} is driven by {cell}, which has no listed complement")

text = text[:match.start(2)] + replacement + text[match.end(2):]
open(arguments.copy, "w").write(text)
print(f"{arguments.port}: {cell} -> {replacement}")
