import os
import sys

import pya

gds = os.environ["VIEW_GDS"]
top = os.environ["VIEW_TOP"]
macros = os.environ["VIEW_MACROS"].split()

# placed memories from the DEF
placed = {macro: 0 for macro in macros}
with open(os.environ["VIEW_DEF"]) as definition:
    inside = False
    for line in definition:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-" and fields[2] in placed:
                placed[fields[2]] += 1

layout = pya.Layout()
layout.read(gds)
failures = []
if [cell.name for cell in layout.top_cells()] != [top]:
    failures.append(f"top cells {[cell.name for cell in layout.top_cells()]}, expected {top} alone")

# every memory referenced by name and left undefined
top_cell = layout.cell(top)
for macro in macros:
    cell = layout.cell(macro)
    if cell is None:
        failures.append(f"{macro}: not referenced")
        continue
    references = sum(1 for parent in cell.each_parent_inst())
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"{macro}: {references} references ({placed[macro]} placed), defined {not cell.is_ghost_cell()}, "
          f"{cell.child_cells()} subcells, {shapes} shapes")
    if not cell.is_ghost_cell() or cell.child_cells() or shapes:
        failures.append(f"{macro}: the GDS embeds its layout")
    if references != placed[macro]:
        failures.append(f"{macro}: {references} references for {placed[macro]} placed instances")

# nothing else left undefined
for cell in layout.each_cell():
    if cell.is_ghost_cell() and cell.name not in macros:
        failures.append(f"{cell.name}: referenced but not defined")

for failure in failures:
    print(f"FAIL {failure}")
print(f"views gds {gds}: {'FAIL' if failures else 'PASS'}, {layout.cells()} cells")
sys.exit(1 if failures else 0)
