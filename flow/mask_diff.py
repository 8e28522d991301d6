import os

import pya

before_path = os.environ["MASK_BEFORE"]
after_path = os.environ["MASK_AFTER"]
top = os.environ["MASK_TOP"]
report_path = os.environ["MASK_REPORT"]
png_path = os.environ.get("MASK_PNG", "")
box_um = [float(value) for value in os.environ.get("MASK_BOX", "").split()]

before = pya.Layout()
before.read(before_path)
after = pya.Layout()
after.read(after_path)

# every layer of either stream, compared as merged polygons of the whole top cell, memories and
# standard cells included
layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
changed = []
lines = [f"mask comparison of {after_path} against {before_path}, top cell {top}",
         "layer/datatype  shapes_before  shapes_after  differing_polygons  differing_area_um2"]
for layer, datatype in layers:
    regions = []
    counts = []
    for layout in (before, after):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
            counts.append(0)
            continue
        iterator = layout.top_cell().begin_shapes_rec(index)
        regions.append(pya.Region(iterator))
        counts.append(regions[-1].count())
    difference = regions[0] ^ regions[1]
    area = difference.area() * before.dbu * before.dbu
    lines.append(f"{layer}/{datatype:<13} {counts[0]:>13} {counts[1]:>13} {difference.count():>19} {area:>19.3f}")
    if not difference.is_empty():
        changed.append((layer, datatype, difference))
lines.append("changed: " + (", ".join(f"{layer}/{datatype}" for layer, datatype, _ in changed) or "none"))
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

# picture of the changed shapes over the new routing in a window around the change
if png_path:
    marks = after.layer(1000, 0)
    for _, _, difference in changed:
        after.top_cell().shapes(marks).insert(difference)
    view = pya.LayoutView()
    view.show_layout(after, False)
    view.max_hier()
    view.clear_layers()
    shown = [("Metal1", (8, 0), 0xd9d9d9), ("Metal2", (10, 0), 0x9fc5e8), ("Metal3", (30, 0), 0x93c47d),
             ("Metal4", (50, 0), 0xf6b26b), ("changed", (1000, 0), 0xcc0000)]
    for name, (layer, datatype), colour in shown:
        node = pya.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if name == "changed" else 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    if box_um:
        view.zoom_box(pya.DBox(*box_um))
    else:
        view.zoom_fit()
    view.save_image(png_path, 1500, 1000)
    print(f"wrote {png_path}")
