"""Render a GDS to a small PNG, one solid colour per chosen layer.

Usage: layout_picture.py GDS OUT.png WIDTH LAYER=COLOUR[,LAYER=COLOUR...]

Each LAYER is a GDS layer number, drawn with all its datatypes in COLOUR
(#rrggbb); no other layer is drawn, so
that a dense layout stays readable at a small size. For ASAP7: M2 20,
M3 30, M4 40, M5 50, M6 60, M7 70, M8 80, M9 90.
"""

import sys

import klayout.db as db
import klayout.lay as lay


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    gds, out, width = argv[1], argv[2], int(argv[3])
    chosen = []
    for item in argv[4].split(","):
        number, colour = item.split("=")
        chosen.append((int(number), int(colour.lstrip("#"), 16)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, False)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if top is None:
        sys.exit(f"layout_picture: {gds} has no single top cell")
    view.clear_layers()

    drawn = 0
    for number, colour in chosen:
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if info.layer != number:
                continue
            props = lay.LayerProperties()
            props.source = f"{info.layer}/{info.datatype}@1"
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0
            props.width = 0
            view.insert_layer(view.end_layers(), props)
            drawn += 1
    if not drawn:
        sys.exit(f"layout_picture: none of the layers {[n for n, _ in chosen]} is in {gds}")

    view.max_hier()
    box = top.dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(out, width, height)
    print(f"layout_picture: {out}, {width} x {height} px, {top.name} {box.width():.2f} x {box.height():.2f} um, "
          f"{drawn} layers")


if __name__ == "__main__":
    main(sys.argv)
