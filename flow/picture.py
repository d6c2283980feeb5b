# Layout picture from a GDS

import os
import sys
import time

import klayout.lay as lay

# Layers drawn, bottom first: GDS layer, datatype, color
LAYERS = [
    (100, 0, 0xd8d8d8),
    (20, 0, 0xa9c4ee),
    (30, 0, 0x3fa34d),
    (40, 0, 0xd1493f),
    (50, 0, 0xe39b2d),
    (60, 0, 0x8a55c2),
    (70, 0, 0x2bb3b8),
    (235, 0, 0x000000),
]
LONG_SIDE = 1000
MAX_BYTES = 300_000


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: picture.py LAYOUT PNG")
    source, picture = sys.argv[1:]
    start = time.time()

    # Load the layout with every level of the hierarchy shown
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(source, True)
    view.max_hier()

    # Draw the metals in fixed colors, and the die outline as a frame
    view.clear_layers()
    for layer, datatype, color in LAYERS:
        node = lay.LayerProperties()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1 if (layer, datatype) == (235, 0) else 0
        node.transparent = False
        view.insert_layer(view.end_layers(), node)

    # Size the picture to the layout, and shrink it until the file is small enough for the README
    die = view.cellview(0).layout().top_cell().dbbox()
    box = die.enlarged(0.005 * die.width(), 0.005 * die.height())
    long_side = LONG_SIDE
    while True:
        scale = long_side / max(box.width(), box.height())
        width, height = round(box.width() * scale), round(box.height() * scale)
        view.save_image_with_options(picture, width, height, 1, 1, 0, box, False)
        size = os.path.getsize(picture)
        if size <= MAX_BYTES or long_side <= 400:
            break
        long_side = int(long_side * 0.8)
    print(f"picture: wrote {picture}, {width} x {height} px, {size / 1e3:.0f} kB, {time.time() - start:.1f} s")
    if size > MAX_BYTES:
        sys.exit(f"picture: {picture} is over {MAX_BYTES / 1e3:.0f} kB even at {long_side} px")


if __name__ == "__main__":
    main()
