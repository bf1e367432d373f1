import os
import sys

import pya

platform = os.path.abspath(os.environ["PLATFORM_DIR"])
results = os.path.abspath(os.environ["RESULTS_DIR"])
sram_gds = os.path.abspath(os.environ["PNR_SRAM_GDS"])
sram = os.path.splitext(os.path.basename(sram_gds))[0]

# TECHNOLOGY
# The LEF paths are given in full, because the reader counts them from the
# DEF's folder and drops the signal vias when they are not found.
tech = pya.Technology()
tech.load(os.path.join(platform, "sky130hd.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.join(results, "macros", sram + ".lef"),
]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file := globals()["def"], options)
top = layout.top_cell()

# CELL VIEWS
# The abstracts from the LEF are replaced by the drawn cells of the kit.
views = pya.LoadLayoutOptions()
views.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for view in [os.path.join(platform, "gds", "sky130_fd_sc_hd.gds"), sram_gds]:
    layout.read(view, views)

missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        missing.append(cell.name)
if missing:
    print("merge_gds: no drawn view for " + ", ".join(sorted(missing)[:10]))
    sys.exit(1)

# PINS
# Pin shapes are copied from the pin datatype to the drawing datatype, so a
# parent's wires that end on them connect.
for metal in range(68, 73):
    pins = layout.find_layer(metal, 16)
    if pins is not None:
        top.shapes(layout.layer(metal, 20)).insert(top.shapes(pins))

# UNUSED CELLS
# The kit's GDS brings every cell of the library. Those that the design does
# not place are deleted, so the file has one top cell, the design's.
used = set(top.called_cells()) | {top.cell_index()}
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used])
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    print("merge_gds: top cells %s, only %s expected" % (", ".join(sorted(tops)[:10]), top.name))
    sys.exit(1)

# WRITING
# Times are written as zero, the library takes the design's name instead of
# the last view's, and no context or property records are written, so the same
# DEF and views give the same bytes.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.gds2_libname = top.name
save.gds2_write_cell_properties = False
save.gds2_write_file_properties = False
save.write_context_info = False
layout.write(gds, save)
print("merge_gds: wrote %s, top cell %s with %d cells below it" % (gds, top.name, len(used) - 1))
