import os
import sys

import pya

build = os.environ["STREAM_BUILD"]
top = os.environ["STREAM_TOP"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = os.environ["STREAM_MACROS"].split()

# layout from the routed DEF
# the LEF files are named with absolute paths, since the technology file would look for them
# beside the DEF and a layout without them loses its vias with only a warning
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef") for macro in macros]

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top_index = layout.cell(top).cell_index()

# cell views from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for macro in macros:
    layout.read(os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds"))

# the top and what it uses
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in stream.each_cell():
    # the memories' bit-cell kit has a few physical-only cells with no shapes of their own
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_"):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not used by the top")
        errors += 1

stream.write(os.path.join(build, "final.gds"))
print(f"wrote {os.path.join(build, 'final.gds')} with {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
