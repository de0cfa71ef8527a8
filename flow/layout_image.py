# ============================================================================
# layout_image.py : picture of the placed cau, coloured by unit
# ============================================================================
# Run as: klayout -zz -r flow/layout_image.py -rd layout_def=PLACED.def
#         -rd png=OUT.png -rd plan=floorplan.json
import json
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import CELL_LEFS, MACRO_LEFS, PLATFORM, read_lef_sizes  # noqa: E402

COLOURS = {
    "cau_mem_port": 0x1f77b4, "cau_matrix_cache": 0x17becf, "cau_fp_seq": 0xd62728,
    "cau_pending": 0x9467bd, "cau_intake": 0xff7f0e, "cau_attr_store": 0x2ca02c,
    "cau_query": 0xbcbd22, "cau_regs": 0x8c564b, "cau_ahb_slave": 0xe377c2,
    "cau_reset_sync": 0x7f7f7f, "other": 0xaaaaaa,
}

with open(plan) as source:  # noqa: F821 (klayout -rd)
    floorplan = json.load(source)
with open(layout_def) as source:  # noqa: F821
    text = source.read()
sizes = read_lef_sizes([os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS + MACRO_LEFS])
units_db = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cau")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(COLOURS)}
macro_layer = layout.layer(50, 0)
region_layer = layout.layer(51, 0)
core_layer = layout.layer(52, 0)
prefixes = [(prefix, unit) for unit, paths in floorplan["units"].items() for prefix in paths]

for entry in components.split(";"):
    found = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = pya.DBox(int(x) / units_db, int(y) / units_db, int(x) / units_db + width, int(y) / units_db + height)
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(box)
        continue
    plain = name.replace("\\", "")
    unit = next((u for p, u in prefixes if plain.startswith(p)), "other")
    top.shapes(layers[unit]).insert(box)

for region in floorplan["regions"]:
    for x0, y0, x1, y1 in region["boxes"]:
        top.shapes(region_layer).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                   pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.4))
x0, y0, x1, y1 = floorplan["core"]
top.shapes(core_layer).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                         pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.3))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name("cau")


def show(layer_index, colour, pattern):
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
show(macro_layer, 0x404040, 1)
for unit, colour in COLOURS.items():
    show(layers[unit], colour, 0)
show(region_layer, 0x000000, 0)
show(core_layer, 0x000000, 0)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
width_px = 2400
height_px = int(width_px * (y1 - y0 + 8) / (x1 - x0 + 8))
view.save_image(png, width_px, height_px)  # noqa: F821
print(f"layout_image: wrote {png}")  # noqa: F821
