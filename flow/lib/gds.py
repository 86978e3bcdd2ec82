# GDS of a routed block: its DEF read with the platform's layer map, cells from their GDS
# klayout -zz -r gds.py -rd tech=LYT -rd def=DEF -rd lefs="..." -rd cells="..." -rd out=GDS

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology's own LEF path counts from the DEF's folder, so every LEF
# is named in full here; a missing one would only drop vias with a warning.
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# Cells with a FOREIGN layout come from the cell GDS as instances. The kit's
# SRAMs have none and stay as their LEF abstracts.
cell_layouts = []
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(globals()["def"], options)

top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError("expected one top cell, found %d" % len(top))

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top[0].name]
print("gds: %d cells, %d without shapes" % (layout.cells(), len(empty)))

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(out, writer)
print("gds: wrote %s" % out)
