# GDS merge

import os
import sys

import pya

design = os.path.abspath(def_file)
technology = pya.Technology()
technology.load(os.path.abspath(tech_file))
options = technology.load_layout_options

# Name every LEF and the layer map by absolute path, because the technology's own paths count
# from the DEF's folder
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), lefdef.map_file)
lefdef.lef_files = [os.path.abspath(lef) for lef in lef_files.split()]
lefdef.read_lef_with_def = False

layout = pya.Layout()
print("gds: reading %s" % design)
layout.read(design, options)
top = layout.top_cell()

# Replace each macro's LEF view by its GDS
masters = {layout.cell(index).name for index in top.each_child_cell()}
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
found = set()
for library in gds_files.split():
    library_layout = pya.Layout()
    library_layout.read(library)
    names = {cell.name for cell in library_layout.each_cell()}
    found |= names & masters
    print("gds: merging %s" % library)
    layout.read(library, replace)

missing = sorted(name for name in masters - found if not name.startswith(lefdef.via_cellname_prefix))
if missing:
    print("gds: no GDS for %d masters: %s" % (len(missing), " ".join(missing)))
    sys.exit(1)

# Drop the helper layers that have no GDS number
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer < 0:
        layout.delete_layer(index)

top.name = top_name
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out_file)
print("gds: wrote %s with %d cells, top %s" % (out_file, layout.cells(), top.name))
