# GDS merge

import os
import sys
import pya

platform = f"{os.environ['FLOW_HOME']}/platforms/asap7"
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")
] + [f"{platform}/lef/fakeregfile_128x64.lef", f"{platform}/lef/fakeregfile_64x64.lef"]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("R", "L", "SL")]

# Read the routed DEF with the platform's layer map
# Cells come in empty, so that the kit's GDS fills them below.
print(f"gds: reading {def_file}")
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Merge the cell layouts
for gds in cell_gds:
    print(f"gds: merging {gds}")
    layout.read(gds)

# Check that every used cell has a layout
# The register files are abstracts with no layout, so they may stay empty.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(allow_empty):
        empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)

# Write the top cell and what it calls
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(gds_file)
print(f"gds: wrote {gds_file} with {len(top.called_cells())} cells under {top.name}")
