# Slice GDS from the routed DEF, with the cells' own layouts merged in.
# Run as: klayout -zz -rd def_file=DEF -rd gds_file=GDS -r flow/slice/gds.py

import os
import re
import sys

import pya

design = "srt_slice"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["L", "R", "SL"]

# The platform's technology gives the layer map. Its LEF paths count from
# the DEF's folder, so the LEFs are named here in full instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
    + [os.path.join(platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeregfile_128x64.lef")]
)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} holds no cell {design}")

# What the LEFs drew for each cell gives way to the cell's own layout. The
# vias that the DEF's wires use stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Only the design's own tree goes out
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# The platform ships the fake memories as abstracts only, so they alone may
# stay empty
allowed_empty = re.compile(r"fake(ram|regfile)_")
missing = [cell.name for cell in merged.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
if missing:
    sys.exit("cells without a layout: " + ", ".join(sorted(missing)))
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
print("empty macro cells: " + ", ".join(empty))

merged.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in merged.each_cell())} cells")
