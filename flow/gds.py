#!/usr/bin/env python3
# GDS merge

import glob
import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Take the layer map and reader settings from the platform's technology. Its LEF paths are relative,
# so every LEF is named with its full path, or the vias of the DEF would be lost.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + \
    [os.path.join(lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")] + \
    [os.path.join(lef, f"{macro}.lef") for macro in
     os.environ.get("SRAM_MACROS", "fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64").split()]
config.read_lef_with_def = False

# Draw the cells from their own layouts, never from LEF abstracts. The SRAMs have no layout and
# stay empty, as black boxes.
config.macro_resolution_mode = 2
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
options.lefdef_config = config

print(f"gds: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Only the SRAMs may be empty.
empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
unexpected = [name for name in empty if not re.match(r"fake", name)]
print(f"gds: {layout.cells()} cells, empty: {', '.join(empty)}")
if unexpected:
    sys.exit(f"gds: no layout for {', '.join(unexpected)}")

print(f"gds: top cell {top.name}, {top.child_instances()} instances of cells and vias")

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
