# Hand-off GDS read-back

import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True, help="name the top cell must have")
parser.add_argument("--lef", help="abstract whose outline must hold the layout")
parser.add_argument("--block", help="cell placed in the top")
parser.add_argument("--count", type=int, default=0, help="placements of the block")
parser.add_argument("--empty", default="fakeregfile_.*", help="cells that may be empty")
parser.add_argument("--case", help="bad input, applied to the layout once it is read")
args = parser.parse_args()
failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"handoff: FAIL {message}", flush=True)


def microns(box):
    return f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"


# Read the layout
layout = db.Layout()
layout.read(args.gds)
if args.case:
    print(f"handoff: case {args.case}")
    exec(open(args.case).read())
tops = layout.top_cells()
names = [cell.name for cell in tops]
print(f"handoff: {args.gds} has {layout.cells()} cells and {len(names)} top cells {names[:5]}")
if len(tops) != 1:
    fail(f"{len(tops)} top cells {names[:5]}, expected {args.top} alone")
    print("handoff: done")
    raise SystemExit(1)
top = tops[0]
if top.name != args.top:
    fail(f"the top cell is {top.name}, expected {args.top}")
box = top.dbbox()
print(f"handoff: bounding box {microns(box)}")

# Look for empty cells
# A cell without shapes or instances has lost its layout in the merge.
allowed = re.compile(args.empty)
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not allowed.fullmatch(cell.name))
if empty:
    fail(f"{len(empty)} cells are empty: {empty[:5]}")

# Compare the outline with the abstract
if args.lef:
    abstract = db.Layout()
    abstract.read(args.lef)
    macro = abstract.cell(args.top)
    if macro is None:
        fail(f"{args.lef} has no macro {args.top}")
    else:
        outline = macro.dbbox()
        grid = layout.dbu
        if not outline.enlarged(grid, grid).contains(box.p1) or not outline.enlarged(grid, grid).contains(box.p2):
            fail(f"the layout reaches {microns(box)}, outside the abstract's {microns(outline)}")
        else:
            print(f"handoff: inside the abstract's outline {microns(outline)}")

# Check the block placements
# The west column is in R0 and the east column mirrored about the y axis,
# which is MY in DEF and M90 in KLayout. Slice s is in row s/2 from the
# north, so the odd slices are the east ones.
placements = []
if args.block:
    block = layout.cell(args.block)
    if block is None:
        fail(f"no cell {args.block}")
    else:
        for instance in top.each_inst():
            if instance.cell_index != block.cell_index():
                continue
            if instance.is_regular_array():
                fail(f"{args.block} is placed as an array of {instance.na} x {instance.nb}")
                continue
            placements.append((instance.dbbox(), instance.trans))
        if len(placements) != args.count:
            fail(f"{args.block} is placed {len(placements)} times, expected {args.count}")
        middle = box.center().x
        west = sorted((item for item in placements if item[0].center().x < middle), key=lambda item: -item[0].center().y)
        east = sorted((item for item in placements if item[0].center().x >= middle), key=lambda item: -item[0].center().y)
        if len(west) != len(east):
            fail(f"{len(west)} {args.block} placements on the west and {len(east)} on the east")
        orientations = {db.Trans.R0.rot: "R0", db.Trans.M90.rot: "MY"}
        for column, (side, label) in enumerate(((west, "R0"), (east, "MY"))):
            for row, (outline, trans) in enumerate(side):
                index = 2 * row + column
                orientation = orientations.get(trans.rot, str(trans))
                print(f"handoff: {args.block} {index} at ({outline.left:.3f}, {outline.bottom:.3f}) um, {orientation}")
                if orientation != label:
                    fail(f"{args.block} {index} at ({outline.left:.3f}, {outline.bottom:.3f}) um is {orientation}, expected {label}")

if not failures:
    placed = f", {args.block} placed {len(placements)} times, MY on the odd ones" if args.block else ""
    print(f"handoff: result top cell {top.name}, {layout.cells()} cells, bounding box {microns(box)}{placed}")
print("handoff: done")
raise SystemExit(1 if failures else 0)
