"""Picture of a region of the filled GDS: cell outlines, drawn Metal1, and the Metal1, Activ and GatPoly fill."""

import argparse

import klayout.db as db
import klayout.lay as lay

# Front end and Metal1, where the fill goes between the cells: (layer, datatype), fill and frame color, dither
LAYERS = [
    ((189, 4), 0xffffff, 0x9090a0, 1),   # cell outlines
    ((8, 0), 0x8090b0, 0x5060a0, 5),     # Metal1, drawn
    ((8, 22), 0x3070f0, 0x2050c0, 0),    # Metal1 fill
    ((1, 22), 0x30a050, 0x208040, 0),    # Activ fill
    ((5, 22), 0xd04040, 0xa02020, 0),    # GatPoly fill
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="the region in um")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    view.clear_layers()
    for (layer, datatype), fill, frame, dither in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    x1, y1, x2, y2 = args.window
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = round(args.width * (y2 - y1) / (x2 - x1))
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {x2 - x1:g} x {y2 - y1:g} um of {args.gds}")


if __name__ == "__main__":
    main()
