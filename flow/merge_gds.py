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
# cells. The fake SRAMs have no layout and keep what the LEF reader draws of
# their abstract, less the supply rails: the signal pins stay as the landing
# metal of the wires that end on them. The kit's LEF draws each signal pin
# 24 nm from the end of the same macro's M4 rail, which the DRC deck counts
# against rule M4.S.2 in every macro; without any pin shape, the wire pieces
# that meet on a pin stand apart, 37 nm from each other. Sign-off takes the
# macros as black boxes with their LEF pins.


def supply_rails(lef_name):
    """Rectangles of each macro's POWER and GROUND pins, in um, from a LEF."""
    rails = {}
    macro = None
    supply = False
    with open(lef_name) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                supply = False
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                supply = True
            elif words[0] == "RECT" and supply and macro:
                rails.setdefault(macro, []).append(tuple(float(value) for value in words[1:5]))
    return rails


rails = {}
for name in lef_files:
    for macro, boxes in supply_rails(name).items():
        if macro.startswith("fake"):
            rails.setdefault(macro, []).extend(boxes)


def strip_rails(cell):
    """Removes the supply rails and their labels from a fake SRAM's abstract."""
    boxes = {tuple(round(value / layout.dbu) for value in box) for box in rails.get(cell.name, [])}
    if not boxes:
        sys.exit(f"merge_gds: no supply rails of {cell.name} in the LEF files")
    removed = 0
    for index in layout.layer_indexes():
        doomed = []
        for shape in cell.shapes(index).each():
            if shape.is_text():
                if shape.text_string in ("VDD", "VSS"):
                    doomed.append(shape)
            elif shape.is_box() or shape.is_polygon():
                box = shape.bbox()
                if (box.left, box.bottom, box.right, box.top) in boxes:
                    doomed.append(shape)
        for shape in doomed:
            cell.shapes(index).erase(shape)
        removed += len(doomed)
    return removed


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
        print(f"merge_gds: {cell.name} keeps its signal pins, {strip_rails(cell)} rail shapes and labels removed")
    elif not cell.name.startswith("VIA_"):
        missing.append(cell.name)

if missing:
    sys.exit("merge_gds: no GDS for " + " ".join(sorted(set(missing))))

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file} with {len(library_cells)} library cells offered")
