#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------
"""Checks a DEF of uci_demux against the floorplan of the specification.

Usage: check_floorplan.py LAYOUT.def [--chains FILE]
       check_floorplan.py --self-test
"""

import argparse
import collections
import glob
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
CASES = ROOT / "tests/cases"

# Pins facing the channel, by orientation, for macros whose pins are on the
# west edge of the view
PINS_WEST = {"N", "FS"}
PINS_EAST = {"FN", "S"}

# Lockup latches of the scan chains
LOCKUP = re.compile(r"^DLL")

# ============================================================================
# Inputs
# ============================================================================


def settings():
    """The flow's settings, as written in flow/settings.tcl."""
    found = {}
    for line in (ROOT / "flow/settings.tcl").read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(\S.*?)\s*$", line)
        if match:
            found[match[1]] = match[2].strip("{}")
    return found


def offset_groups():
    """Groups of flow/offsets.tcl as (name, offset, pattern on the clock pin)."""
    groups = []
    for line in (ROOT / "flow/offsets.tcl").read_text().splitlines():
        match = re.match(r"\s*\{(\w+)\s+\{([^}]*)\}\s+(-?[\d.]+)\}", line)
        if match:
            groups.append((match[1], float(match[3]), re.compile(tcl_glob(match[2]))))
    return sorted(groups, key=lambda group: group[1])


def tcl_glob(pattern):
    """A Tcl glob as a regular expression."""
    parts, index = [], 0
    while index < len(pattern):
        character = pattern[index]
        if character == "\\" and index + 1 < len(pattern):
            index += 1
            parts.append(re.escape(pattern[index]))
        elif character == "*":
            parts.append(".*")
        elif character == "?":
            parts.append(".")
        elif character == "[":
            end = pattern.index("]", index)
            parts.append("[" + pattern[index + 1:end] + "]")
            index = end
        else:
            parts.append(re.escape(character))
        index += 1
    return "".join(parts) + "$"


