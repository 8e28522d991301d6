import os
import re

import pya

def_path = os.environ["PICTURE_DEF"]
png_path = os.environ["PICTURE_PNG"]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"

# unit colours by instance name
units = [
    ("fingers, cell 0", r"^g_cell\\?\[0\\?\]", 0x2f6fd6),
    ("fingers, cell 1", r"^g_cell\\?\[1\\?\]", 0x18a0a0),
    ("accumulator file", r"^u_acc\.", 0xd63a2f),
    ("pilot unit", r"^u_pilot\.", 0xe08a1e),
    ("combiner 0", r"^u_comb_0\.", 0x7b3fc4),
    ("combiner 1", r"^u_comb_1\.", 0xb05cc9),
    ("handover sequencer", r"^u_seq\.", 0x2e9e3f),
    ("register file and ring", r"^u_(regs|ring)\.", 0x8c6d46),
    ("sample buffer and timing", r"^u_(smp|timing_\d|step)\.", 0xc9b02a),
    ("memory pin registers", r"^u_(sample_buffer|bank_\d_\d|scch_\d)\.", 0x555555),
]

cell_sizes = {}
for lef in [kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
            kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
            kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"]:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            cell_sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_path).read()
units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units_per_micron for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(units))]
other_layer = layout.layer(9, 0)
gate_layer = layout.layer(3, 0)
gate_size = 14.0

top.shapes(outline_layer).insert(pya.DBox(die[0], die[1], die[2], die[3]))
for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components):
    name, master, x, y, orient = match.groups()
    if master not in cell_sizes or "fill" in master or "tap" in master:
        continue
    width, height = cell_sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = float(x) / units_per_micron
    y = float(y) / units_per_micron
    box = pya.DBox(x, y, x + width, y + height)
    if master.startswith("RM_"):
        top.shapes(macro_layer).insert(box)
        continue
    # clock gates are drawn enlarged, so that the 343 of them show at this scale
    if master.startswith("sg13g2_slgcp"):
        centre = box.center()
        top.shapes(gate_layer).insert(pya.DBox(centre.x - gate_size / 2, centre.y - gate_size / 2,
                                               centre.x + gate_size / 2, centre.y + gate_size / 2))
    layer = other_layer
    for index, (_, pattern, _) in enumerate(units):
        if re.search(pattern, name):
            layer = unit_layers[index]
            break
    top.shapes(layer).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placed"

def add_layer(source_layer, colour, fill):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{source_layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = fill
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

add_layer(1, 0x000000, 1)
add_layer(2, 0x404040, 5)
add_layer(9, 0xbbbbbb, 0)
for index, (_, _, colour) in enumerate(units):
    add_layer(10 + index, colour, 0)
add_layer(3, 0x000000, 0)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1500, 1000)

for label, _, colour in units:
    print(f"#{colour:06x} {label}")
print("#000000 clock gates, drawn 14 um square")
