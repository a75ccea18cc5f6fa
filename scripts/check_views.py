#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py : hand-off views against the final layout
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import write_abstract as layout_reader  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "uci_demux"
CORNERS = ["SS", "FF"]

# Model against flat timing, in ps
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02

CHECK_KINDS = {"setup_rising": "setup", "hold_rising": "hold"}


def tolerance(flat):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat))


# ============================================================================
# Liberty model
# ============================================================================

def liberty_groups(path):
    """Nested groups: (name, args, attributes, children)."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)
    position = 0

    def group():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[name] = value
                continue
            if tokens[position] != "(":
                raise SystemExit("check_views: %s: cannot read Liberty near '%s'" % (path, name))
            close = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                inner_attributes, inner_children = group()
                position += 1
                children.append((name, args, inner_attributes, inner_children))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes.setdefault(name, args)
        return attributes, children

    attributes, children = group()
    return children


def walk(children, name):
    for child in children:
        if child[0] == name:
            yield child
        yield from walk(child[3], name)


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def table_value(table, templates, point):
    """Value of a table at a point {axis variable: value}, linear between and
    beyond its indices."""
    name, args, attributes, _ = table
    template = templates.get(args[0] if args else "scalar", {})
    axes = []
    for index in (1, 2):
        variable = template.get("variable_%d" % index)
        if variable is None:
            break
        values = numbers(attributes.get("index_%d" % index, template.get("index_%d" % index, [])))
        axes.append((variable, values))
    flat = numbers(attributes["values"])
    if not axes:
        return flat[0]
    if len(axes) == 1:
        return interpolate(axes[0][1], flat, point[axes[0][0]])
    first, second = axes
    rows = [flat[row * len(second[1]):(row + 1) * len(second[1])] for row in range(len(first[1]))]
    column = [interpolate(second[1], row, point[second[0]]) for row in rows]
    return interpolate(first[1], column, point[first[0]])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if at <= index[low + 1] or low == len(index) - 2:
            x0, x1 = index[low], index[low + 1]
            return values[low] + (values[low + 1] - values[low]) * (at - x0) / (x1 - x0)
    return values[-1]


def model_arcs(path, loads, derates):
    """{(kind, port, related, edge): ps} of the model at zero slews and each
    output's load. Delay arcs take the late and early derates, which the top
    puts on them as on any cell."""
    groups = liberty_groups(path)
    library = groups[0]
    templates = {}
    for name, args, attributes, _ in library[3]:
        if name == "lu_table_template":
            templates[args[0]] = attributes
    arcs = {}
    for _, args, attributes, children in walk(library[3], "pin"):
        port = args[0]
        # The load axis counts the block's own output net, the pin's capacitance
        own = float(attributes.get("capacitance", 0.0)) if attributes.get("direction") == "output" else 0.0
        for timing in (child for child in children if child[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            related = timing[2].get("related_pin", "")
            early = "sdf_cond" in timing[2]
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                     "input_net_transition": 0.0,
                     "total_output_net_capacitance": own + loads.get(port, 0.0)}
            for table in timing[3]:
                edge = "rise" if "rise" in table[0] else "fall"
                if kind in CHECK_KINDS and table[0].endswith("_constraint"):
                    label = CHECK_KINDS[kind]
                    value = table_value(table, templates, point)
                elif kind == "rising_edge" and table[0].startswith("cell_"):
                    label = "clock_to_output_early" if early else "clock_to_output_late"
                    value = table_value(table, templates, point) * derates["early" if early else "late"]
                elif kind == "combinational" and table[0].startswith("cell_"):
                    label = "combinational_early" if early else "combinational_late"
                    value = table_value(table, templates, point) * derates["early" if early else "late"]
                else:
                    continue
                arcs[(label, port, related, edge)] = value
    return arcs


# ============================================================================
# Constraints and flat timing
# ============================================================================

def constraint_terms(path, ports):
    """Output loads and the global derates of the hand-off SDC."""
    loads = {}
    derates = {"early": 1.0, "late": 1.0}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
            match = re.match(r"\s*set_load\s+([\d.]+)\s+\[(all_outputs|get_ports \{([^}]*)\}|get_ports (\S+))\]", line)
            if match:
                if match.group(2) == "all_outputs":
                    chosen = [name for name, direction in ports.items() if direction == "OUTPUT"]
                else:
                    patterns = [re.compile(re.escape(word).replace(r"\[\*\]", r"\[\d+\]").replace(r"\*", ".*") + "$")
                                for word in (match.group(3) or match.group(4)).split()]
                    chosen = [name for name in ports if any(pattern.match(name) for pattern in patterns)]
                for name in chosen:
                    loads[name] = float(match.group(1))
    return loads, derates


def flat_times(path):
    times = {}
    with open(path) as source:
        rows = csv.DictReader(line for line in source if not line.startswith("#"))
        for row in rows:
            key = (row["kind"], row["port"], row["related"], row["edge"])
            times[key] = float(row["value_ps"])
    if not times:
        raise SystemExit("check_views: FAIL: %s holds no flat times" % path)
    return times


def compare_timing(model, flat, corner):
    """Faults and a summary of one corner."""
    faults = []
    measured_kinds = {(kind, port) for kind, port, _, _ in flat}
    worst = {}
    compared = 0
    left_out = {}
    for key, value in sorted(model.items()):
        kind, port, related, edge = key
        if key not in flat:
            if (kind, port) in measured_kinds:
                faults.append("%s: %s %s/%s %s has no flat counterpart" % (corner, kind, port, related, edge))
            else:
                left_out.setdefault(kind, set()).add(port)
            continue
        compared += 1
        difference = value - flat[key]
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key, value, flat[key])
        if abs(difference) > tolerance(flat[key]):
            faults.append("%s: %s %s/%s %s is %.1f ps in the model and %.1f ps flat (off by %.1f, allowed %.1f)"
                          % (corner, kind, port, related, edge, value, flat[key], difference, tolerance(flat[key])))
    for key in sorted(set(flat) - set(model)):
        faults.append("%s: the model has no %s arc %s/%s %s (flat %.1f ps)" % (corner, *key, flat[key]))
    print("  %s: %d arcs compared" % (corner, compared))
    for kind, (difference, key, value, flat_value) in sorted(worst.items()):
        print("    %-22s worst %+6.1f ps  (%s/%s %s: model %.1f, flat %.1f)"
              % (kind, difference, key[1], key[2], key[3], value, flat_value))
    for kind, ports in sorted(left_out.items()):
        print("    %-22s not compared on %d ports, timed by set_max_delay or not at all: %s"
              % (kind, len(ports), summary(ports)))
    return faults


def summary(names):
    bases = sorted({re.sub(r"\[\d+\]$", "[*]", name) for name in names})
    return ", ".join(bases)


# ============================================================================
# Abstract
# ============================================================================

def read_lef(path):
    macro = {"size": None, "origin": (0, 0), "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obs = False
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * 1000), round(float(words[2]) * 1000))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(round(float(value) * 1000) for value in words[1:5])
                if in_obs:
                    macro["obstructions"].setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
                elif in_obs and words[1] != "LIBRARY":
                    in_obs = False
            elif words[0] == "END" and in_obs:
                in_obs = False
    return macro


def sides(rects, die):
    found = set()
    for _, (x0, y0, x1, y1) in rects:
        if x0 <= die[0]:
            found.add("west")
        if x1 >= die[2]:
            found.add("east")
        if y0 <= die[1]:
            found.add("south")
        if y1 >= die[3]:
            found.add("north")
    return found


def union_area(rects):
    cuts = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0
    for left, right in zip(cuts, cuts[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] < right and rect[2] > left)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def reserved_tracks(tracks, layer, die):
    """Centres of the tracks that the block's grid leaves out: the full grid
    has the pitch of the smallest step between the kept patterns."""
    patterns = tracks.get((layer, "X"), [])
    if len(patterns) < 2:
        return None, []
    step = patterns[0][2]
    starts = sorted(start % step for start, _, _ in patterns)
    pitch = min(b - a for a, b in zip(starts, starts[1:]))
    kept = set(starts)
    free = [start for start in range(starts[0] % pitch, step, pitch) if start not in kept]
    centres = [base + k * step for base in free for k in range(-1, die[2] // step + 2)
               if die[0] <= base + k * step <= die[2]]
    return pitch, sorted(centres)


def check_abstract(lef_path, layout, supply_layer):
    faults = []
    die = layout["die"]
    macro = read_lef(lef_path)
    layers = layout["layers"]

    # Size
    size = (die[2] - die[0], die[3] - die[1])
    if macro["size"] != size or macro["origin"] != (0, 0):
        faults.append("abstract size %s at origin %s, the die is %s" % (macro["size"], macro["origin"], size))

    # Pins
    def_pins = layout["pins"]
    missing = sorted(set(def_pins) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(def_pins))
    if missing:
        faults.append("pins of the DEF missing from the abstract: %s" % ", ".join(missing[:10]))
    if extra:
        faults.append("pins of the abstract not in the DEF: %s" % ", ".join(extra[:10]))
    for name in sorted(set(def_pins) & set(macro["pins"])):
        expected = def_pins[name]
        found = macro["pins"][name]
        if name in layout_reader.SUPPLY_NETS:
            if found["use"] != layout_reader.SUPPLY_NETS[name]:
                faults.append("pin %s has USE %s" % (name, found["use"]))
            if supply_layer not in {layer for layer, _ in found["shapes"]}:
                faults.append("supply pin %s has no shape on %s" % (name, supply_layer))
            for layer, rect in expected["shapes"]:
                if not any(shape_layer == layer and inside(rect, shape) for shape_layer, shape in found["shapes"]):
                    faults.append("supply pin %s: DEF shape on %s at %s lies outside the abstract's" % (name, layer, rect))
                    break
            continue
        expected_layers = {layer for layer, _ in expected["shapes"]}
        found_layers = {layer for layer, _ in found["shapes"]}
        if expected_layers != found_layers:
            faults.append("pin %s on %s in the abstract, %s in the DEF"
                          % (name, ",".join(sorted(found_layers)), ",".join(sorted(expected_layers))))
        if sides(found["shapes"], die) != sides(expected["shapes"], die):
            faults.append("pin %s on the %s side in the abstract, %s in the DEF"
                          % (name, "/".join(sorted(sides(found["shapes"], die))) or "no",
                             "/".join(sorted(sides(expected["shapes"], die))) or "no"))
        if sorted(found["shapes"]) != sorted(expected["shapes"]):
            faults.append("pin %s at %s in the abstract, %s in the DEF" % (name, found["shapes"], expected["shapes"]))
        if found["direction"] != expected["direction"]:
            faults.append("pin %s is %s in the abstract, %s in the DEF" % (name, found["direction"], expected["direction"]))

    # Whole layers below the reserved one, less the pins' spacing
    for layer in layout_reader.COVERED_LAYERS:
        spacing = layers.get(layer, {}).get("spacing", 0)
        holes = [layout_reader.grow(rect, spacing, die) for pin in def_pins.values()
                 for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        covered = union_area(macro["obstructions"].get(layer, []) + holes)
        if covered != size[0] * size[1]:
            faults.append("%s obstructions leave %.3f um2 of the die open"
                          % (layer, (size[0] * size[1] - covered) / 1e6))

    # Reserved tracks stay open on the shaped layer
    layer = layout_reader.SHAPED_LAYER
    pitch, centres = reserved_tracks(layout["tracks"], layer, die)
    if pitch is None:
        faults.append("the DEF has no reserved %s tracks" % layer)
        centres = []
    reach = layers[layer]["width"] // 2 + layers[layer]["spacing"]
    blocked = []
    obstructions = macro["obstructions"].get(layer, [])
    for rect in obstructions:
        for centre in centres_near(centres, rect[0] - reach, rect[2] + reach):
            blocked.append((centre, rect))
    if blocked:
        buckets = {}
        for shape_layer, shape, net in layout["shapes"]:
            if shape_layer == layer:
                for bucket in range(shape[0] // 1000, shape[2] // 1000 + 1):
                    buckets.setdefault(bucket, []).append((shape, net))
        nets = {}
        for centre, rect in blocked:
            owners = {net for bucket in range(rect[0] // 1000, rect[2] // 1000 + 1)
                      for shape, net in buckets.get(bucket, []) if overlaps(shape, rect)}
            kind = "supply" if owners & set(layout_reader.SUPPLY_NETS) else "signal"
            nets.setdefault(kind, []).append((centre, rect, owners))
        tracks = len({centre for centre, _ in blocked})
        detail = ", ".join("%d %s" % (len(items), kind) for kind, items in sorted(nets.items()))
        faults.append("%d %s obstructions (%s) come within spacing of %d of the %d reserved tracks"
                      % (len(blocked), layer, detail, tracks, len(centres)))
        for kind, items in sorted(nets.items()):
            centre, rect, owners = items[0]
            faults.append("  first %s one: %s of %s at track x %.3f um"
                          % (kind, microns_rect(rect), ",".join(sorted(owners))[:60] or "no net", centre / 1000))

    # Every shape of the layer stands in the abstract
    buckets = bucket_rects(obstructions)
    uncovered = [shape for shape_layer, shape, _ in layout["shapes"]
                 if shape_layer == layer and not covered_by(shape, buckets)]
    if uncovered:
        faults.append("%d %s shapes of the DEF lie outside the obstructions, first %s"
                      % (len(uncovered), layer, microns_rect(uncovered[0])))

    signals = sum(1 for name in macro["pins"] if name not in layout_reader.SUPPLY_NETS)
    print("  abstract: %s by %s um, %d signal pins, %d %s obstructions, %d reserved %s tracks"
          % (microns(size[0]), microns(size[1]), signals, len(obstructions), layer, len(centres), layer))
    return faults


def centres_near(centres, low, high):
    import bisect
    start = bisect.bisect_right(centres, low)
    end = bisect.bisect_left(centres, high)
    return centres[start:end]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered_by(shape, buckets):
    return any(inside(shape, rect) for rect in buckets.get(shape[0] // 1000, []))


def bucket_rects(rects):
    buckets = {}
    for rect in rects:
        for bucket in range(rect[0] // 1000, rect[2] // 1000 + 1):
            buckets.setdefault(bucket, []).append(rect)
    return buckets


def microns(value):
    return "%.3f" % (value / 1000.0)


def microns_rect(rect):
    return "(%s, %s)-(%s, %s)" % tuple(microns(value) for value in rect)


# ============================================================================
# Entry
# ============================================================================

def check(views, def_path, tech, limits):
    faults = []
    with open(limits, "rb") as source:
        supply_layer = tomllib.load(source).get("routing", {}).get("top_supply_layer", "M9")
    layout = layout_reader.read_layout(def_path, tech)
    ports = {name: pin["direction"] for name, pin in layout["pins"].items()}

    print("check_views: abstract")
    faults += check_abstract(os.path.join(views, TOP + ".lef"), layout, supply_layer)

    print("check_views: timing model against flat timing (tolerance %.0f%% or %.0f ps)"
          % (TOLERANCE_SHARE * 100, TOLERANCE_PS))
    loads, derates = constraint_terms(os.path.join(views, TOP + ".func.sdc"), ports)
    for corner in CORNERS:
        model = model_arcs(os.path.join(views, "%s_%s.lib" % (TOP, corner)), loads, derates)
        flat = flat_times(os.path.join(views, "check", "flat_%s.csv" % corner))
        faults += compare_timing(model, flat, corner)
    return faults


def report(faults):
    for fault in faults:
        print("check_views: %s" % fault)
    if faults:
        print("check_views: FAIL")
        return 1
    print("check_views: PASS")
    return 0


def self_test():
    """The good case passes; a shifted pin, an obstruction on a reserved
    track and an arc changed by hand each fail."""
    case = os.path.join(ROOT, "tests", "cases", "views")
    scratch = os.path.join(ROOT, "build", "checks", "self_test", "views")
    shutil.rmtree(scratch, ignore_errors=True)
    limits = os.path.join(ROOT, "signoff", TOP + ".limits.toml")
    runs = [
        ("good", {}, None),
        ("shifted pin", {TOP + ".lef": "shifted_pin.lef"}, "pin dmp_valid on the east side in the abstract"),
        ("reserved track", {TOP + ".lef": "reserved_track.lef"}, "come within spacing of 1 of the"),
        ("changed arc", {TOP + "_FF.lib": "changed_arc.lib"}, "FF: setup dmp_valid/clk_dmp rise is 60.0 ps in the model"),
    ]
    failed = []
    for name, swaps, expected in runs:
        folder = os.path.join(scratch, name.replace(" ", "_"))
        os.makedirs(os.path.join(folder, "check"))
        for file in ("uci_demux.func.sdc", "uci_demux_SS.lib", "uci_demux_FF.lib"):
            shutil.copy(os.path.join(case, file), folder)
        for corner in CORNERS:
            shutil.copy(os.path.join(case, "flat_%s.csv" % corner), os.path.join(folder, "check"))
        subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "write_abstract.py"),
                        os.path.join(case, "block.def"), os.path.join(folder, TOP + ".lef"),
                        "--tech", os.path.join(case, "tech.lef")], check=True, stdout=subprocess.DEVNULL)
        for target, source in swaps.items():
            shutil.copy(os.path.join(case, source), os.path.join(folder, target))
        print("check_views: self-test case '%s'" % name)
        faults = check(folder, os.path.join(case, "block.def"), os.path.join(case, "tech.lef"), limits)
        for fault in faults:
            print("    %s" % fault)
        if expected is None and faults:
            failed.append("the good case failed")
        if expected is not None and not any(expected in fault for fault in faults):
            failed.append("case '%s' gave no '%s'" % (name, expected))
    if failed:
        for text in failed:
            print("check_views: self-test: %s" % text)
        print("check_views: self-test FAIL")
        return 1
    print("check_views: self-test PASS (the good case passed, each bad case failed as expected)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="hand-off views against the final layout")
    parser.add_argument("--views", help="folder of the views")
    parser.add_argument("--def", dest="def_file", help="final DEF")
    parser.add_argument("--tech", help="technology LEF")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", TOP + ".limits.toml"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.views and args.def_file and args.tech):
        parser.error("give --views, --def and --tech, or --self-test")
    for path in (args.def_file, args.tech, args.limits):
        if not os.path.exists(path):
            print("check_views: FAIL: no %s" % path)
            return 1
    try:
        faults = check(args.views, args.def_file, args.tech, args.limits)
    except (OSError, KeyError, ValueError) as error:
        print("check_views: FAIL: %s" % error)
        return 1
    return report(faults)


if __name__ == "__main__":
    sys.exit(main())
