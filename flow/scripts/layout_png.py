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
parser.add_argument("--show", nargs="*", default=["30/0", "40/0", "50/0", "60/0", "70/0"],
                    help="layer/datatype pairs drawn; M8 and M9 would hide the signal layers")
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds)
view.load_layer_props(args.layers)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#000000")

# One strong colour a layer with solid fill, so that the density of the
# routing reads at this scale
colours = {"30/0": 0x3060ff, "40/0": 0xe03030, "50/0": 0x30c050, "60/0": 0xe0c020, "70/0": 0xc040e0}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = f"{node.source_layer}/{node.source_datatype}"
    node.visible = name in args.show
    node.dither_pattern = 0
    node.transparent = False
    if name in colours:
        node.fill_color = colours[name]
        node.frame_color = colours[name]
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"wrote {args.out} ({args.width} x {height})")
