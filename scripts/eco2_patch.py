#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_patch.py : netlist change of ECO 2 on the release-1.1 layout
# ----------------------------------------------------------------------------
"""Usage: eco2_patch.py RELEASED.v PATCHED.v LAYOUT.v POINTS.txt LIBRARY_DIR LEF_DIR OUT.tcl EDITED.v
       eco2_patch.py --compare NETLIST.v PATCHED.v LIBRARY_DIR LEF_DIR

RELEASED.v is the synthesis of the release-1.1 RTL, PATCHED.v that of the
twice-patched RTL, LAYOUT.v the netlist of the release-1.1 layout, and
POINTS.txt the equivalence checker's list of next states and outputs that
differ between the two syntheses: the changed endpoints. The syntheses are
also simulated from the same random values at every register, macro output
and port, and every endpoint whose value differs there must be listed. The
layout netlist must agree with the release-1.1 synthesis at every endpoint
that both hold.

The layout netlist is release 1.0's synthesis after layout and ECO 1, so its
gates and nets share no names with either synthesis. The edits are
therefore made on the layout netlist itself. A patched net is taken from
the layout where a layout net has the same cone, compared with buffers
passed through, inverter pairs cancelled, drive strength and threshold
flavour ignored and swappable pins sorted. Everything else is copied from
the patched synthesis, down to registers, ports and such layout nets. A
match by value alone is taken only for a reset copy, a net whose cone reads
nothing but reset ports, synchronizer stages and scan_mode: its few leaves
take every combination in the random values, so equal values are equal
functions.

Released nets keep their drivers: each changed endpoint is rewired to a
copy of its cone, since a net driven anew changes every endpoint behind it
and random values alone cannot show that those still agree. Only a changed
output port is driven anew, ahead of its port buffers. New loads on the
core's reset copies hang on a buffer of their own, so that the released
reset nets gain one pin only.

The edits go to OUT.tcl for the layout, and EDITED.v is the layout netlist
with the same edits, for the equivalence check. The edited netlist is
simulated again from new random values and must agree with the patched one
at every endpoint, ahead of the equivalence proof. With --compare, a netlist of the changed layout is
simulated in the same way against the patched one."""

import gzip
import hashlib
import itertools
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

COMPARING = sys.argv[1:2] == ["--compare"]
if COMPARING:
    compared_path, patched_path, library_dir, lef_dir = sys.argv[2:6]
else:
    released_path, patched_path, layout_path, points_path, library_dir, lef_dir, out_path, edited_path = sys.argv[1:9]

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
FLAVOUR = re.compile(r"_ASAP7_75t_[A-Z]+$")
DRIVE = re.compile(r"x(p\d+|\d+(p\d+)?)f?$")
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_64x256.lef"]
RESET_PORTS = ("rst_core_n", "rst_dmp_n", "rst_dec_n")
RESET_BUFFER = "BUFx2_ASAP7_75t_R"
TIE_CELLS = {"0": ("TIELOx1_ASAP7_75t_R", "L"), "1": ("TIEHIx1_ASAP7_75t_R", "H")}
DETECTION_SEEDS = (2, 3, 4, 5, 6)
CHECK_SEEDS = (7, 8)
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit(f"eco2_patch: FAIL: {message}")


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
expressions = defaultdict(dict)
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
            expressions[cell][pin] = expression
if not functions:
    fail(f"no cell functions read from {library_dir}")


# Cell kinds for comparing cones: sizes of one function share a kind, and
# pins that can be swapped without changing any output form one class
def truth_columns(count):
    size = 1 << count
    mask = (1 << size) - 1
    return [sum(1 << row for row in range(size) if row >> index & 1) for index in range(count)], mask


kinds = {}
swappable = {}
for cell, outputs in expressions.items():
    inputs = sorted({pin for expression in outputs.values()
                     for pin in re.findall(r"[A-Za-z_]\w*", expression) if pin != "MASK"})
    if len(inputs) > 8:
        continue
    columns, mask = truth_columns(len(inputs))

    def table(order):
        environment = dict(zip(order, columns))
        environment["MASK"] = mask
        return tuple(sorted((pin, eval(functions[cell][pin], {}, environment) & mask) for pin in outputs))

    base = table(inputs)
    classes = []
    for pin in inputs:
        for group in classes:
            order = [pin if other == group[0] else group[0] if other == pin else other for other in inputs]
            if table(order) == base:
                group.append(pin)
                break
        else:
            classes.append([pin])
    swappable[cell] = {pin: tuple(group) for group in classes for pin in group}
    kinds[cell] = (DRIVE.sub("", cell), tuple(sorted(expressions[cell].items())))


