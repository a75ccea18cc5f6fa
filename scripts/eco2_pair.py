#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_pair.py : register-paired copies of two synthesized netlists
# ----------------------------------------------------------------------------
"""Usage: eco2_pair.py FIRST.v SECOND.v FIRST_OUT.v SECOND_OUT.v

Each copy gets an unread stand-in for every register that only the other
netlist holds, clocked like a register that both hold on the same clock,
so that the registers pair one to one by name and a register-by-register
comparison lists every next state and output that differs."""

import re
import sys

REGISTER = re.compile(r"^\s*((?:DFF|SDF)\w+)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def registers(text):
    found = {}
    for master, name, pins in REGISTER.findall(text):
        name = name.strip().lstrip("\\")
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins)}
        found[SUFFIX.sub("", name)] = (master, name, connections)
    return found


def with_stand_ins(text, own, other):
    lines = []
    for key, (master, name, pins) in sorted(other.items()):
        if key in own:
            continue
        clock = next((own[shared][2]["CLK"] for shared, (_, _, shared_pins) in sorted(other.items())
                      if shared in own and shared_pins.get("CLK") == pins.get("CLK")), None)
        if clock is None:
            sys.exit(f"eco2_pair: FAIL: no register shares the clock of {name}")
        lines.append(f"  {master} \\{name} (.CLK({clock}), .D(1'b0), .QN(eco2_unread_{len(lines)}));")
    first_wire = text.index("  wire ")
    wires = "".join(f"  wire eco2_unread_{index};\n" for index in range(len(lines)))
    text = text[:first_wire] + wires + text[first_wire:]
    return text.replace("endmodule", "\n".join(lines) + "\nendmodule"), len(lines)


first_path, second_path, first_out, second_out = sys.argv[1:5]
first, second = open(first_path).read(), open(second_path).read()
first_registers, second_registers = registers(first), registers(second)
first_text, first_added = with_stand_ins(first, first_registers, second_registers)
second_text, second_added = with_stand_ins(second, second_registers, first_registers)
open(first_out, "w").write(first_text)
open(second_out, "w").write(second_text)
print(f"eco2_pair: {first_added} stand-ins in {first_out}, {second_added} in {second_out}")
