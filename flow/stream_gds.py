# GDS of a routed DEF, with the cells' own layouts: stream_gds.py DEF GDS

import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

# The SRAM macros of the kit come as abstracts alone, so they stay empty
# cells. Any other cell without a layout is an error.
allowed_empty = re.compile(r"fake(ram|regfile)_.*")

# The platform's layer map and reader settings. Its LEF paths count from the
# folder of the DEF, and a DEF read from elsewhere would lose its vias with
# no more than a warning, so every LEF is named here.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
)]
lefdef.read_lef_with_def = False
lefdef.produce_regions = False

# Cells take their layouts from the kit's GDS, never from LEF geometry
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")
]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells that came out empty
empty = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.add(cell.name)
refused = sorted(name for name in empty if not allowed_empty.fullmatch(name))
if refused:
    sys.exit(f"stream: cells without a layout: {', '.join(refused[:10])}")

# No time stamps, so that a rebuild streams the same bytes and digests compare
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"stream: {gds_file}, top cell {top.name}, {len(top.called_cells())} cells,"
      f" empty by allowance: {', '.join(sorted(empty)) or 'none'}")
