"""Draws a small picture of a placed DEF: standard cells, SRAMs, pads, keep-outs and the top supply metals."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
srams = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/sg13g2_tech.lef", f"{platform}/sg13g2_stdcell.lef", f"{platform}/sg13g2_io.lef",
                    f"{platform}/bondpad_70x70.lef"] + [f"{srams}/RM_IHPSG13_1P_{size}_c2_bm_bist.lef" for size in ("512x64", "64x64", "256x32")]
lefdef.produce_blockages = True
source = db.Layout()
source.read(definition, options)
top = source.top_cell()

# one layer a kind of object, drawn in this order
kinds = {"cells": (0x9ab8d8, 1), "srams": (0x303030, 0), "pads": (0x707070, 0), "keepouts": (0xe0a000, 2),
         "TopMetal1": (0xc05050, 1), "TopMetal2": (0x5050c0, 1)}
picture_layout = db.Layout()
picture_layout.dbu = source.dbu
canvas = picture_layout.create_cell("picture")
layers = {kind: picture_layout.layer(number, 0) for number, kind in enumerate(kinds)}

# macro sizes from the LEF files, since the DEF reader gives bare cells
sizes = {}
for path in lefdef.lef_files:
    with open(path) as stream:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read(), re.M | re.S):
            sizes[name] = db.Box(0, 0, round(float(width) / source.dbu), round(float(height) / source.dbu))

for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    box = sizes[name].transformed(instance.cplx_trans)
    if name.startswith("RM_IHPSG13"):
        canvas.shapes(layers["srams"]).insert(box)
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        canvas.shapes(layers["pads"]).insert(box)
    elif name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap")):
        canvas.shapes(layers["cells"]).insert(box)

for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name == "PLACEMENT_BLK":
        canvas.shapes(layers["keepouts"]).insert(top.shapes(index))
    elif info.name in ("TopMetal1", "TopMetal2") and info.datatype == 0:
        canvas.shapes(layers[info.name]).insert(top.shapes(index))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture_layout, False)
view.active_cellview_index = index
view.clear_layers()
for kind, (colour, pattern) in kinds.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(kinds).index(kind)}/0@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 640, 640)
