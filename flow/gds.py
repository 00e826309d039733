import glob
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ.get("DESIGN", "bfc")
in_def, out_gds = sys.argv[1], sys.argv[2]

# The LEF paths in the platform's technology file count from the folder of the DEF, so they are given
# here in full, and the layer map is taken from that file.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", "fakeram7_256x256.lef")]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(in_def, options)
top = layout.cell(design)

# cell layouts
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path)

# The SRAM comes as an abstract only, so its cell stays empty in the stream and is listed.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty():
        empty.append(cell.name)
missing = [name for name in empty if not re.match(r"fakeram7_", name) and not name.startswith("VIA")]
if missing:
    sys.exit("cells without a layout: " + " ".join(sorted(missing)))
print("empty cells kept: " + " ".join(sorted(set(empty) - set(missing))))

# top cell only, with its hierarchy
stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)
stream.write(out_gds)
print(f"wrote {out_gds}: {len(list(stream.each_cell()))} cells")