def cell_kind(master):
    cell = FLAVOUR.sub("", master)
    return kinds.get(cell, (cell,))


def is_buffer(master):
    outputs = expressions.get(FLAVOUR.sub("", master), {})
    return len(outputs) == 1 and list(outputs.values())[0] == "A"


def is_inverter(master):
    outputs = expressions.get(FLAVOUR.sub("", master), {})
    return len(outputs) == 1 and list(outputs.values())[0] in ("~A", "(~A)")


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


def is_register(master):
    return bool(SEQUENTIAL.match(master)) or master.startswith("fake")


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
            if master.startswith(("FILLER", "TAPCELL")):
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
        self.registers = {register_key(name): name for name, (master, _) in self.cells.items()
                          if is_register(master)}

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
        if is_register(master):
            return ("pin", register_key(name), pin)
        return None

    def endpoints(self):
        """Inputs of registers and macros, and output ports, in functional
        mode: scan enable low, so scan inputs, scan enables and scan outputs
        are left out."""
        found = {}
        for name, (master, connections) in self.cells.items():
            if not is_register(master):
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
    """Values of every net from shared random leaves, and a hash of the cone
    that sizes, flavours, buffers, inverter pairs and pin order leave alone."""

    def __init__(self, netlist, leaves, seed, preset=None):
        self.netlist = netlist
        self.leaves = leaves
        self.seed = seed
        self.values = dict(preset or {})
        self.shapes = {}

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return MASK if leaf[1] == "1" else 0
        if leaf[0] == "undriven":
            return 0
        if leaf not in self.leaves:
            # Drawn from the leaf's own name, so that every netlist sees the
            # same value whatever order it reads its leaves in
            self.leaves[leaf] = random.Random(f"{self.seed}/{leaf!r}").getrandbits(WIDTH)
        return self.leaves[leaf]

    def shape(self, master, out_pin, inputs):
        if is_buffer(master):
            return self.shapes.get(inputs["A"], inputs["A"])
        if is_inverter(master):
            inner = self.shapes.get(inputs["A"], inputs["A"])
            return inner[1:] if inner.startswith("~") else "~" + inner
        classes = swappable.get(FLAVOUR.sub("", master), {})
        pins = defaultdict(list)
        for pin, net in inputs.items():
            pins[classes.get(pin, (pin,))].append(self.shapes.get(net, net))
        return hashlib.sha1(repr((cell_kind(master), out_pin, sorted(
            (group, sorted(shapes)) for group, shapes in pins.items()))).encode()).hexdigest()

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
            self.shapes[top] = self.shape(master, out_pin, inputs)
            environment = {pin: values[net] for pin, net in inputs.items()}
            environment["MASK"] = MASK
            values[top] = eval(functions[FLAVOUR.sub("", master)][out_pin], {}, environment) & MASK
            stack.pop()
        return values[net]


def compare(first_sim, second_sim, first_ends, second_ends, keys=None):
    changed = []
    for key, (_, _, net) in second_ends.items():
        if keys is not None and key not in keys:
            continue
        if key in first_ends:
            if first_sim.value(first_ends[key][2]) != second_sim.value(net):
                changed.append(key)
    return sorted(changed)


# Half of the runs are drawn in the first core cycle of a decoder-side
# reset, with the core out of reset, where ECO 1 acts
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


def differing(first, second, seeds):
    first_ends, second_ends = first.endpoints(), second.endpoints()
    found = set()
    for seed in seeds:
        leaves = reset_cycle_leaves(random.Random(seed))
        found |= set(compare(Simulation(first, leaves, seed), Simulation(second, leaves, seed),
                             first_ends, second_ends))
    return sorted(found)


if COMPARING:
    compared = Netlist(compared_path)
    patched = Netlist(patched_path)
    patched_ends = patched.endpoints()
    compared_ends = compared.endpoints()
    found = differing(compared, patched, (21, 22))
    missing = sorted(key for key in patched_ends if key not in compared_ends)
    print(f"eco2_patch: {compared_path} against {patched_path}: {len(patched_ends)} endpoints, "
          f"{len(found)} differ, {len(missing)} missing")
    for key in found[:20] + missing[:20]:
        print(f"  differs {':'.join(key[1:])}")
    sys.exit(1 if found or missing else 0)

