# Layers of two GDS files that differ, each compared flat by XOR; fails if a
# layer other than metal and via changed
# klayout -b -r mask_diff.py -rd before=GDS -rd after=GDS -rd names=LYP

import sys
import xml.etree.ElementTree as tree

import pya

# layer names from the kit's layer properties
names_of = {}
for properties in tree.parse(names).getroot().iter("properties"):
    source = properties.findtext("source", "")
    name = properties.findtext("name", "")
    if "/" in source and name:
        layer, datatype = source.split("@")[0].split("/")
        names_of[(int(layer), int(datatype))] = " ".join(name.split()[3:]) or name


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print("mask_diff: %s has %d top cells" % (path, len(tops)))
        sys.exit(1)
    return layout, tops[0]


old_layout, old_top = read(before)
new_layout, new_top = read(after)

layers = {}
for layout in (old_layout, new_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = info

changed = 0
base_changed = []
for key in sorted(layers):
    info = layers[key]
    old_index = old_layout.find_layer(info.layer, info.datatype)
    new_index = new_layout.find_layer(info.layer, info.datatype)
    old_region = pya.Region() if old_index is None else pya.Region(old_top.begin_shapes_rec(old_index))
    new_region = pya.Region() if new_index is None else pya.Region(new_top.begin_shapes_rec(new_index))
    difference = old_region ^ new_region
    status = "changed" if not difference.is_empty() else "same"
    name = names_of.get(key, "unnamed").replace(" ", "_")
    if status == "changed":
        changed += 1
        if not (name.startswith("M") or name.startswith("V")):
            base_changed.append(name)
    print("layer %d/%d %s %s: %d shapes differ" % (info.layer, info.datatype, name, status, difference.count()))
print("layers_changed %d of %d" % (changed, len(layers)))
if base_changed:
    print("mask_diff: FAIL, layers below the metal changed: %s" % ", ".join(base_changed))
    sys.exit(1)
print("mask_diff: PASS, only metal and via layers changed")
