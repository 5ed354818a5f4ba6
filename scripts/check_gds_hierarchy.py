# The hierarchy of a merged GDS: each cell, how often the top places it, and whether each kit
# cell holds exactly the kit's shapes (a cell merged twice holds them twice).
#
# klayout -zz -rd gds=TOP.gds -rd top=TOP -rd block=BLOCK -rd count=N -rd kit_gds="A.gds B.gds" \
#   -r scripts/check_gds_hierarchy.py
#
# Prints "ok gds_hierarchy ..." or "FAIL gds_hierarchy ..." lines and exits 1 on any FAIL:
# the block not a single cell placed count times in the top, or a kit cell whose shapes differ
# in number from the kit's own.

import sys

import pya


def shape_count(cell):
    return sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())


kit = {}
for name in kit_gds.split():  # noqa: F821 - set by klayout -rd
    library = pya.Layout()
    library.read(name)
    for cell in library.each_cell():
        kit[cell.name] = shape_count(cell)
if not kit:
    print("FAIL gds_hierarchy: no cells in the kit's GDS files")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)  # noqa: F821
root = layout.cell(top)  # noqa: F821
failed = 0
if root is None:
    print(f"FAIL gds_hierarchy: no cell {top}")  # noqa: F821
    sys.exit(1)

placed = {}
for inst in root.each_inst():
    name = layout.cell(inst.cell_index).name
    placed[name] = placed.get(name, 0) + inst.size()
blocks = [cell.name for cell in layout.each_cell() if cell.name == block]  # noqa: F821
if len(blocks) != 1 or placed.get(block, 0) != int(count):  # noqa: F821
    print(f"FAIL gds_hierarchy: {len(blocks)} cells named {block}, placed {placed.get(block, 0)} times in {top}, want 1 cell placed {count} times")  # noqa: F821
    failed += 1
else:
    print(f"ok gds_hierarchy: one cell {block}, placed {count} times in {top}")  # noqa: F821

kit_cells = 0
doubled = []
for cell in layout.each_cell():
    if cell.name not in kit:
        continue
    kit_cells += 1
    have = shape_count(cell)
    if have != kit[cell.name]:
        doubled.append(f"{cell.name} {have}/{kit[cell.name]}")
if kit_cells == 0:
    print("FAIL gds_hierarchy: no kit cell in the GDS")
    failed += 1
elif doubled:
    print(f"FAIL gds_hierarchy: {len(doubled)} of {kit_cells} kit cells hold other than the kit's shapes, e.g. {', '.join(doubled[:5])}")
    failed += 1
else:
    print(f"ok gds_hierarchy: each of {kit_cells} kit cells defined once, with the kit's shapes")

others = sorted(cell.name for cell in layout.each_cell() if cell.name not in kit and cell.name != top)  # noqa: F821
print(f"-- gds_hierarchy: {layout.cells()} cells; top {top} places {', '.join(f'{n} x{c}' for n, c in sorted(placed.items()) if n not in kit)} and {sum(c for n, c in placed.items() if n in kit)} kit cell instances; other cells: {', '.join(others[:12])}{' ...' if len(others) > 12 else ''}")  # noqa: F821
sys.exit(1 if failed else 0)
