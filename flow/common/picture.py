"""Layout picture from the boxes that image.tcl writes: klayout -zz -r picture.py -rd boxes=F -rd png=F."""

import re

import pya

# Cell groups: the first rule that matches an instance name gives its colour
GROUPS = [
    (r"g_row\[\d+\]\.g_column\[0\]", "column 0", 0xE6194B),
    (r"g_row\[\d+\]\.g_column\[1\]", "column 1", 0xF58231),
    (r"g_row\[\d+\]\.g_column\[2\]", "column 2", 0xFFE119),
    (r"g_row\[\d+\]\.g_column\[3\]", "column 3", 0x3CB44B),
    (r"g_row\[\d+\]\.g_column\[4\]", "column 4", 0x42D4F4),
    (r"g_row\[\d+\]\.g_column\[5\]", "column 5", 0x4363D8),
    (r"g_row\[\d+\]\.g_column\[6\]", "column 6", 0x911EB4),
    (r"g_row\[\d+\]\.g_column\[7\]", "column 7", 0xF032E6),
    (r"g_row\[\d+\]\.g_column\[8\]", "column 8", 0xBFEF45),
    (r"g_row\[\d+\]\.g_column\[9\]", "column 9", 0x469990),
    (r"u_reducer", "reducer", 0xFFFFFF),
    (r"u_drain", "drain", 0xAAFFC3),
    (r"(a|b)_edge", "input registers", 0xDCBEFF),
    (r"(a|b)_out", "output registers", 0xFFD8B1),
]
OTHER = ("other", 0x505050)
KINDS = {"die": 0x404040, "core": 0x606060, "blockage": 0x1F5F7F, "strap": 0x00C8FF, "pin": 0xFFFF00}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer_for(name):
    if name not in layers:
        number = len(layers) + 1
        layers[name] = (number, layout.layer(number, 0, name))
    return layers[name][1]


colours = {}
for line in open(boxes):
    kind, name, *numbers = line.split()
    box = pya.Box(*map(int, numbers))
    if kind == "cell":
        master, inst = name.split("/", 1)
        if master.startswith("TAPCELL"):
            continue
        inst = inst.replace("\\", "")
        group, colour = next(((label, tint) for pattern, label, tint in GROUPS if re.search(pattern, inst)), OTHER)
    elif kind == "pin" and name in ("VDD", "VSS"):
        continue
    elif kind == "blockage" and name != "M6":
        continue
    else:
        group, colour = kind, KINDS[kind]
    colours[group] = colour
    top.shapes(layer_for(group)).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
order = ["die", "core", "other"] + [label for _, label, _ in GROUPS] + ["blockage", "strap", "pin"]
for group in order:
    if group not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layers[group][0]}/0"
    properties.fill_color = colours[group]
    properties.frame_color = colours[group]
    properties.dither_pattern = 1 if group in ("die", "core") else 0
    if group == "blockage":
        properties.dither_pattern = 5
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 640, 600)
