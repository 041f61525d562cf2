"""Picture of a merged GDS with every level of its hierarchy drawn."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layers", required=True, help="layer properties file of the kit")
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--show", required=True, help="comma-separated layer names drawn, such as Metal2.drawing")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    top = layout.cell(args.cell)
    if top is None:
        sys.exit(f"FAIL {args.gds} has no cell {args.cell}")
    view.select_cell(top.cell_index(), 0)
    view.load_layer_props(args.layers)
    shown = {name for name in args.show.split(",") if name}
    for layer in view.each_layer():
        layer.visible = layer.name in shown
    missing = shown - {layer.name for layer in view.each_layer()}
    if missing:
        sys.exit(f"FAIL no layer named {', '.join(sorted(missing))} in {args.layers}")
    view.max_hier()
    view.zoom_fit()

    box = top.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {args.cell} {box.width():.2f} x {box.height():.2f} um at {args.width} x {height} px")


if __name__ == "__main__":
    main()
