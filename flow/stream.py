# Streams the final DEF to GDS with the kit's cell and SRAM layouts.
# Run by klayout -zz -r, with def_file, lefs, gds_files, top and out given by -rd.
import os
import sys

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")

# The platform's layer map puts pins on datatype 2 beside their metal on
# datatype 0, with labels on datatype 25, as the kit's LVS expects.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# LEF abstracts give way to the real layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split(","):
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(top_cell)

# Every master that the DEF places needs a layout. Some cells inside the
# SRAM layouts are empty by design, so only the top's children are held to it.
errors = 0
final_top = final.cell(top)
for index in final_top.each_child_cell():
    cell = final.cell(index)
    if cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
final.write(out)
print(f"wrote {out}: {final.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
