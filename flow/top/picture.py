"""Top layout picture from the boxes of flow/common/image.tcl: klayout -zz -r picture.py -rd boxes=F -rd png=F."""

import re

import pya

# Cell groups: the first rule that matches an instance name gives its colour
GROUPS = [
    (r"^u_ingress\.", "ingress", 0xE6194B),
    (r"^u_skew\.", "skew", 0xF58231),
    (r"^u_sequencer\.", "sequencer", 0xFFE119),
    (r"^u_collector\.", "collector", 0x3CB44B),
    (r"^u_recon\.u_convert\.", "converter", 0x42D4F4),
    (r"^u_recon\.", "reconstruction", 0x4363D8),
    (r"^u_(core_)?regs\.", "registers", 0xF032E6),
    (r"^u_(core|cfg)_reset\.", "reset synchronizers", 0xFFFFFF),
]
OTHER = ("other", 0x909090)
MACROS = {"gmme_tile": ("tile", 0x404858), "fakeram_256x128": ("SRAM", 0x6B5B2B)}
KINDS = {"die": 0x404040, "core": 0x606060, "pin": 0xFFFF00}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
colours = {}


def layer_for(name):
    if name not in layers:
        number = len(layers) + 1
        layers[name] = (number, layout.layer(number, 0, name))
    return layers[name][1]


for line in open(boxes):
    kind, name, *numbers = line.split()
    box = pya.Box(*map(int, numbers))
    if kind == "cell":
        master, inst = name.split("/", 1)
        if master.startswith("TAPCELL"):
            continue
        inst = inst.replace("\\", "")
        if master in MACROS:
            group, colour = MACROS[master]
        else:
            group, colour = next(((label, tint) for pattern, label, tint in GROUPS if re.search(pattern, inst)), OTHER)
    elif kind in KINDS and not (kind == "pin" and name in ("VDD", "VSS")):
        group, colour = kind, KINDS[kind]
    else:
        continue
    colours[group] = colour
    top.shapes(layer_for(group)).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
order = ["die", "core", "tile", "SRAM", "other"] + [label for _, label, _ in GROUPS] + ["pin"]
for group in order:
    if group not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layers[group][0]}/0"
    properties.fill_color = colours[group]
    properties.frame_color = colours[group]
    properties.dither_pattern = 1 if group in ("die", "core") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 600, 630)
