"""Picture of the whole engine from its GDS, with the slice's own GDS merged in."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers M1 to M7 as GDS layer, colour and stipple, drawn in this order. M8 and M9
# carry only the power grid, which would cover the slices, so they are left out with the
# device layers. The cells' own M1 and the straps on M5 and M6 are stippled, or they would
# hide the signal routing.
METALS = (
    (19, 0x4060ff, 2), (20, 0xff4040, 2), (30, 0x40c040, 0), (40, 0xff9020, 0),
    (50, 0x30c0ff, 2), (60, 0xb070ff, 2), (70, 0xffe040, 0),
)
OUTLINE_LAYER = (255, 0)


def fail(message):
    print("FAIL picture: " + message)
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail("cannot read %s: %s" % (path, error))
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def hierarchy_shapes(layout, cell):
    total = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        total += sum(child.shapes(layer).size() for layer in layout.layer_indexes())
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.top)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (args.top, error))
    if len(layout.top_cells()) != 1 or layout.top_cells()[0].name != "comber_ppe":
        fail("%s has top cells %s, not comber_ppe alone" % (args.top, [cell.name for cell in layout.top_cells()]))
    top = layout.top_cells()[0]
    slice_cell = layout.cell("ppe_slice")
    if slice_cell is None:
        fail("%s has no ppe_slice cell" % args.top)
    before = hierarchy_shapes(layout, slice_cell)

    # The slice's cells replace those of the same name, so an abstract or empty slice in the
    # top's GDS gets the slice's layout, and a full one gets the same layout again.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    try:
        layout.read(args.slice, options)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (args.slice, error))
    slice_cell = layout.cell("ppe_slice")
    after = hierarchy_shapes(layout, slice_cell)
    if after == 0:
        fail("the slice's GDS %s has no shapes under ppe_slice" % args.slice)
    print("picture: ppe_slice held %d shapes in the top's GDS, %d after merging %s" % (before, after, args.slice))

    # The SRAMs and the sensor have abstracts only, so their outlines are drawn from their LEF.
    sizes = lef_sizes(args.lef)
    if layout.find_layer(*OUTLINE_LAYER) is not None:
        fail("layer %d/%d, which the outlines take, is in use" % OUTLINE_LAYER)
    outline = layout.layer(*OUTLINE_LAYER)
    drawn = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or hierarchy_shapes(layout, cell) or cell.parent_cells() == 0:
            continue
        if cell.name not in sizes:
            fail("cell %s is empty and no LEF gives its size" % cell.name)
        width, height = sizes[cell.name]
        cell.shapes(outline).insert(db.DBox(0, 0, width, height))
        drawn.append(cell.name)
    print("picture: outlines of %s" % ", ".join(sorted(drawn)))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, pattern in METALS:
        node = lay.LayerProperties()
        node.source = "%d/0@1" % number
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerProperties()
    node.source = "%d/%d@1" % OUTLINE_LAYER
    node.fill_color = 0x606060
    node.frame_color = 0xffffff
    node.dither_pattern = 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = top.dbbox()
    view.zoom_box(box)
    height = int(round(args.width * box.height() / box.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, box, False)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        fail("no picture written to %s" % args.out)
    print("picture: %s, %d x %d px" % (args.out, args.width, height))


if __name__ == "__main__":
    main()
