import os
import sys

import klayout.db as db

# arguments: DEF, output GDS, KLayout technology, then LEF files and cell GDS
# files in any order
def_file, gds_file, tech_file = sys.argv[1:4]
lef_files = [os.path.abspath(name) for name in sys.argv[4:] if name.endswith(".lef")]
cell_gds_files = [name for name in sys.argv[4:] if name.endswith(".gds")]

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# absolute LEF paths: relative ones count from the DEF's folder, where the
# partitions' abstracts were not found, so that every mirrored or turned
# partition landed beside its place
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# standard cells come from the kit's GDS, and the vias of the DEF are built
# cells. The fake SRAMs have no layout: they stay empty cells, black boxes
# that sign-off takes as their LEF pins in DRC and LVS. Drawn from their LEF,
# each abstract put a signal pin 24 nm from the end of its own M4 supply
# rail, which the DRC deck counted against rule M4.S.2 in every macro; with
# the signal pins alone, LVS found the macros' supply pins without a shape.

library_cells = {}
for name in cell_gds_files:
    library = db.Layout()
    library.read(name)
    for cell in library.each_cell():
        library_cells.setdefault(cell.name, (library, cell))

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in library_cells:
        library, source = library_cells[cell.name]
        cell.clear()
        cell.copy_tree(source)
    elif cell.name.startswith("fake"):
        cell.clear()
    elif not cell.name.startswith("VIA_"):
        missing.append(cell.name)

if missing:
    sys.exit("merge_gds: no GDS for " + " ".join(sorted(set(missing))))

# no dates in the library and cell headers, so that a rebuild from the same
# sources gives the same bytes
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"merge_gds: wrote {gds_file} with {len(library_cells)} library cells offered")
