"""Render a GDS to a small PNG with the platform's layer colours.

Usage: layout_picture.py GDS LYP OUT.png WIDTH [LAYERS]

LAYERS, if given, is a comma-separated list of GDS layer numbers to show
(for example 1,19,20,30,40,50,60,70 for the wells and metals); every other
layer is hidden, so that a large layout stays readable at a small size.
"""

import sys

import klayout.db as db
import klayout.lay as lay


def main(argv):
    if len(argv) not in (5, 6):
        sys.exit(__doc__)
    gds, lyp, out, width = argv[1], argv[2], argv[3], int(argv[4])
    shown = None
    if len(argv) == 6:
        shown = {int(number) for number in argv[5].split(",")}

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    view.load_layer_props(lyp)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if top is None:
        sys.exit(f"layout_picture: {gds} has no single top cell")
    view.max_hier()

    visible = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        keep = shown is None or node.source_layer in shown
        node.visible = keep
        visible += keep
        iterator.next()
    if not visible:
        sys.exit(f"layout_picture: none of the layers {sorted(shown)} is in {lyp}")

    box = top.dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(out, width, height)
    print(f"layout_picture: {out}, {width} x {height} px, {top.name} {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main(sys.argv)
