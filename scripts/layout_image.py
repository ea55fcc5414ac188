"""Layout picture of a level from its GDS."""

import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: layout_image.py GDS PNG WIDTH")
    gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    print(f"Layout picture: reading {gds}", flush=True)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds, True)
    view.max_hier()
    # Show the routing layers M2 to M7 only; the cells' own layers hide everything below them
    shown = {20, 30, 40, 50, 60, 70}
    layers = view.begin_layers()
    while not layers.at_end():
        props = layers.current().dup()
        props.visible = props.source_layer in shown
        view.set_layer_properties(layers, props)
        layers.next()
    box = view.cellview(0).layout().top_cell().dbbox()
    view.zoom_box(box)
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"Layout picture: {png} ({width} x {height})", flush=True)


if __name__ == "__main__":
    main()
