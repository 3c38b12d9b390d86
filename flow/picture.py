import os

import pya

build = os.environ["FLOW_BUILD"]
stage = os.environ.get("PICTURE_STAGE", "place")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# the routed chip from its GDS, in the kit's layer colours
if stage == "final":
    view = pya.LayoutView()
    view.load_layout(os.path.join(build, "final.gds"), True)
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier_levels = 20
    view.zoom_fit()
    view.save_image(os.path.join(build, "final.png"), 800, 450)
    raise SystemExit(0)

# the design from its DEF and the kit's abstracts
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefdef.lef_files += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.endswith(".lef")]
options.lefdef_config = lefdef

view = pya.LayoutView()
index = view.load_layout(os.path.join(build, f"{stage}.def"), options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# one layer for each kind of instance, drawn as its outline
kinds = {
    "pads": (0x606870, lambda name: name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad"))),
    "macros": (0xb04828, lambda name: name.startswith("RM_IHPSG13")),
    "cells": (0x9ab0c4, lambda name: name.startswith("sg13g2_")),
}
layers = {kind: layout.layer(pya.LayerInfo(1000 + number, 0, kind)) for number, kind in enumerate(kinds)}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    for kind, (color, matches) in kinds.items():
        if matches(name):
            top.shapes(layers[kind]).insert(instance.bbox())
            break

view.clear_layers()
for number, (kind, (color, matches)) in enumerate(kinds.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{1000 + number}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 20
view.zoom_fit()
view.save_image(os.path.join(build, f"{stage}.png"), 1200, 700)