released = Netlist(released_path)
patched = Netlist(patched_path)
layout = Netlist(layout_path)
released_ends = released.endpoints()
patched_ends = patched.endpoints()
layout_ends = layout.endpoints()

leaves = reset_cycle_leaves(random.Random(1))
released_sim = Simulation(released, leaves, 1)
patched_sim = Simulation(patched, leaves, 1)
layout_sim = Simulation(layout, leaves, 1)
for net in list(patched.driver):
    patched_sim.value(net)
for net in list(layout.driver):
    layout_sim.value(net)
original_sim = layout_sim

# A register that the layout holds and the release-1.1 synthesis dropped
# (release 1.0's u_field_addr_gen.u_map.m_tail[100], held at a constant) is
# not new
new_registers = sorted({key[1] for key in patched_ends if key not in released_ends and key not in layout_ends})
dropped = sorted({key[1] for key in released_ends if key not in patched_ends})
# A change that acts only in rare states shows in few random values. The
# equivalence checker's list of differing next states (POINTS.txt) is
# therefore the list of changed endpoints, and every endpoint that the
# random runs find changed must be on it.
simulated = sorted(set(compare(released_sim, patched_sim, released_ends, patched_ends))
                   | set(differing(released, patched, DETECTION_SEEDS)))
listed = set()
for line in open(points_path):
    point = line.strip()
    if not point:
        continue
    name, kind = point.rsplit(":", 1) if ":" in point else (point, "")
    if kind == "data":
        keys = [("pin", register_key(name), "D")]
    elif kind == "clear or preset":
        # the checker names both asynchronous pins of a register as one point
        keys = [("pin", register_key(name), pin) for pin in ("RESETN", "SETN")]
    elif not kind and point in patched.outputs:
        keys = [("port", point)]
    else:
        fail(f"the point {point} names no register input or output port")
    for key in keys:
        if key in released_ends and key in patched_ends:
            listed.add(key)
unlisted = sorted(set(simulated) - listed)
for key in unlisted[:20]:
    print(f"  changed in random runs, not listed: {':'.join(key[1:])}")
if unlisted:
    fail(f"{len(unlisted)} endpoints changed in random runs are not on the list of differing points")
changed = sorted(listed)
print(f"endpoints {len(patched_ends)}, changed {len(changed)} ({len(simulated)} in random runs), "
      f"new registers {len(new_registers)}, release-1.1 only {len(dropped)}")
for name in dropped:
    print(f"  release-1.1 only {name}")

# The layout must be the release-1.1 netlist. Registers that only the
# layout and the patched netlist hold add their own changed endpoints: each
# one whose cone differs in structure, so that one left out is equal by
# construction.
unlike = compare(layout_sim, released_sim, layout_ends, released_ends)
absent = sorted(key for key in released_ends if key not in layout_ends)
print(f"layout against release 1.1: {len(unlike)} endpoints differ, {len(absent)} missing")
if unlike or absent:
    for key in (unlike + absent)[:20]:
        print(f"  differs {':'.join(key[1:])}")
    fail("the layout netlist is not the release-1.1 netlist")


def cone_shape(simulation, net):
    simulation.value(net)
    return simulation.shapes.get(net, net)


shared_only = sorted(key for key in layout_ends if key in patched_ends and key not in released_ends)
layout_only = [key for key in shared_only
               if cone_shape(layout_sim, layout_ends[key][2]) != cone_shape(patched_sim, patched_ends[key][2])]
unexplained = sorted(key for key in set(compare(layout_sim, patched_sim, layout_ends, patched_ends))
                     | set(differing(layout, patched, DETECTION_SEEDS))
                     if key in shared_only and key not in layout_only)
if unexplained:
    fail(f"{len(unexplained)} layout-only endpoints of equal structure differ in value")
print(f"layout-only endpoints: {len(shared_only)}, {len(layout_only)} of another structure")
changed = sorted(set(changed) | set(layout_only))

