#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_gds.py : routed DEF and the kit's cell layouts into one GDS
# ----------------------------------------------------------------------------
"""Usage: merge_gds.py ROUTED.def OUT.gds

The macros have no layout in the kit, so they stay as their LEF outlines.
"""

import os
import sys
from pathlib import Path

import klayout.db as db

platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
routed, out = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(str(platform / "KLayout/asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [str(platform / "lef/asap7_tech_1x_201209.lef")] + \
    [str(platform / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")] + \
    [str(platform / f"lef/{macro}.lef") for macro in ("fakeram_256x128", "fakeram7_64x256")]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(routed, options)

# Cell views from the kit replace the abstract ones that the LEF gave
top = layout.top_cell()
for flavour in ("L", "R", "SL"):
    cells = db.Layout()
    cells.read(str(platform / f"gds/asap7sc7p5t_28_{flavour}_220121a.gds"))
    for source in cells.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(source)

layout.write(out)
print(f"wrote {out}: {layout.cells()} cells")
