#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco1_patch.py : netlist change of ECO 1 from the patched synthesis
# ----------------------------------------------------------------------------
"""Usage: eco1_patch.py RELEASED.v PATCHED.v LAYOUT.v LIBRARY_DIR LEF_DIR OUT.tcl EDITED.v
       eco1_patch.py --compare NETLIST.v PATCHED.v LIBRARY_DIR LEF_DIR

RELEASED.v is the synthesized netlist of release 1.0, PATCHED.v the synthesis
of the patched RTL, LAYOUT.v the released layout's netlist. Both synthesized
netlists are simulated from the same random values at every register,
macro output and port, and each register, macro and port input whose value
differs is a changed endpoint.

The change is made as near its cause as the released netlist allows. A
released net feeding many changed endpoints is driven from the patched
netlist's net that differs from it least, where that makes every endpoint
behind it agree. Each endpoint still changed after that gets the patched
cone at its pin. Cones are copied down to registers, ports and released nets
with an identical cone behind them. A match by value alone is not taken,
since it can hide a difference that no random run reaches. New registers
come with their cones. A released net is taken only where the layout's net
of that name still has the released value, since the layout's repair can
move an inverter across a net.

The edits go to OUT.tcl for the layout, and EDITED.v is the released
netlist with the same edits, for the equivalence check. The edited netlist
is simulated again from new random values and must agree with the patched
one at every endpoint. With --compare, a netlist of the changed layout is
simulated in the same way against the patched one."""

import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

COMPARING = sys.argv[1:2] == ["--compare"]
if COMPARING:
    compared_path, patched_path, library_dir, lef_dir = sys.argv[2:6]
else:
    released_path, patched_path, layout_path, library_dir, lef_dir, out_path, edited_path = sys.argv[1:8]

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
FLAVOUR = re.compile(r"_ASAP7_75t_[A-Z]+$")
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_64x256.lef"]
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit(f"eco1_patch: FAIL: {message}")


# ============================================================================
# Cells
# ============================================================================

directions = defaultdict(dict)
for name in LEF_FILES:
    macro = pin = None
    for line in open(Path(lef_dir) / name):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None

functions = defaultdict(dict)
for path in sorted(Path(library_dir).glob("asap7sc7p5t_*_RVT_SS_nldm_2*.lib*")):
    if "250407" in path.name:
        continue
    opener = gzip.open if path.suffix == ".gz" else open
    cell = pin = None
    for line in opener(path, "rt"):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell, pin = FLAVOUR.sub("", found[1]), None
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found[1]
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            expression = found[1].strip()
            if expression in ("0", "1"):
                expression = "MASK" if expression == "1" else "0"
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
if not functions:
    fail(f"no cell functions read from {library_dir}")


# ============================================================================
# Netlists
# ============================================================================

