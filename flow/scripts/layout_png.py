# -----------------------------------------------------------------------------
# layout_png.py  Picture of a GDS for review and the README
# -----------------------------------------------------------------------------

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--show", nargs="*", default=["30/0", "40/0", "50/0", "60/0", "70/0", "80/0", "90/0"],
                    help="layer/datatype pairs drawn; the lower metals would hide the floorplan")
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds)
view.load_layer_props(args.layers)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
for layer in view.each_layer():
    layer.visible = f"{layer.source_layer}/{layer.source_datatype}" in args.show
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"wrote {args.out} ({args.width} x {height})")
