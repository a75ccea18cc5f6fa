#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# write_abstract.py : LEF abstract of the routed block
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

COVERED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SHAPED_LAYER = "M7"
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_NETS = {"VDD": "POWER", "VSS": "GROUND"}

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


# ============================================================================
# Technology
# ============================================================================

def read_technology(path):
    """Layer width and spacing (DEF units) and the fixed vias' shapes."""
    layers = {}
    vias = {}
    layer = via = via_layer = None
    scale = 1000
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DATABASE" and words[1] == "MICRONS":
                scale = int(float(words[2].rstrip(";")))
            elif words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
                layers.setdefault(layer, {})
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "END":
                if via is not None and len(words) > 1 and words[1] == via:
                    via = via_layer = None
                elif layer is not None and len(words) > 1 and words[1] == layer:
                    layer = None
            elif via is not None:
                if words[0] == "LAYER":
                    via_layer = words[1]
                elif words[0] == "RECT" and via_layer:
                    x0, y0, x1, y1 = (round(float(value) * scale) for value in words[1:5])
                    vias[via].append((via_layer, (x0, y0, x1, y1)))
            elif layer is not None and len(words) == 3 and words[2] == ";":
                if words[0] in ("WIDTH", "SPACING") and words[0].lower() not in layers[layer]:
                    layers[layer][words[0].lower()] = round(float(words[1]) * scale)
    return layers, vias


# ============================================================================
# DEF
# ============================================================================

def sections(path, wanted):
    """Yields (section, lines) for each wanted section of a DEF."""
    current = None
    lines = []
    with open(path) as source:
        for line in source:
            if current is None:
                words = line.split(None, 1)
                if words and words[0] in wanted:
                    current = words[0]
                    lines = []
                continue
            if line.startswith("END " + current):
                yield current, lines
                current = None
                continue
            lines.append(line)


def read_header(path):
    """Die box, M7 track patterns and the NONDEFAULTRULE widths."""
    die = None
    tracks = defaultdict(list)
    rules = {}
    rule = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "TRACKS":
                # TRACKS X start DO count STEP step LAYER name ;
                tracks[(words[8], words[1])].append((int(words[2]), int(words[4]), int(words[6])))
            elif words[0] == "-" and rule is not None:
                rule = words[1]
                rules[rule] = {}
            elif words[0] == "NONDEFAULTRULES":
                rule = ""
            elif rule is not None and words[0] == "+" and words[1] == "LAYER":
                rules[rule][words[2]] = int(words[4])
            elif words[0] == "END" and len(words) > 1 and words[1] == "NONDEFAULTRULES":
                rule = None
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                break
    return die, dict(tracks), rules