# An endpoint may read a dropped register through logic that its value does
# not depend on, so it is not on the list. It takes the patched cone too,
# or the register could not go.
readers = set()
for key in dropped:
    if key not in layout.registers:
        continue
    master, connections = layout.cells[layout.registers[key]]
    queue = [net for pin, net in connections.items() if is_output(master, pin)]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in layout.outputs:
            readers.add(("port", net))
        for name, pin in layout.loads.get(net, []):
            load_master, load_connections = layout.cells[name]
            if is_register(load_master):
                readers.add(("pin", register_key(name), pin))
                continue
            queue.extend(other for other_pin, other in load_connections.items() if is_output(load_master, other_pin))
readers = sorted(key for key in readers if key in patched_ends and key in layout_ends and key[1] not in dropped)
print(f"endpoints that read a dropped register: {len(readers)}, {len(set(readers) - set(changed))} not changed")
changed = sorted(set(changed) | set(readers))
for key in changed:
    print(f"  changed {':'.join(key[1:])}{'' if key in released_ends else ' (layout only)'}")

# ============================================================================
# Reset copies
# ============================================================================

# Nets that carry a reset pin's level into the core: the reset ports, the
# synchronizer stages that they clear, the gates that read a reset port and
# scan_mode (the scan bypass of each reset copy, merged into whatever logic
# synthesis joined to it), and the buffers and inverters behind each
def through_buffers(net):
    found = {net}
    queue = [net]
    while queue:
        top = queue.pop()
        for name, _ in layout.loads.get(top, []):
            master, connections = layout.cells[name]
            if is_buffer(master) or is_inverter(master):
                for pin, out in connections.items():
                    if is_output(master, pin) and out not in found:
                        found.add(out)
                        queue.append(out)
    return found


reset_nets = set()
ports_reached = defaultdict(set)
for port in RESET_PORTS + ("scan_mode",):
    for net in through_buffers(port):
        if port != "scan_mode":
            reset_nets.add(net)
        for name, _ in layout.loads.get(net, []):
            ports_reached[name].add(port)
for name, ports in ports_reached.items():
    master, connections = layout.cells[name]
    if "scan_mode" in ports and ports & set(RESET_PORTS) and not is_register(master):
        for pin, net in connections.items():
            if is_output(master, pin):
                reset_nets |= through_buffers(net)
# The synchronizer stages that a reset port clears drive the copies too
for name, (master, connections) in layout.cells.items():
    if is_register(master) and any(connections.get(pin) in reset_nets for pin in ("RESETN", "SETN")):
        for pin, net in connections.items():
            if is_output(master, pin):
                reset_nets |= through_buffers(net)
print(f"reset nets in the layout: {len(reset_nets)}")

# The bounded reset paths end at output ports. A new load reads a reset
# level from a net of the same cone, and the layout stage picks among them
# by the slack of the bounded paths through each: nets outside the output
# ports' cones first, then those with the fewest loads.
port_cones = set()
queue = [port for port in layout.outputs if not port.startswith("scan_out")]
while queue:
    net = queue.pop()
    if net in port_cones:
        continue
    port_cones.add(net)
    if net in layout.aliases:
        queue.append(layout.aliases[net])
    if layout.leaf(net) is not None or net not in layout.driver:
        continue
    master, connections = layout.cells[layout.driver[net][0]]
    queue.extend(other for pin, other in connections.items() if not is_output(master, pin))


def reset_shape(net):
    return original_sim.shapes.get(net, repr(layout.leaf(net)))


def reset_taps_for(net):
    same = [other for other in reset_nets if reset_shape(other) == reset_shape(net)]
    return sorted(same, key=lambda other: (other in port_cones, len(layout.loads.get(other, [])), other))[:12]


# ============================================================================
# Reset copies by function
# ============================================================================

# Synthesis may merge a reset copy (a reset level, its synchronizer stage and
# scan_mode) into other gates in either netlist, so a new copy often has no
# released net of the same structure while one of the same function exists
# off the bounded paths. Such nets are matched by value over their leaves.
RESET_COPY_LEAVES = 8
reset_leaves = {("port", port) for port in RESET_PORTS + ("scan_mode",)}
reset_leaves |= {layout.leaf(net) for net in reset_nets
                 if layout.leaf(net) is not None and layout.leaf(net)[0] == "pin"}