def macro_sizes():
    sizes = {}
    for path in glob.glob(str(LEF_DIR / "*.lef")):
        name = None
        for line in open(path, errors="replace"):
            if match := re.match(r"\s*MACRO\s+(\S+)", line):
                name = match[1]
            elif name and (match := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
                sizes[name] = (float(match[1]), float(match[2]))
                name = None
    return sizes


class Layout:
    """The parts of a DEF that the checks read, in database units."""

    def __init__(self, path):
        self.components, self.pins, self.nets, self.tracks = {}, {}, {}, []
        self.blockages, self.wired_layers, self.special_layers = [], collections.Counter(), collections.Counter()
        self.m7_wires = []
        section, statement = None, []
        with open(path, errors="replace") as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = numbers[:4]
                elif words[0] == "TRACKS":
                    self.tracks.append((words[1], int(words[2]), int(words[4]), int(words[6]), words[8]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(words) > 1:
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section:
                    statement += words
                    if words[-1] == ";":
                        self.take(section, statement)
                        statement = []

    def take(self, section, words):
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = words.index("(") if "(" in words else None
            location = (int(words[place + 1]), int(words[place + 2]), words[place + 4]) if place else None
            self.components[name] = (master, location)
        elif section == "PINS":
            name = words[1]
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                return
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
            location = (int(words[place[0] + 2]), int(words[place[0] + 3])) if place else None
            self.pins[name] = (layer, location)
        elif section == "NETS":
            name = words[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
            self.nets[name] = [(first, second) for first, second in connections if not re.fullmatch(r"-?\d+|\*", first)]
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW") and index + 1 < len(words):
                    self.wired_layers[words[index + 1]] += 1
                    if words[index + 1] == "M7":
                        self.m7_wires.append(" ".join(words[index + 2:index + 12]))
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW") and index + 1 < len(words):
                    self.special_layers[words[index + 1]] += 1
        elif section == "BLOCKAGES":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            self.blockages.append(("PLACEMENT" in words, "SOFT" in words, numbers[:4]))


# ============================================================================
# Checks
# ============================================================================


class Checker:
    def __init__(self, layout, chains):
        self.layout, self.chains_file = layout, chains
        self.settings, self.sizes, self.groups = settings(), macro_sizes(), offset_groups()
        self.faults = collections.defaultdict(list)
        self.figures = {}

    def fault(self, kind, text):
        self.faults[kind].append(text)

    def um(self, value):
        return value / self.layout.dbu

    def box(self, name):
        """Placed outline of a component in database units."""
        master, (x, y, orientation) = self.layout.components[name]
        width, height = (round(side * self.layout.dbu) for side in self.sizes[master])
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        return x, y, x + width, y + height

    def macros(self, master):
        return sorted(name for name, (cell, _) in self.layout.components.items() if cell == master)

    def core(self):
        margin = round(float(self.settings["core_margin"]) * self.layout.dbu)
        x0, y0, x1, y1 = self.layout.die
        return x0 + margin, y0 + margin, x1 - margin, y1 - margin

    def run(self):
        for part in (self.utilization, self.orientation, self.keep_outs, self.pin_sides, self.chains, self.routing_layers):
            part()
        return self.faults

    def utilization(self):
        x0, y0, x1, y1 = self.core()
        width, height = self.um(x1 - x0), self.um(y1 - y0)
        area = 0.0
        for master, location in self.layout.components.values():
            if location and master in self.sizes:
                area += self.sizes[master][0] * self.sizes[master][1]
        used = area / (width * height)
        self.figures.update(core_width_um=width, core_height_um=height, utilization_pct=100 * used)
        aspect = float(self.settings["core_aspect"])
        if abs(height / width - aspect) > 0.01 * aspect:
            self.fault("utilization", f"core is {width:.1f} x {height:.1f} um, not {aspect}:1 with the long side north-south")
        target = float(self.settings["core_utilization"])
        if not target <= used <= target + 0.15:
            self.fault("utilization", f"cells and macros fill {100 * used:.1f}% of the core, outside {100 * target:.0f}% to {100 * target + 15:.0f}%")

    def orientation(self):
        banks = self.macros(self.settings["bank_master"])
        buffers = self.macros(self.settings["accumulation_master"])
        if len(banks) != 16 or len(buffers) != 2:
            self.fault("orientation", f"{len(banks)} banks and {len(buffers)} accumulation buffers, not 16 and 2")
            return
        x0, y0, x1, y1 = self.core()
        channel = float(self.settings["bank_channel"])
        faces = []
        for name in banks:
            left, bottom, right, top = self.box(name)
            orientation = self.layout.components[name][1][2]
            if bottom != y0 and top != y1 and abs(bottom - y0) > 0.1 * self.layout.dbu and abs(top - y1) > 0.1 * self.layout.dbu:
                self.fault("orientation", f"{name} is in neither tier along the north and south core edges")
            if orientation in PINS_WEST:
                faces.append((name, "west", left, bottom))
            elif orientation in PINS_EAST:
                faces.append((name, "east", right, bottom))
            else:
                self.fault("orientation", f"{name} is turned {orientation}, so its pins face neither east nor west")
        for name, side, edge, bottom in faces:
            partner = [other for other, other_side, other_edge, other_bottom in faces
                       if other_side != side and other_bottom == bottom
                       and abs(abs(self.um(other_edge - edge)) - channel) < 1.0
                       and (other_edge > edge) == (side == "east")]
            if not partner:
                self.fault("orientation", f"{name} has no bank facing its {side} pins across a {channel:g} um channel")
        middle = (x0 + x1) / 2
        for name in buffers:
            left, bottom, right, top = self.box(name)
            orientation = self.layout.components[name][1][2]
            if orientation not in PINS_WEST or left < middle:
                self.fault("orientation", f"{name} is not in the east half with its pins facing west ({orientation})")

    def keep_outs(self):
        halo_x = round(float(self.settings["macro_halo_x"]) * self.layout.dbu)
        halo_y = round(float(self.settings["macro_halo_y"]) * self.layout.dbu)
        keep = [(name, self.box(name)) for name, (master, location) in self.layout.components.items()
                if location and master in (self.settings["bank_master"], self.settings["accumulation_master"])]
        inside = []
        for name, (master, location) in self.layout.components.items():
            if not location or master not in self.sizes or master.startswith("fakeram"):
                continue
            x, y, _ = location
            for macro, (left, bottom, right, top) in keep:
                if left - halo_x < x < right + halo_x and bottom - halo_y < y < top + halo_y:
                    inside.append(f"{name} within the halo of {macro}")
                    break
        for text in inside[:5]:
            self.fault("keep_outs", text)
        if len(inside) > 5:
            self.fault("keep_outs", f"{len(inside) - 5} more cells within macro halos")
        soft = [numbers for placement, is_soft, numbers in self.layout.blockages if placement and is_soft]
        if len(soft) < 8:
            self.fault("keep_outs", f"{len(soft)} soft blockages, not one over each of the 8 bank channels")

    def pin_sides(self):
        x0, y0, x1, y1 = self.layout.die
        ports = self.layout.pins

        def side(name):
            layer, location = ports[name]
            if location is None:
                return None
            x, y = location
            distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
            return min(distances, key=distances.get)

        wanted = [(r"dmp_", "west"), (r"(ldpc|polar)_", "east"), (r"(clk_|rst_|scan_)", "south")]
        for name in sorted(ports):
            for pattern, edge in wanted:
                if re.match(pattern, name) and side(name) != edge:
                    self.fault("pin_sides", f"{name} is on the {side(name)} edge, not the {edge}")
        clocks = [ports[name][1][0] for name in ("clk_dmp", "clk_core", "clk_dec") if name in ports and ports[name][1]]
        if len(clocks) == 3 and not clocks[0] < clocks[1] < clocks[2]:
            self.fault("pin_sides", "the clocks are not in the order CLK_DMP, CLK_CORE, CLK_DEC from west to east")
        layers = {ports[name][0] for name in ports} - {None}
        if bad := layers - {"M4", "M5", "M6", "M7"}:
            self.fault("pin_sides", f"pins on layers {sorted(bad)}")

    def chains(self):
        limit = int(self.settings["scan_chain_limit"])
        count = int(self.settings["scan_chain_count"])
        pin_net, loads, outputs, clocks = {}, collections.defaultdict(list), {}, {}
        for net, connections in self.layout.nets.items():
            for first, second in connections:
                if first == "PIN":
                    pin_net[second] = net
                else:
                    loads[net].append((first, second))
                    if second in ("QN", "Q", "Y"):
                        outputs[first] = net
                    elif second == "CLK":
                        clocks[first] = net
        masters = {name: master for name, (master, _) in self.layout.components.items()}

        def next_elements(net):
            """Scan flops and lockup latches that the net reaches, through repair buffers and inverter pairs."""
            found, waiting, seen = [], [net], set()
            while waiting:
                net = waiting.pop()
                if net in seen:
                    continue
                seen.add(net)
                for inst, pin in loads.get(net, []):
                    if pin == "SI" or (pin == "D" and LOCKUP.match(masters.get(inst, ""))):
                        found.append(inst)
                    elif pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(inst, "")) and inst in outputs:
                        waiting.append(outputs[inst])
            return found, seen

        walked = []
        for index in range(count):
            net, elements, seen = pin_net.get(f"scan_in[{index}]"), [], set()
            reached = set()
            while net is not None:
                following, reached = next_elements(net)
                if len(following) != 1:
                    if len(following) > 1:
                        self.fault("chains", f"the chain from scan_in[{index}] forks after {len(elements)} elements")
                    break
                inst = following[0]
                if inst in seen:
                    self.fault("chains", f"scan_in[{index}] loops at {inst}")
                    break
                seen.add(inst)
                elements.append(inst)
                net = outputs.get(inst)
            tail = [name for name, other in pin_net.items() if other in reached and name.startswith("scan_out")]
            flops = [inst for inst in elements if not LOCKUP.match(masters[inst])]
            if not flops:
                self.fault("chains", f"scan_in[{index}] reaches no scan flop")
                continue
            if not tail:
                self.fault("chains", f"the chain from scan_in[{index}] ends at {elements[-1]}, not at a scan output")
            if len(elements) > limit:
                self.fault("chains", f"the chain from scan_in[{index}] holds {len(elements)} elements, over {limit}")
            positions, flop_count = [], 0
            for inst in elements:
                if LOCKUP.match(masters[inst]):
                    positions.append(flop_count)
                else:
                    flop_count += 1
            self.segments(f"scan_in[{index}]", elements, masters, clocks)
            walked.append((f"scan_in[{index}]", len(flops), positions))
        scan_flops = sum(1 for master in masters.values() if master.startswith("SDF"))
        latches = sum(1 for master in masters.values() if LOCKUP.match(master))
        stitched = sum(length for _, length, _ in walked)
        linked = sum(len(positions) for _, _, positions in walked)
        self.figures.update(scan_chains=len(walked), scan_flops=scan_flops, lockup_latches=latches,
                            longest_chain=max((length + len(positions) for _, length, positions in walked), default=0))
        if stitched != scan_flops:
            self.fault("chains", f"{stitched} of {scan_flops} scan flops are on a chain")
        if linked != latches:
            self.fault("chains", f"{linked} of {latches} lockup latches are on a chain")
        if self.chains_file:
            stated = {}
            for line in Path(self.chains_file).read_text().splitlines():
                words = line.split()
                if len(words) < 5 or line.startswith("#"):
                    continue
                positions = [int(word) for word in words[6:]] if words[5:6] == ["lockup"] else []
                stated[words[0]] = (words[3], int(words[4]), positions)
            domains = collections.Counter(domain for domain, _, _ in stated.values())
            self.figures.update({f"chains_{domain}": number for domain, number in domains.items()})
            for head, length, positions in walked:
                if head not in stated or stated[head][1:] != (length, positions):
                    self.fault("chains", f"the chain from {head} is not the one that the stitching recorded in one clock domain")

    def segments(self, head, elements, masters, clocks):
        """Flops of each offset group in runs of their own, a lockup latch on either side.

        A latch takes the clock net of the flop before it, as the stitching
        leaves it. The clock tree may later put the two on different leaves,
        so the check reads a placed layout.
        """
        kinds = []
        for inst in elements:
            if LOCKUP.match(masters[inst]):
                kinds.append(LOCKUP)
                continue
            name = inst.replace("\\", "") + "/CLK"
            kinds.append(next((group for group, _, pattern in self.groups if pattern.match(name)), None))
        flops = [place for place, kind in enumerate(kinds) if kind is not LOCKUP]
        for place, kind in enumerate(kinds):
            if kind is LOCKUP:
                before = [flop for flop in flops if flop < place]
                after = [flop for flop in flops if flop > place]
                if not before or not after or kinds[before[-1]] == kinds[after[0]]:
                    self.fault("chains", f"the lockup latch {elements[place]} on {head} is at no entry or exit of an offset segment")
                elif clocks.get(elements[place]) != clocks.get(elements[before[-1]]):
                    self.fault("chains", f"the lockup latch {elements[place]} on {head} is not clocked with the flop before it")
            elif kind is not None:
                if place == 0 or kinds[place - 1] not in (kind, LOCKUP):
                    self.fault("chains", f"{elements[place]} on {head} enters offset group {kind} without a lockup latch")
                if place + 1 == len(kinds) or kinds[place + 1] not in (kind, LOCKUP):
                    self.fault("chains", f"{elements[place]} on {head} leaves offset group {kind} without a lockup latch")

    def routing_layers(self):
        allowed = {f"M{index}" for index in range(1, 8)}
        if bad := set(self.layout.wired_layers) - allowed:
            self.fault("routing_layers", f"signal wires on {sorted(bad)}")
        tracks = [track for track in self.layout.tracks if track[4] == self.settings["reserved_layer"] and track[0] == "X"]
        every = int(self.settings["reserved_every"])
        if not tracks:
            self.fault("routing_layers", "M7 has no vertical tracks")
            return
        steps = {step for _, _, _, step, _ in tracks}
        origins = sorted(origin for _, origin, _, _, _ in tracks)
        if len(tracks) != every - 1 or len(steps) != 1:
            self.fault("routing_layers", f"M7 has {len(tracks)} vertical track patterns, not {every - 1} leaving every {every}rd track free")
            return
        step = steps.pop()
        pitch = step // every
        reserved = origins[-1] + pitch
        if [origin - origins[0] for origin in origins] != [pitch * index for index in range(every - 1)]:
            self.fault("routing_layers", "the M7 track patterns do not leave one track in each group free")
        for wire in self.layout.m7_wires:
            numbers = [int(word) for word in re.findall(r"-?\d+", wire)]
            if numbers and (numbers[0] - reserved) % step == 0:
                self.fault("routing_layers", f"an M7 wire lies on a reserved track at x = {numbers[0]}")
                break
        self.figures["reserved_m7_tracks"] = f"1 in {every}, from x = {self.um(reserved):.3f} um, every {self.um(step):.3f} um"


# ============================================================================
# Self-test
# ============================================================================


def self_test():
    """Each bad case must fail each of the kinds named in its expect file."""
    cases = sorted(CASES.glob("floorplan_*.def"))
    if not cases:
        print("self-test: no cases in tests/cases")
        return 1
    failed = 0
    for case in cases:
        expected = set(case.with_suffix(".expect").read_text().split())
        chains = case.with_suffix(".chains")
        faults = Checker(Layout(case), chains if chains.exists() else None).run()
        missed = expected - set(faults)
        extra = set(faults) - expected
        for kind in sorted(faults):
            print(f"{case.name}: {kind}: {faults[kind][0]}")
        if missed or extra:
            failed += 1
            print(f"{case.name}: FAIL, expected {sorted(expected)}, found {sorted(faults)}")
        else:
            print(f"{case.name}: found every planted fault ({len(expected)} kinds)")
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layout", nargs="?")
    parser.add_argument("--chains")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.layout:
        parser.error("a layout DEF is needed")
    checker = Checker(Layout(arguments.layout), arguments.chains)
    faults = checker.run()
    for name, value in checker.figures.items():
        print(f"{name:24s} {value:.1f}" if isinstance(value, float) else f"{name:24s} {value}")
    kinds = ("utilization", "orientation", "keep_outs", "pin_sides", "chains", "routing_layers")
    for kind in kinds:
        for text in faults.get(kind, []):
            print(f"FAIL {kind}: {text}")
        if kind not in faults:
            print(f"PASS {kind}")
    print(f"{len(kinds) - len(faults)} passed, {len(faults)} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
