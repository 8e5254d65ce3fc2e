# Layout picture from a merged GDS
#
# Run with a Python that has the klayout module: GDS, PNG and width in pixels. It draws M1 to M7 of
# every cell down the hierarchy, so that a top's picture shows its partitions' contents, and leaves
# out the power layers M8 and M9, which would cover them.
import sys
import time

import klayout.lay as lay

SHOWN_LAYERS = {19, 20, 30, 40, 50, 60, 70}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gds_picture.py GDS PNG WIDTH")
    gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    start = time.time()
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    # Show the signal layers only
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = properties.source_layer in SHOWN_LAYERS
        shown += properties.visible
        view.set_layer_properties(layer, properties)
        layer.next()
    if shown == 0:
        sys.exit(f"Layout picture: none of the layers {sorted(SHOWN_LAYERS)} is in {gds}")
    box = view.active_cellview().cell.dbbox()
    view.zoom_box(box)
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
    print(f"Layout picture: {png}, {width} x {height} pixels, {shown} layers, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