def covers(support, simulation):
    """Whether the random values hold every combination of these leaves."""
    columns = [simulation.leaf_value(leaf) for leaf in support]
    for row in range(1 << len(columns)):
        found = MASK
        for index, column in enumerate(columns):
            found &= column if row >> index & 1 else ~column & MASK
            if not found:
                return False
    return True


def reset_supports(netlist):
    """Leaves of every combinational net whose cone reads reset leaves alone."""
    supports = {}
    queue = []
    for net in set(netlist.driver) | netlist.inputs:
        leaf = netlist.leaf(net)
        if leaf is not None and leaf in reset_leaves:
            supports[net] = frozenset([leaf])
            queue.append(net)
    while queue:
        net = queue.pop()
        for name, _ in netlist.loads.get(net, []):
            master, connections = netlist.cells[name]
            if is_register(master):
                continue
            inputs = [other for pin, other in connections.items() if not is_output(master, pin)]
            if any(other not in supports for other in inputs):
                continue
            support = frozenset().union(*(supports[other] for other in inputs))
            for pin, other in connections.items():
                if is_output(master, pin) and other not in supports:
                    supports[other] = support
                    queue.append(other)
    return {net: support for net, support in supports.items()
            if len(support) <= RESET_COPY_LEAVES and support - {("port", "scan_mode")}}


reset_copies = defaultdict(list)
for net, support in reset_supports(layout).items():
    if net in layout.driver and layout.leaf(net) is None and covers(support, layout_sim):
        reset_copies[(support, layout_sim.value(net))].append(net)
patched_supports = reset_supports(patched)
print(f"reset copies in the layout: {sum(len(nets) for nets in reset_copies.values())} nets "
      f"of {len(reset_copies)} functions")


def reset_copy_taps(net):
    """Released nets of the same function as a patched reset copy."""
    support = patched_supports.get(net)
    if support is None or not covers(support, patched_sim):
        return []
    same = reset_copies.get((support, patched_sim.value(net)), [])
    return sorted(same, key=lambda other: (other in port_cones, len(layout.loads.get(other, [])), other))[:12]


# Layout nets by their cone, for reuse
by_shape = {}
for net in sorted(original_sim.values):
    if layout.leaf(net) is not None:
        continue
    by_shape.setdefault(original_sim.shapes[net], net)


def reusable(net):
    """A layout net with the same cone as a patched one, or None."""
    return by_shape.get(patched_sim.shapes[net])


