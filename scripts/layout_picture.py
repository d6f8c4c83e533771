# ==============================================================================
# layout_picture.py   Picture of a level's GDS, drawn by KLayout
# ==============================================================================
#
# Usage: layout_picture.py LAYOUT OUT.png [WIDTH]
#
# Draws the routing metals of the layout through every level of its
# hierarchy, each in a colour of its own, so that a routed level shows its
# wiring. OpenROAD's own picture
# of the routed database (layout_image.tcl) left the wiring out, and the
# platform's layer properties draw every metal in near-white.

import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layer numbers of M1 to M7 (drawing datatype 0), bottom first,
# with the colour each is drawn in. M8 and M9 carry only the top's supply
# straps, which would cover the rest, so they are left out.
METALS = [
    (19, "M1", 0x5f5f5f),
    (20, "M2", 0x3b78ff),
    (30, "M3", 0x2fbf4f),
    (40, "M4", 0xff4040),
    (50, "M5", 0xffc020),
    (60, "M6", 0xc040ff),
    (70, "M7", 0x20d0d0),
]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: layout_picture.py LAYOUT OUT.png [WIDTH]")
    layout_path, out = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 2400

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-color", "#303030")
    index = view.load_layout(layout_path, False)
    layout = view.cellview(index).layout()

    drawn = 0
    view.clear_layers()
    for number, name, colour in METALS:
        if layout.find_layer(db.LayerInfo(number, 0)) is None:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
        drawn += 1
    if drawn == 0:
        sys.exit(f"layout_picture.py: {layout_path} has none of the metal layers")

    view.max_hier()
    box = view.cellview(index).cell.dbbox()
    if box.width() <= 0 or box.height() <= 0:
        sys.exit(f"layout_picture.py: {layout_path} has nothing to draw")
    height = max(1, int(round(width * box.height() / box.width())))
    view.resize(width, height)
    view.zoom_box(box)
    view.save_image(out, width, height)
    print(f"layout_picture.py: {out}, {width} x {height} pixels, {drawn} layers")


if __name__ == "__main__":
    main()
