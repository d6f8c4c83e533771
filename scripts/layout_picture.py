# ==============================================================================
# layout_picture.py   Picture of a level's GDS, drawn by KLayout
# ==============================================================================
#
# Usage: layout_picture.py LAYOUT LAYER_PROPERTIES OUT.png [WIDTH]
#
# Draws every layer of the layout through all levels of its hierarchy with
# the platform's layer properties, so that a routed level shows its wiring.
# OpenROAD's own picture of the routed database (layout_image.tcl) left the
# wiring out.

import sys

import klayout.lay as lay


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: layout_picture.py LAYOUT LAYER_PROPERTIES OUT.png [WIDTH]")
    layout, properties, out = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 2400

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(layout, True)
    view.load_layer_props(properties)
    view.max_hier()
    view.zoom_fit()

    box = view.box()
    if box.width() <= 0 or box.height() <= 0:
        sys.exit(f"layout_picture.py: {layout} has nothing to draw")
    height = max(1, int(round(width * box.height() / box.width())))
    view.save_image(out, width, height)
    print(f"layout_picture.py: {out}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
