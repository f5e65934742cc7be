# Final GDS from a routed DEF: klayout -zz -r flow/common/stream.py with
# -rd design, def_file, lef_files, gds_files, allow_empty, tech_file, out_file
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The cells come from their own GDS, not from the LEF views that the DEF
# reader drew them with. Vias stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# A cell with no layout stops the stream unless it is one that may stay
# empty, such as the register file.
errors = []
allowed = re.compile(allow_empty) if allow_empty else None
for cell in final.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            errors.append(f"{cell.name} has no layout")

# Pins are written on datatype 251 alone. A copy on the drawn datatype lets
# the wires of a level above meet the block's pins in metal.
copied = 0
for index in final.layer_indexes():
    info = final.get_info(index)
    if info.datatype == 251:
        drawn = final.layer(info.layer, 0)
        for shape in final_top.shapes(index).each():
            final_top.shapes(drawn).insert(shape)
            copied += 1
print(f"stream: copied {copied} pin shapes to drawn metal")

for error in errors:
    print(f"stream: ERROR {error}")
if errors:
    sys.exit(1)
# No time stamps, so that the same DEF streams to the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(out_file, save_options)
print(f"stream: wrote {out_file}")