def identifier(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def is_output(master, pin):
    direction = directions[master].get(pin)
    if direction is None:
        fail(f"no direction for {master}/{pin}")
    return direction == "OUTPUT"


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.inputs, self.outputs = set(), set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.aliases = {identifier(left): identifier(right)
                        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        body = text[text.index(";", text.index("module")) + 1:]
        for master, name, pins in re.findall(
                r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("input", "output", "wire", "module", "endmodule", "assign"):
                continue
            name = identifier(name)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", pins):
                if not net.startswith("{"):
                    connections[pin] = identifier(net)
                    continue
                bits = re.findall(r"\\\S+\s|[^,\s{}]+", net)
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = identifier(bit)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def leaf(self, net):
        if net.startswith("1'b"):
            return ("const", net[-1])
        if net in self.inputs:
            return ("port", net)
        if net in self.aliases:
            return ("alias", self.aliases[net])
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if SEQUENTIAL.match(master) or master.startswith("fake"):
            return ("pin", register_key(name), pin)
        return None

    def endpoints(self):
        """Inputs of registers and macros, and output ports, in functional
        mode: scan enable low, so scan inputs, scan enables and scan outputs
        are left out."""
        found = {}
        for name, (master, connections) in self.cells.items():
            if not (SEQUENTIAL.match(master) or master.startswith("fake")):
                continue
            for pin, net in connections.items():
                if pin not in ("CLK", "SI", "SE") and not is_output(master, pin):
                    found[("pin", register_key(name), pin)] = (name, pin, net)
        for port in self.outputs:
            if not port.startswith("scan_out"):
                found[("port", port)] = (port, "", port)
        return found


# ============================================================================
# Simulation
# ============================================================================

class Simulation:
    """Values of every net from shared random leaves, and a hash of the cone."""

    def __init__(self, netlist, leaves, generator, preset=None):
        self.netlist = netlist
        self.leaves = leaves
        self.generator = generator
        self.values = dict(preset or {})
        self.shapes = {}

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return MASK if leaf[1] == "1" else 0
        if leaf[0] == "undriven":
            return 0
        if leaf not in self.leaves:
            self.leaves[leaf] = self.generator.getrandbits(WIDTH)
        return self.leaves[leaf]

    def value(self, net):
        netlist, values = self.netlist, self.values
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            leaf = netlist.leaf(top)
            if leaf is not None and leaf[0] == "alias":
                if leaf[1] in values:
                    values[top] = values[leaf[1]]
                    self.shapes[top] = self.shapes.get(leaf[1], leaf[1])
                    stack.pop()
                else:
                    stack.append(leaf[1])
                continue
            if leaf is not None:
                values[top] = self.leaf_value(leaf)
                self.shapes[top] = repr(leaf)
                stack.pop()
                continue
            name, out_pin = netlist.driver[top]
            master, connections = netlist.cells[name]
            inputs = {pin: net for pin, net in connections.items() if not is_output(master, pin)}
            waiting = [net for net in inputs.values() if net not in values]
            if waiting:
                if len(stack) > len(netlist.driver):
                    fail(f"a combinational loop through {top}")
                stack.extend(waiting)
                continue
            self.shapes[top] = hashlib.sha1(repr((FLAVOUR.sub("", master), out_pin, sorted(
                (pin, self.shapes.get(net, net)) for pin, net in inputs.items()))).encode()).hexdigest()
            environment = {pin: values[net] for pin, net in inputs.items()}
            environment["MASK"] = MASK
            values[top] = eval(functions[FLAVOUR.sub("", master)][out_pin], {}, environment) & MASK
            stack.pop()
        return values[net]


def compare(released_sim, patched_sim, released_ends, patched_ends, keys=None):
    changed = []
    for key, (_, _, net) in patched_ends.items():
        if keys is not None and key not in keys:
            continue
        if key in released_ends:
            if released_sim.value(released_ends[key][2]) != patched_sim.value(net):
                changed.append(key)
    return sorted(changed)


# The change acts only in the first core cycle of a decoder-side reset, with
# the core out of reset, so half of the runs are drawn in that cycle
def reset_cycle_leaves(generator):
    half = MASK ^ ((1 << (WIDTH // 2)) - 1)
    leaves = {}
    for leaf, ones in ((("port", "scan_mode"), False),
                       (("pin", "dec_reset_seen", "QN"), True),
                       (("pin", "u_reset.u_core_dec_sync.stage[1]", "QN"), True),
                       (("pin", "u_reset.u_core_sync.stage[1]", "QN"), False),
                       (("pin", "u_reset.u_core_dmp_sync.stage[1]", "QN"), False)):
        value = generator.getrandbits(WIDTH) & ~half
        leaves[leaf] = value | half if ones else value
    leaves[("port", "scan_en")] = 0
    return leaves


if COMPARING:
    compared = Netlist(compared_path)
    patched = Netlist(patched_path)
    compared_ends = compared.endpoints()
    patched_ends = patched.endpoints()
    differing = set()
    for seed in (21, 22):
        generator = random.Random(seed)
        leaves = reset_cycle_leaves(generator)
        differing |= set(compare(Simulation(compared, leaves, generator), Simulation(patched, leaves, generator),
                                 compared_ends, patched_ends))
    missing = sorted(key for key in patched_ends if key not in compared_ends)
    print(f"eco1_patch: {compared_path} against {patched_path}: {len(patched_ends)} endpoints, "
          f"{len(differing)} differ, {len(missing)} missing")
    for key in sorted(differing)[:20] + missing[:20]:
        print(f"  differs {':'.join(key[1:])}")
    sys.exit(1 if differing or missing else 0)

released = Netlist(released_path)
patched = Netlist(patched_path)
layout = Netlist(layout_path)
released_ends = released.endpoints()
patched_ends = patched.endpoints()

generator = random.Random(1)
leaves = reset_cycle_leaves(generator)
released_sim = Simulation(released, leaves, generator)
patched_sim = Simulation(patched, leaves, generator)
for net in list(released.driver):
    released_sim.value(net)
for net in list(patched.driver):
    patched_sim.value(net)

# The layout's repair can give a released net name another function (an
# inverter moved across it), so a released net is taken only where the
# layout's net of that name has the same value
layout_sim = Simulation(layout, leaves, generator)
original_sim = released_sim


def same_in_layout(net):
    return (net in layout.driver and layout.driver[net] == released.driver.get(net)
            and layout_sim.value(net) == original_sim.values[net])


new_registers = sorted({key[1] for key in patched_ends if key not in released_ends})
dropped = sorted({key[1] for key in released_ends if key not in patched_ends})
changed = compare(released_sim, patched_sim, released_ends, patched_ends)
print(f"endpoints {len(patched_ends)}, changed {len(changed)}, new registers {len(new_registers)}, "
      f"released only {len(dropped)}")
for name in dropped:
    print(f"  released only {name}")

# ============================================================================
# Nets driven anew
# ============================================================================

released_values = set(released_sim.values.values())
unmatched = [net for net, value in patched_sim.values.items()
             if patched.leaf(net) is None and value not in released_values]


def fanout_nets(net):
    found = set()
    queue = [net]
    while queue:
        top = queue.pop()
        for name, _ in released.loads.get(top, []):
            master, connections = released.cells[name]
            if SEQUENTIAL.match(master) or master.startswith("fake"):
                continue
            for pin, out in connections.items():
                if is_output(master, pin) and out not in found:
                    found.add(out)
                    queue.append(out)
    return found


def feeding(endpoints):
    counts = defaultdict(int)
    for key in sorted(endpoints):
        seen = set()
        queue = [released_ends[key][2]]
        while queue:
            net = queue.pop()
            if net in seen or released.leaf(net) is not None:
                continue
            seen.add(net)
            counts[net] += 1
            name = released.driver[net][0]
            master, connections = released.cells[name]
            queue.extend(other for pin, other in connections.items() if not is_output(master, pin))
    return counts


# Each pass tries the released nets that feed the most changed endpoints,
# nearest the endpoints first among equals, and keeps a new driver only
# where it makes endpoints agree and breaks none
drives = []
remaining = set(changed)
tried = set()
ends_of_net = defaultdict(list)
for key, (_, _, net) in released_ends.items():
    ends_of_net[net].append(key)
for attempt in range(4):
    counts = feeding(remaining)
    order = sorted((net for net in counts if counts[net] >= 2 and net not in tried
                    and same_in_layout(net)), key=lambda net: (-counts[net], net))
    improved = False
    for net in order[:30]:
        tried.add(net)
        value = released_sim.values[net]
        candidates = sorted(unmatched, key=lambda other: bin(patched_sim.values[other] ^ value).count("1"))[:2]
        behind = fanout_nets(net) | {net}
        reached = {key for other in behind for key in ends_of_net.get(other, [])}
        for candidate in candidates:
            preset = dict(released_sim.values)
            for stale_net in behind:
                preset.pop(stale_net, None)
            preset[net] = patched_sim.values[candidate]
            trial = Simulation(released, leaves, generator, preset)
            still = (remaining - reached) | set(compare(trial, patched_sim, released_ends, patched_ends, reached))
            if len(still) < len(remaining) and not (still - remaining):
                print(f"net {net} driven as {candidate}: {len(remaining) - len(still)} endpoints agree")
                drives.append([net, candidate])
                remaining = still
                released_sim = trial
                improved = True
                break
        if improved or not remaining:
            break
    if not improved or not remaining:
        break
print(f"endpoints still changed after new drivers: {len(remaining)}")

# Released nets that the layout still drives from the same gate, by the
# cone behind them. Nets behind a net driven anew are left out, since their
# cones have changed and a cone that reads one could close a loop.
stale = set()
for net, _ in drives:
    stale |= fanout_nets(net) | {net}
by_shape = {}
for net in released_sim.values:
    if released.leaf(net) is not None or net in stale or not same_in_layout(net):
        continue
    by_shape.setdefault(original_sim.shapes[net], net)


def reusable(net):
    """A released net with the same cone as a patched one, or None."""
    return by_shape.get(patched_sim.shapes[net])


# ============================================================================
# Cones
# ============================================================================

cells = {}
nets = {}
rewires = []
released_names = {register_key(name): name for name in released.cells}
driven = {candidate: net for net, candidate in drives}


def key_name(key):
    return re.sub(r"[^A-Za-z0-9]+", "_", key).strip("_")


def resolve(net):
    leaf = patched.leaf(net)
    if leaf is not None and leaf[0] == "alias":
        return resolve(leaf[1])
    if leaf is not None:
        if leaf[0] == "const":
            return ["const", leaf[1]]
        if leaf[0] == "port":
            return ["port", net]
        if leaf[0] == "undriven":
            fail(f"undriven net {net} in a changed cone")
        if leaf[1] in new_registers:
            return ["new", f"eco1_{key_name(leaf[1])}_{leaf[2].lower()}"]
        if leaf[1] not in released_names:
            fail(f"cone leaf {leaf[1]} exists only in the patched netlist")
        return ["pin", released_names[leaf[1]], leaf[2]]
    if net in driven:
        return ["net", driven[net]]
    match = reusable(net)
    if match is not None:
        return ["net", match]
    if net not in nets:
        nets[net] = f"eco1_net_{len(nets)}"
        copy_gate(patched.driver[net][0])
    return ["new", nets[net]]


def copy_gate(name, output_reference=None):
    if name in cells:
        return
    master, connections = patched.cells[name]
    cell_name = f"eco1_cell_{len(cells)}"
    cells[name] = None
    pins = []
    for pin, net in sorted(connections.items()):
        if is_output(master, pin):
            if output_reference is not None:
                pins.append([pin, output_reference])
            else:
                if net not in nets:
                    nets[net] = f"eco1_net_{len(nets)}"
                pins.append([pin, ["new", nets[net]]])
        else:
            pins.append([pin, resolve(net)])
    cells[name] = [cell_name, master, pins]


# A net driven anew keeps its name and loads; its released driver goes
redrives = []
for net, candidate in drives:
    name, pin = layout.driver[net]
    redrives.append([name, pin, net])
    del driven[candidate]
    copy_gate(patched.driver[candidate][0], ["net", net])
    driven[candidate] = net

for key in sorted(remaining):
    if key[0] == "port":
        fail(f"output port {key[1]} changes, which is not rewired")
    name, pin, _ = released_ends[key]
    rewires.append([name, pin, resolve(patched_ends[key][2])])

registers = []
for key in new_registers:
    name = next(cell for cell in patched.cells if register_key(cell) == key)
    master, connections = patched.cells[name]
    pins = []
    for pin, net in sorted(connections.items()):
        if is_output(master, pin):
            pins.append([pin, ["new", f"eco1_{key_name(key)}_{pin.lower()}"]])
        elif pin != "CLK":
            pins.append([pin, resolve(net)])
    clock = connections["CLK"]
    peers = set()
    seen = set()
    queue = [connections["D"]]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = patched.leaf(net)
        if leaf is None:
            cell = patched.driver[net][0]
            queue.extend(other for pin_name, other in patched.cells[cell][1].items()
                         if not is_output(patched.cells[cell][0], pin_name))
        elif leaf[0] == "pin" and leaf[1] in released_names:
            peer = next(cell for cell in patched.cells if register_key(cell) == leaf[1])
            if patched.cells[peer][0].startswith("DFF") and patched.cells[peer][1].get("CLK") == clock:
                peers.add(released_names[leaf[1]])
    if not peers:
        fail(f"no released flop on the clock of {name} feeds it")
    registers.append([name, master, pins, sorted(peers)])

# ============================================================================
# Output
# ============================================================================


def tcl(item):
    if isinstance(item, list):
        return "{" + " ".join(tcl(part) for part in item) + "}"
    return "{" + str(item) + "}"


def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def for_layout(item):
    if isinstance(item, list):
        if item and item[0] in ("pin", "net", "port") and len(item) >= 2:
            return [item[0], layout_name(item[1])] + item[2:]
        return [for_layout(part) for part in item]
    return item


with open(out_path, "w") as out:
    out.write("# Generated by scripts/eco1_patch.py: the netlist change of ECO 1\n\n")
    sections = (("eco1_registers", [[layout_name(r[0]), r[1], for_layout(r[2]), [layout_name(p) for p in r[3]]]
                                    for r in registers]),
                ("eco1_cells", [[c[0], c[1], for_layout(c[2])] for c in cells.values()]),
                ("eco1_rewires", [[layout_name(r[0]), r[1], for_layout(r[2])] for r in rewires]),
                ("eco1_redrives", [[layout_name(r[0]), r[1], layout_name(r[2])] for r in redrives]))
    for title, items in sections:
        out.write(f"set {title} {{\n")
        for item in items:
            out.write(f"    {tcl(item)}\n")
        out.write("}\n\n")

# ============================================================================
# Edited released netlist
# ============================================================================


def verilog(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def net_text(reference):
    kind = reference[0]
    if kind == "const":
        return f"1'b{reference[1]}"
    if kind == "pin":
        return verilog(released.cells[reference[1]][1][reference[2]])
    return verilog(reference[1])


edits = defaultdict(dict)
for name, pin, reference in rewires:
    edits[name][pin] = net_text(reference)
dead = []
for name, pin, net in redrives:
    synth_name = released.driver[net][0]
    dead_net = f"eco1_dead_{len(dead)}"
    edits[synth_name][pin] = dead_net
    dead.append(dead_net)
text = open(released_path).read()


def rewrite(found):
    name = identifier(found[2])
    if name not in edits:
        return found[0]
    master, connections = released.cells[name]
    if any("[" in pin for pin in connections):
        fail(f"bus pins of {name} are not rewritten")
    pins = [f"    .{pin}({edits[name].get(pin, verilog(net))})" for pin, net in connections.items()]
    return f"  {master} {verilog(name)} (\n" + ",\n".join(pins) + "\n  );"


text = re.sub(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", rewrite, text,
              flags=re.M | re.S)
new_nets = sorted(set(nets.values()) | set(dead)
                  | {pin[1][1] for register in registers for pin in register[2] if pin[1][0] == "new"})
first_wire = text.index("\n  wire ")
text = text[:first_wire] + "".join(f"\n  wire {verilog(net)};" for net in new_nets) + text[first_wire:]
added = []
for name, master, pins in cells.values():
    added.append(f"  {master} {name} (" + ", ".join(f".{pin}({net_text(ref)})" for pin, ref in pins) + ");")
for name, master, pins, peers in registers:
    clock = released.cells[peers[0]][1]["CLK"]
    added.append(f"  {master} {verilog(name)} (" + ", ".join(
        [f".{pin}({net_text(ref)})" for pin, ref in pins] + [f".CLK({verilog(clock)})"]) + ");")
text = text.replace("endmodule", "\n".join(added) + "\nendmodule")
open(edited_path, "w").write(text)

# ============================================================================
# Check by new random runs
# ============================================================================

edited = Netlist(edited_path)
generator = random.Random(7)
leaves = reset_cycle_leaves(generator)
edited_sim = Simulation(edited, leaves, generator)
check_sim = Simulation(patched, leaves, generator)
edited_ends = edited.endpoints()
still = compare(edited_sim, check_sim, edited_ends, patched_ends)
missing = sorted(key for key in patched_ends if key not in edited_ends)

print(f"nets driven anew: {len(redrives)}")
for name, pin, net in redrives:
    print(f"  {net} from {name}/{pin}")
print(f"gates copied: {len(cells)}")
print(f"released pins rewired: {len(rewires)}")
for name, pin, _ in rewires:
    print(f"  rewired {name}/{pin}")
print(f"registers added: {len(registers)}")
for register in registers:
    print(f"  added {register[0]}")
print(f"endpoints differing after the edit: {len(still)}, missing: {len(missing)}")
if still or missing:
    for key in (still + missing)[:20]:
        print(f"  differs {':'.join(key[1:])}")
    fail("the edited netlist differs from the patched one in new random runs")
