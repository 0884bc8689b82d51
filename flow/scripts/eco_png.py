# -----------------------------------------------------------------------------
# eco_png.py  Picture of the ECO's new cells and spares
# -----------------------------------------------------------------------------

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="cell list written by eco_cells.tcl")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--min-pixels", type=int, default=5, help="smallest side of a cell in the picture")
args = parser.parse_args()

# Class in the cell list, legend label and colour, in legend order
classes = [
    ("patch",         "patch cell",        0xff8020),
    ("clock_leaf",    "clock leaf buffer", 0xff40ff),
    ("repair_buffer", "repair buffer",     0xffff40),
    ("other",         "other new cell",    0xffffff),
    ("spare",         "spare cell",        0x20c0ff),
    ("spare_used",    "spare used by 1.3", 0xff2020),
]

# -----------------------------------------------------------------------------
# Cell list
# -----------------------------------------------------------------------------

boxes = {}
with open(args.cells) as file:
    for line in file:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        boxes.setdefault(fields[0], []).append(db.DBox(*(float(value) for value in fields[1:5])))

if "die" not in boxes:
    raise SystemExit(f"{args.cells}: no die box")
unknown = set(boxes) - {"die", "core", "macro"} - {name for name, label, colour in classes}
if unknown:
    raise SystemExit(f"{args.cells}: unknown class {', '.join(sorted(unknown))}")
die = boxes["die"][0]

# -----------------------------------------------------------------------------
# Frame
# -----------------------------------------------------------------------------

margin = 0.02 * die.width()
legend_height = 0.07 * die.width()
frame = db.DBox(die.left - margin, die.bottom - margin - legend_height, die.right + margin, die.top + margin)
um_per_pixel = frame.width() / args.width
height = round(args.width * frame.height() / frame.width())

# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco_cells")
layers = {name: layout.layer(index + 1, 0) for index, name in
          enumerate(["die", "macro", "text"] + [name for name, label, colour in classes])}

top.shapes(layers["die"]).insert(die)
for box in boxes.get("macro", []):
    top.shapes(layers["macro"]).insert(box)

# Cells are drawn at least min-pixels wide and high about their centres. At
# true size a standard cell row is about one pixel high.
smallest = args.min_pixels * um_per_pixel
for name, label, colour in classes:
    shapes = top.shapes(layers[name])
    for box in boxes.get(name, []):
        half_width = max(box.width(), smallest) / 2
        half_height = max(box.height(), smallest) / 2
        shapes.insert(db.DBox(box.center().x - half_width, box.center().y - half_height,
                              box.center().x + half_width, box.center().y + half_height))

# Legend of the classes present. The view's font 0 at size 2 takes 11
# pixels a character.
swatch = 12 * um_per_pixel
x = die.left
y = die.bottom - margin - legend_height / 2
for name, label, colour in classes:
    if name not in boxes:
        continue
    top.shapes(layers[name]).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    string = f"{label} ({len(boxes[name])})"
    text = db.DText(string, db.DTrans(db.DVector(x + 1.8 * swatch, y)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(text)
    x += 1.8 * swatch + (11 * len(string) + 40) * um_per_pixel

# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("text-font", "0")
view.set_config("default-font-size", "2")

# Layers lower in the list are drawn over those above, so the few clock
# leaves and repair buffers, which follow the patch cells, show among them.
# The text layer is black to hide the mark that the view puts at each
# text's origin, and text-color gives the letters their colour.
styles = [("die", 0xc0c0c0, False), ("macro", 0x909090, False), ("text", 0x000000, False)]
styles += [(name, colour, True) for name, label, colour in classes]
for name, colour, filled in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if filled else 1
    node.transparent = False
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_box(frame)
view.save_image(args.out, args.width, height)
print(f"wrote {args.out} ({args.width} x {height})")
