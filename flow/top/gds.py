# Top GDS from the routed DEF, with the cells' own layouts and the slice's
# GDS merged in.
# Run as: klayout -zz -rd def_file=DEF -rd slice_gds=GDS -rd gds_file=GDS -r flow/top/gds.py
# A trial without the slice's layout adds -rd slice_gds=none.

import os
import re
import sys

import pya

# KLayout ends with status 0 when a script calls sys.exit with a message,
# so a fault is printed and the script leaves with status 1 instead
def stop(message):
    print(message, file=sys.stderr)
    raise SystemExit(1)


design = "srt"
slice_cell = "srt_slice"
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
    + [os.path.abspath(os.path.join("build", "srt_slice", "routed_views", "srt_slice.lef"))]
)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    stop(f"{def_file} holds no cell {design}")

# What the LEFs drew for each cell, the slice's abstract included, gives way
# to the cell's own layout. The vias that the DEF's wires use stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
if slice_gds != "none":
    if not os.path.exists(slice_gds):
        stop(f"no slice layout at {slice_gds}")
    # The slice's generated vias can share a name with the top's and differ
    # in shape (VIA45_1_2_58_58 has a 144 nm M5 pad on the slice's stripes
    # and 120 nm on the top's), and a read merges cells of one name. So the
    # slice's vias are renamed before its layout joins the top's.
    part = pya.Layout()
    part.read(slice_gds)
    if part.cell(slice_cell) is None:
        stop(f"{slice_gds} holds no cell {slice_cell}")
    for cell in part.each_cell():
        if cell.name.upper().startswith("VIA"):
            cell.name = f"{slice_cell}_{cell.name}"
    renamed = gds_file + ".slice.gds"
    part.write(renamed)
    layout.read(renamed)
    os.remove(renamed)

# Only the design's own tree goes out
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# The platform ships the fake memories as abstracts only, so they alone may
# stay empty, and the slice too in a trial without its layout
allowed = r"fake(ram|regfile)_" + (rf"|{slice_cell}$" if slice_gds == "none" else "")
missing = [cell.name for cell in merged.each_cell() if cell.is_empty() and not re.match(allowed, cell.name)]
if missing:
    stop("cells without a layout: " + ", ".join(sorted(missing)))
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
print("empty cells: " + ", ".join(empty))

merged.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in merged.each_cell())} cells")
