# A hardened block's GDS made ready to merge into a parent's GDS.
#
# The parent's merge (ORFS's def2stream.py) reads the kit's standard-cell GDS and then the
# block's GDS into one layout, and a cell that both files define gets the shapes of both: up to
# run r28 the top's GDS held every standard cell that the slice uses with its shapes twice. Here
# every cell of the block's GDS that the kit's GDS also defines is emptied, so that the merged
# layout takes those cells from the kit alone, and every other cell below the block's own (the
# vias that the block's DEF defines) gets the block's name in front, so that it cannot merge with
# a parent's cell of the same name. Cells without shapes (the SRAM abstracts) keep their names,
# since the parent's merge allows them empty by name.
#
# klayout -zz -rd in_gds=BLOCK.gds -rd out_gds=OUT.gds -rd top=BLOCK -rd kit_gds="A.gds B.gds" \
#   -r gds_block.py

import sys

import pya

kit = set()
for name in kit_gds.split():  # noqa: F821 - set by klayout -rd
    library = pya.Layout()
    library.read(name)
    kit.update(cell.name for cell in library.each_cell())
if not kit:
    sys.exit("gds_block: no cells in the kit's GDS files")

layout = pya.Layout()
layout.read(in_gds)  # noqa: F821
block = layout.cell(top)  # noqa: F821
if block is None:
    sys.exit(f"gds_block: no cell {top} in {in_gds}")  # noqa: F821

emptied = renamed = kept = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == block.cell_index():
        continue
    if cell.name in kit:
        cell.clear()
        emptied += 1
    elif cell.is_empty():
        kept += 1
    else:
        cell.name = f"{top}_{cell.name}"  # noqa: F821
        renamed += 1
if emptied == 0:
    sys.exit("gds_block: no cell of the block is a kit cell; wrong kit GDS?")
layout.write(out_gds)  # noqa: F821
print(f"gds_block: {emptied} kit cells emptied, {renamed} cells renamed {top}_*, {kept} empty cells kept")  # noqa: F821
