#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_record.py : cells and nets that ECO 2 changed in the layout
# ----------------------------------------------------------------------------
"""Usage: eco2_record.py RELEASED.def CHANGED.def EDITS.txt OUT.txt

RELEASED.def is the release-1.1 layout, CHANGED.def the ECO 2 layout and
EDITS.txt the layout stage's own record of its edits and hold pads."""

import hashlib
import re
import sys

released_path, changed_path, edits_path, out_path = sys.argv[1:5]


def read(path):
    cells = {}
    nets = {}
    section = None
    entry = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith(("COMPONENTS", "NETS", "SPECIALNETS")) and stripped.endswith(";"):
            section = stripped.split()[0]
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section not in ("COMPONENTS", "NETS"):
            continue
        if stripped.startswith("- "):
            entry = [stripped]
        else:
            entry.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(entry)
        name = text.split()[1]
        if section == "COMPONENTS":
            master = text.split()[2]
            found = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            cells[name] = (master, found.groups() if found else None)
        else:
            nets[name] = hashlib.sha1(text.encode()).hexdigest()
    return cells, nets


released_cells, released_nets = read(released_path)
changed_cells, changed_nets = read(changed_path)


def is_fill(master):
    return master.startswith("FILLER")


rows = []
counts = {"added": 0, "removed": 0, "resized": 0, "moved": 0, "fill added": 0, "fill removed": 0,
          "fill changed": 0, "nets rerouted": 0, "nets added": 0, "nets removed": 0}
for name, (master, place) in sorted(changed_cells.items()):
    if name not in released_cells:
        kind = "fill added" if is_fill(master) else "added"
        counts[kind] += 1
        if kind == "added":
            rows.append(f"added    {name} {master} {place}")
        continue
    old_master, old_place = released_cells[name]
    if is_fill(master):
        if (master, place) != (old_master, old_place):
            counts["fill changed"] += 1
        continue
    if master != old_master:
        counts["resized"] += 1
        rows.append(f"resized  {name} {old_master} -> {master}")
    if place != old_place:
        counts["moved"] += 1
        rows.append(f"moved    {name} {old_place} -> {place}")
for name, (master, place) in sorted(released_cells.items()):
    if name not in changed_cells:
        kind = "fill removed" if is_fill(master) else "removed"
        counts[kind] += 1
        if kind == "removed":
            rows.append(f"removed  {name} {master} {place}")
for name, digest in sorted(changed_nets.items()):
    if name not in released_nets:
        counts["nets added"] += 1
        rows.append(f"net new  {name}")
    elif digest != released_nets[name]:
        counts["nets rerouted"] += 1
        rows.append(f"rerouted {name}")
for name in sorted(released_nets):
    if name not in changed_nets:
        counts["nets removed"] += 1
        rows.append(f"net gone {name}")

with open(out_path, "w") as out:
    out.write("# ECO 2 against the release-1.1 layout: cells and nets that differ\n")
    for key, value in counts.items():
        out.write(f"# {key:<14} {value}\n")
    out.write("\n".join(rows) + "\n")
    out.write("\n# netlist edits and hold pads\n")
    out.write(open(edits_path).read())
for key, value in counts.items():
    print(f"{key:<14} {value}")
