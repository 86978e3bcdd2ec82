# Hand-off GDS of the top: the final stage's merged layout with the monitor's outline
# klayout -zz -r handoff_gds.py -rd tech=LYT -rd gds=IN -rd lef=MONITOR_LEF -rd cell=NAME -rd out=OUT

import re

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
layer_map = config.layer_map
outline = layer_map.mapping(layer_map.logical(pya.LayerInfo(config.cell_outline_layer)))

match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.M)
if not match:
    raise RuntimeError("no SIZE in %s" % lef)
width, height = float(match.group(1)), float(match.group(2))

layout = pya.Layout()
layout.read(gds)

# The monitor has no layout of its own, so the merge leaves its cell empty.
monitor = layout.cell(cell)
if monitor is None:
    raise RuntimeError("%s holds no cell %s" % (gds, cell))
if not monitor.is_empty():
    raise RuntimeError("cell %s already has shapes" % cell)
index = layout.layer(outline.layer, outline.datatype)
monitor.shapes(index).insert(pya.DBox(0, 0, width, height))
print("gds: outline of %s, %.3f x %.3f um on %d/%d" % (cell, width, height, outline.layer, outline.datatype))

layout.write(out)
print("gds: wrote %s" % out)