# The edit is built for the changed endpoints, and checked from new random
# values
def build_edit(pending, check_seeds):
    # ============================================================================
    # Cones
    # ============================================================================

    cells = {}
    nets = {}
    rewires = []
    unchanged = []
    redrives = []
    reset_taps = {}


    def key_name(key):
        return re.sub(r"[^A-Za-z0-9]+", "_", key).strip("_")


    def layout_net(net):
        """A reference to a layout net; a reset net is read through a buffer."""
        if net not in reset_nets:
            return ["port", net] if net in layout.inputs else ["net", net]
        shape = reset_shape(net)
        if shape not in reset_taps:
            output = f"eco2_reset_net_{len(reset_taps)}"
            reset_taps[shape] = output
            candidates = reset_taps_for(net)
            cells[("reset", shape)] = [f"eco2_reset_buffer_{len(reset_taps) - 1}", RESET_BUFFER,
                                       [["A", ["tap"] + candidates], ["Y", ["new", output]]]]
            print(f"  reset net {net} read by {output} from one of {len(candidates)}, "
                  f"{sum(1 for other in candidates if other in port_cones)} in output port cones")
        return ["new", reset_taps[shape]]


    def constant(level):
        master, pin = TIE_CELLS[level]
        if ("tie", level) not in cells:
            cells[("tie", level)] = [f"eco2_tie_{level}", master, [[pin, ["new", f"eco2_tie_net_{level}"]]]]
        return ["new", f"eco2_tie_net_{level}"]


    def resolve(net):
        leaf = patched.leaf(net)
        if leaf is not None and leaf[0] == "alias":
            return resolve(leaf[1])
        if leaf is not None:
            if leaf[0] == "const":
                return constant(leaf[1])
            if leaf[0] == "port":
                return layout_net(net)
            if leaf[0] == "undriven":
                fail(f"undriven net {net} in a changed cone")
            if leaf[1] in new_registers:
                return ["new", f"eco2_{key_name(leaf[1])}_{leaf[2].lower()}"]
            if leaf[1] not in layout.registers:
                fail(f"cone leaf {leaf[1]} exists only in the patched netlist")
            name = layout.registers[leaf[1]]
            if leaf[2] not in layout.cells[name][1]:
                fail(f"the layout's {name} has no pin {leaf[2]}")
            return layout_net(layout.cells[name][1][leaf[2]])
        match = reusable(net)
        if match is not None:
            return layout_net(match)
        candidates = reset_copy_taps(net)
        if candidates:
            key = ("copy", patched_supports[net], patched_sim.value(net))
            if key not in reset_taps:
                output = f"eco2_reset_net_{len(reset_taps)}"
                reset_taps[key] = output
                cells[("reset", key)] = [f"eco2_reset_buffer_{len(reset_taps) - 1}", RESET_BUFFER,
                                         [["A", ["tap"] + candidates], ["Y", ["new", output]]]]
                print(f"  reset copy {net} read by {output} from one of {len(candidates)}, "
                      f"{sum(1 for other in candidates if other in port_cones)} in output port cones")
            return ["new", reset_taps[key]]
        if net not in nets:
            nets[net] = f"eco2_net_{len(nets)}"
            copy_gate(patched.driver[net][0])
        return ["new", nets[net]]


    def copy_gate(name, output_reference=None):
        if name in cells:
            return
        master, connections = patched.cells[name]
        cell_name = f"eco2_cell_{len(cells)}"
        cells[name] = None
        pins = []
        for pin, net in sorted(connections.items()):
            if is_output(master, pin):
                if output_reference is not None:
                    pins.append([pin, output_reference])
                else:
                    if net not in nets:
                        nets[net] = f"eco2_net_{len(nets)}"
                    pins.append([pin, ["new", nets[net]]])
            else:
                pins.append([pin, resolve(net)])
        cells[name] = [cell_name, master, pins]


    # An output port that changes is driven anew ahead of its port buffers
    for key in sorted(key for key in pending if key[0] == "port"):
        net = key[1]
        while net in layout.driver:
            name, pin = layout.driver[net]
            master, connections = layout.cells[name]
            if not is_buffer(master) or len(layout.loads.get(connections["A"], [])) != 1:
                break
            net = connections["A"]
        if net not in layout.driver:
            fail(f"output port {key[1]} has no gate to drive it anew")
        redrives.append([*layout.driver[net], net])
        source = patched.driver.get(key[1])
        if source is not None and not is_register(patched.cells[source[0]][0]):
            copy_gate(source[0], ["net", net])
        else:
            cells[("port", net)] = [f"eco2_port_buffer_{len(cells)}", RESET_BUFFER,
                                    [["A", resolve(key[1])], ["Y", ["net", net]]]]
        pending.discard(key)

    for key in sorted(pending):
        name, pin, net = layout_ends[key]
        reference = resolve(patched_ends[key][2])
        if reference == ["net", net]:
            unchanged.append(key)
            continue
        rewires.append([name, pin, reference])

    registers = []
    for key in new_registers:
        name = patched.registers[key]
        master, connections = patched.cells[name]
        pins = []
        for pin, net in sorted(connections.items()):
            if is_output(master, pin):
                pins.append([pin, ["new", f"eco2_{key_name(key)}_{pin.lower()}"]])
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
            elif leaf[0] == "pin" and leaf[1] in layout.registers:
                peer = patched.registers[leaf[1]]
                if patched.cells[peer][0].startswith("DFF") and patched.cells[peer][1].get("CLK") == clock:
                    peers.add(layout.registers[leaf[1]])
        # A register fed only by new ones, as in a new pipeline stage, takes
        # the released flops of its own clock net instead
        if not peers:
            peers = {layout.registers[other] for other, peer in patched.registers.items()
                     if other in layout.registers and patched.cells[peer][0].startswith("DFF")
                     and patched.cells[peer][1].get("CLK") == clock}
        if not peers:
            fail(f"no released flop on the clock of {name}")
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
            if item and item[0] == "tap":
                return ["tap"] + [layout_name(name) for name in item[1:]]
            return [for_layout(part) for part in item]
        return item


    with open(out_path, "w") as out:
        out.write("# Generated by scripts/eco2_patch.py: the netlist change of ECO 2\n\n")
        sections = (("eco2_registers", [[layout_name(r[0]), r[1], for_layout(r[2]), [layout_name(p) for p in r[3]]]
                                        for r in registers]),
                    ("eco2_cells", [[c[0], c[1], for_layout(c[2])] for c in cells.values()]),
                    ("eco2_rewires", [[layout_name(r[0]), r[1], for_layout(r[2])] for r in rewires]),
                    ("eco2_redrives", [[layout_name(r[0]), r[1], layout_name(r[2])] for r in redrives]),
                    ("eco2_dropped", [layout_name(layout.registers[key]) for key in dropped if key in layout.registers]))
        for title, items in sections:
            out.write(f"set {title} {{\n")
            for item in items:
                out.write(f"    {tcl(item)}\n")
            out.write("}\n\n")

    # ============================================================================
    # Edited layout netlist
    # ============================================================================


    def verilog(name):
        if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
            return name
        return "\\" + name + " "


    def net_text(reference):
        kind = reference[0]
        if kind == "pin":
            return verilog(layout.cells[reference[1]][1][reference[2]])
        return verilog(reference[1])


    edits = defaultdict(dict)
    for name, pin, reference in rewires:
        edits[name][pin] = net_text(reference)
    dead = []
    for name, pin, net in redrives:
        dead_net = f"eco2_dead_{len(dead)}"
        edits[name][pin] = dead_net
        dead.append(dead_net)
    text = open(layout_path).read()


    def rewrite(found):
        name = identifier(found[2])
        if name not in edits:
            return found[0]
        master, connections = layout.cells[name]
        if any("[" in pin for pin in connections):
            fail(f"bus pins of {name} are not rewritten")
        pins = [f"    .{pin}({edits[name].get(pin, verilog(net))})" for pin, net in connections.items()]
        return f"\n {master} {verilog(name)} (" + ",\n".join(pins) + ");"


    text = re.sub(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", rewrite, text,
                  flags=re.M | re.S)
    new_nets = sorted(set(nets.values()) | set(dead) | set(reset_taps.values())
                      | {pin[1][1] for cell in cells.values() for pin in cell[2] if pin[1][0] == "new"}
                      | {pin[1][1] for register in registers for pin in register[2] if pin[1][0] == "new"})
    first_wire = text.index("\n wire ") if "\n wire " in text else text.index("\n  wire ")
    text = text[:first_wire] + "".join(f"\n wire {verilog(net)};" for net in new_nets) + text[first_wire:]
    added = []
    for name, master, pins in cells.values():
        added.append(f" {master} {name} (" + ", ".join(f".{pin}({net_text(ref)})" for pin, ref in pins) + ");")
    for name, master, pins, peers in registers:
        clock = layout.cells[peers[0]][1]["CLK"]
        added.append(f" {master} {verilog(name)} (" + ", ".join(
            [f".{pin}({net_text(ref)})" for pin, ref in pins] + [f".CLK({verilog(clock)})"]) + ");")
    text = text.replace("endmodule", "\n".join(added) + "\nendmodule")
    open(edited_path, "w").write(text)

    # ============================================================================
    # Check by new random runs
    # ============================================================================

    edited = Netlist(edited_path)
    still = differing(edited, patched, check_seeds)
    edited_ends = edited.endpoints()
    missing = sorted(key for key in patched_ends if key not in edited_ends)

    print(f"nets driven anew: {len(redrives)}")
    for name, pin, net in redrives:
        print(f"  {net} from {name}/{pin}")
    print(f"gates copied: {sum(1 for key in cells if not isinstance(key, tuple))}")
    print(f"reset nets read through a buffer: {len(reset_taps)}")
    print(f"released pins rewired: {len(rewires)}, already on a net of the same cone: {len(unchanged)}")
    for name, pin, _ in rewires:
        print(f"  rewired {name}/{pin}")
    print(f"registers added: {len(registers)}")
    for register in registers:
        print(f"  added {register[0]}")
    print(f"endpoints differing after the edit: {len(still)}, missing: {len(missing)}")
    for key in (still + missing)[:20]:
        print(f"  differs {':'.join(key[1:])}")
    if missing:
        fail("the edited netlist lacks endpoints of the patched one")
    return still


still = build_edit(set(changed), CHECK_SEEDS)
if still:
    fail(f"{len(still)} endpoints of the edited netlist differ from the patched one in random values")