def via_shapes(lines, fixed):
    """Layer shapes of each via: the DEF's VIAS, then the technology's."""
    shapes = {name: list(rects) for name, rects in fixed.items()}
    text = " ".join(line.strip() for line in lines)
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        rects = []
        if "RECT" in words:
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                layer = match.group(1)
                x0, y0, x1, y1 = (int(match.group(index)) for index in range(2, 6))
                rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        else:
            values = {}
            for match in re.finditer(r"\+ (\w+) ([^+]*)", statement):
                values[match.group(1)] = match.group(2).split()
            cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
            space_x, space_y = (int(value) for value in values["CUTSPACING"])
            rows, columns = (int(value) for value in values["ROWCOL"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
            bottom, cut, top = values["LAYERS"]
            offset = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
            origin = [int(value) for value in values.get("ORIGIN", ["0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, grow_x, grow_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offset[0], offset[1]),
                    (top, top_x, top_y, offset[2], offset[3])):
                x = origin[0] + shift_x
                y = origin[1] + shift_y
                rects.append((layer, (round(x - half_x - grow_x), round(y - half_y - grow_y),
                                      round(x + half_x + grow_x), round(y + half_y + grow_y))))
            rects.append((cut, (round(-half_x), round(-half_y), round(half_x), round(half_y))))
        shapes[name] = rects
    return shapes


def route_shapes(statement, layers, vias, wanted, special, rules_width=None):
    """Shapes on the wanted layers of one routing statement (one ROUTED or
    NEW line). Regular wires extend by half their width past each end,
    special wires end at their points."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if words and words[0] == "+":
        words = words[1:]
    if not words or words[0] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
        return []
    index = 1
    layer = words[index]
    index += 1
    width = (rules_width or {}).get(layer) or layers.get(layer, {}).get("width", 0)
    if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
        width = int(words[index]) or width
        index += 1
    found = []
    last = None
    previous = None
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 2
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = None
            if len(values) > 2 and values[2] != "*":
                extension = int(values[2])
            point = (x, y, extension)
            if previous is not None and layer in wanted:
                found.append((layer, segment(previous, point, width, special)))
            previous = point
            last = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index)
            dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:close])
            if layer in wanted:
                found.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            index = close + 1
            continue
        if word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            previous = (x, y, None)
            index = close + 1
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if word == "TAPER":
            index += 1
            continue
        if word in vias:
            via_layers = [shape_layer for shape_layer, _ in vias[word]]
            for shape_layer, (x0, y0, x1, y1) in vias[word]:
                if shape_layer in wanted:
                    found.append((shape_layer, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)))
            metal = [name for name in via_layers if name in layers and name != layer and name.startswith("M")]
            if metal:
                layer = metal[0]
                width = (rules_width or {}).get(layer) or layers.get(layer, {}).get("width", 0)
            previous = (last[0], last[1], None)
            index += 1
            if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
            continue
        index += 1
    return found


def segment(start, end, width, special):
    half = width // 2
    (x0, y0, e0), (x1, y1, e1) = start, end
    if e0 is None:
        e0 = 0 if special else half
    if e1 is None:
        e1 = 0 if special else half
    if x0 == x1:
        low, high = (y0, y1) if y0 <= y1 else (y1, y0)
        low_ext, high_ext = (e0, e1) if y0 <= y1 else (e1, e0)
        return (x0 - half, low - low_ext, x0 + half, high + high_ext)
    low, high = (x0, x1) if x0 <= x1 else (x1, x0)
    low_ext, high_ext = (e0, e1) if x0 <= x1 else (e1, e0)
    return (low - low_ext, y0 - half, high + high_ext, y0 + half)


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_pins(lines):
    """{name: {direction, use, shapes [(layer, rect)]}} in die coordinates."""
    pins = {}
    text = " ".join(line.strip() for line in lines)
    for statement in text.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        pin = pins.setdefault(name, {"direction": "INPUT", "use": "SIGNAL", "shapes": []})
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                pending = []
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 1:index + 12] if re.fullmatch(r"-?\d+", value)]
                pending.append((words[index + 1], numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                turn = ORIENTATIONS[words[index + 5]]
                for layer, (x0, y0, x1, y1) in pending:
                    ax, ay = turn(x0, y0)
                    bx, by = turn(x1, y1)
                    pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by),
                                                  x + max(ax, bx), y + max(ay, by))))
                pending = []
            index += 1
    return pins


def read_layout(def_path, technology_path):
    """Everything the abstract and its check take from the DEF."""
    layers, fixed_vias = read_technology(technology_path)
    die, tracks, rules = read_header(def_path)
    vias = dict((name, list(rects)) for name, rects in fixed_vias.items())
    pins = {}
    shapes = []
    supply = defaultdict(list)
    wanted = {SHAPED_LAYER}
    for section, lines in sections(def_path, {"VIAS", "PINS", "SPECIALNETS", "NETS"}):
        if section == "VIAS":
            vias = via_shapes(lines, fixed_vias)
        elif section == "PINS":
            pins = read_pins(lines)
        elif section == "SPECIALNETS":
            net = None
            for line in lines:
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    continue
                kept = wanted | set(SUPPLY_LAYERS) if net in SUPPLY_NETS else wanted
                for layer, rect in route_shapes(stripped, layers, vias, kept, special=True):
                    if layer in SUPPLY_LAYERS and net in SUPPLY_NETS:
                        supply[net].append((layer, rect))
                    elif layer in wanted:
                        shapes.append((layer, rect, net))
        else:
            shaped_vias = {name for name, rects in vias.items()
                           if any(layer == SHAPED_LAYER for layer, _ in rects)}
            marks = [SHAPED_LAYER] + sorted(shaped_vias)
            net = None
            rule_width = None
            for line in lines:
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    rule_width = None
                    continue
                if "NONDEFAULTRULE" in stripped:
                    rule_width = rules.get(stripped.split("NONDEFAULTRULE")[1].split()[0])
                    continue
                if not any(mark in stripped for mark in marks):
                    continue
                for layer, rect in route_shapes(stripped, layers, vias, wanted, special=False,
                                                rules_width=rule_width):
                    shapes.append((layer, rect, net))
    return {"die": die, "tracks": tracks, "layers": layers, "pins": pins,
            "shapes": shapes, "supply": dict(supply)}


# ============================================================================
# Geometry
# ============================================================================

def subtract(box, holes):
    """Rectangles covering box less the holes, by vertical slabs."""
    x0, y0, x1, y1 = box
    cuts = sorted({x0, x1} | {value for hole in holes for value in (hole[0], hole[2]) if x0 < value < x1})
    slabs = []
    for left, right in zip(cuts, cuts[1:]):
        blocked = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and hole[2] > left)
        free = []
        bottom = y0
        for low, high in blocked:
            if low > bottom:
                free.append((bottom, min(low, y1)))
            bottom = max(bottom, high)
        if bottom < y1:
            free.append((bottom, y1))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free if high > low]


def merge_columns(rects):
    """Joins rectangles of one x span that touch or overlap in y."""
    columns = defaultdict(list)
    for x0, y0, x1, y1 in rects:
        columns[(x0, x1)].append((y0, y1))
    merged = []
    for (x0, x1), spans in columns.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start <= high:
                high = max(high, end)
            else:
                merged.append((x0, low, x1, high))
                low, high = start, end
        merged.append((x0, low, x1, high))
    return sorted(merged)


def grow(rect, amount, die):
    x0, y0, x1, y1 = rect
    return (max(die[0], x0 - amount), max(die[1], y0 - amount),
            min(die[2], x1 + amount), min(die[3], y1 + amount))


# ============================================================================
# LEF
# ============================================================================

def microns(value):
    return "%.3f" % (value / 1000.0)


def rect_line(rect, indent):
    return "%sRECT %s %s %s %s ;" % (indent, *(microns(value) for value in rect))


def write_lef(layout, top, path):
    die = layout["die"]
    layers = layout["layers"]
    pins = layout["pins"]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO %s" % top, "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             "  FOREIGN %s 0 0 ;" % top,
             "  SIZE %s BY %s ;" % (microns(die[2] - die[0]), microns(die[3] - die[1])),
             "  SYMMETRY X Y ;"]

    # Signal pins as placed
    for name in sorted(pins, key=pin_order):
        pin = pins[name]
        if name in SUPPLY_NETS:
            continue
        lines += ["  PIN %s" % name, "    DIRECTION %s ;" % pin["direction"],
                  "    USE %s ;" % pin["use"], "    PORT"]
        for layer, rect in pin["shapes"]:
            lines += ["      LAYER %s ;" % layer, rect_line(rect, "        ")]
        lines += ["    END", "  END %s" % name]

    # Supply pins on the mesh
    for net, use in SUPPLY_NETS.items():
        shapes = layout["supply"].get(net, [])
        if not shapes:
            raise SystemExit("write_abstract: no %s shapes on %s" % (net, " or ".join(SUPPLY_LAYERS)))
        lines += ["  PIN %s" % net, "    DIRECTION INOUT ;", "    USE %s ;" % use, "    PORT"]
        for layer in SUPPLY_LAYERS:
            rects = merge_columns(rect for shape_layer, rect in shapes if shape_layer == layer)
            if rects:
                lines.append("      LAYER %s ;" % layer)
                lines += [rect_line(rect, "        ") for rect in rects]
        lines += ["    END", "  END %s" % net]

    # Obstructions: whole layers below M7, leaving each pin its spacing
    lines.append("  OBS")
    for layer in COVERED_LAYERS:
        spacing = layers.get(layer, {}).get("spacing", 0)
        holes = [grow(rect, spacing, die) for pin in pins.values()
                 for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        lines.append("    LAYER %s ;" % layer)
        lines += [rect_line(rect, "      ") for rect in subtract(die, holes)]
    shaped = merge_columns(rect for layer, rect, _ in layout["shapes"] if layer == SHAPED_LAYER)
    lines.append("    LAYER %s ;" % SHAPED_LAYER)
    lines += [rect_line(rect, "      ") for rect in shaped]
    lines += ["  END", "END %s" % top, "", "END LIBRARY", ""]

    with open(path, "w") as target:
        target.write("\n".join(lines))
    return len(shaped)


def pin_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser(description="LEF abstract of the routed block")
    parser.add_argument("def_file")
    parser.add_argument("lef_file")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--top", default="uci_demux")
    args = parser.parse_args()

    layout = read_layout(args.def_file, args.tech)
    if layout["die"] is None:
        sys.exit("write_abstract: no DIEAREA in %s" % args.def_file)
    count = write_lef(layout, args.top, args.lef_file)
    signals = sum(1 for name in layout["pins"] if name not in SUPPLY_NETS)
    print("write_abstract: %d signal pins, %d %s obstructions from %d shapes, in %s"
          % (signals, count, SHAPED_LAYER, len(layout["shapes"]), args.lef_file))


if __name__ == "__main__":
    main()
