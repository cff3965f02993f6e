# Layout picture of a GDS

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit("usage: $PYTHON_EXE scripts/gds_picture.py GDS PNG [WIDTH]")
gds_path, picture_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 480

# Read the layout
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_path, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
box = top.dbbox()
print(f"gds_picture: {top.name}, {box.width():.1f} x {box.height():.1f} um")

# Show the wells and the signal metals
# Layer numbers are those of the kit's GDS map: the n-well marks the cell
# rows, and M4, M5 and M7 carry most signal and clock wires. M6 holds the
# slices' supply pins, and M8 and M9 the mesh, which would hide the rest.
shown = {
    (1, 0): "#e4e4e4",
    (40, 0): "#d9a441",
    (50, 0): "#3c8dbc",
    (70, 0): "#c0392b",
}
view.set_config("cell-box-visible", "false")
view.set_config("min-inst-label-size", "100000")
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    key = (props.source_layer, props.source_datatype)
    node = props.dup()
    node.visible = key in shown
    if key in shown:
        colour = int(shown[key][1:], 16)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if key == (1, 0) else 1
    view.set_layer_properties(iterator, node)
    iterator.next()
view.max_hier()
view.zoom_box(box)

# Write the picture
height = int(width * box.height() / box.width())
view.save_image(picture_path, width, height)
print(f"gds_picture: wrote {picture_path}, {width} x {height} pixels")
