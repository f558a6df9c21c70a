# ==============================================================================
# gds.py : merge the routed DEF with the cells' GDS
# ==============================================================================
# Run as: klayout -zz -rd def_file=DEF -rd out=GDS -rd platform=DIR -r flow/gds.py

import os
import re
import sys

import pya

platform = os.path.abspath(platform)
top_name = "opm"
cell_gds = [os.path.join(platform, "gds", name) for name in
            ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]
lefs = [os.path.join(platform, "lef", name) for name in
        ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
         "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef")]

# The register file ships no layout, so its cell stays empty.
allowed_empty = re.compile(r"fakeregfile.*")

# ------------------------------------------------------------------------------
# Read the DEF with the platform's layer map
# ------------------------------------------------------------------------------
# The LEF files are given with full paths, because the technology file names
# its own relative to the folder of the DEF.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in the DEF")

# ------------------------------------------------------------------------------
# Replace the LEF views of the cells by their layout
# ------------------------------------------------------------------------------
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_gds:
    layout.read(path)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and not allowed_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit("gds: cells without layout: " + " ".join(sorted(missing)))

# ------------------------------------------------------------------------------
# Write the top cell and what it calls
# ------------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

# Without the write time in the library and cell headers, a rebuild of the
# same layout gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"gds: wrote {out} with {len(list(result.each_cell()))} cells")
