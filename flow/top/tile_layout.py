# Tile layout without the kit's cells

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="layout of the hardened tile")
    parser.add_argument("--cell", required=True, help="name of the tile's cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tile = layout.cell(args.cell)
    if tile is None:
        raise SystemExit(f"tile layout: no cell {args.cell} in {args.gds}")

    # Empty the cells below the tile, keeping their names
    # The top's GDS fills them from the kit's layouts, which already hold
    # the same shapes, so a merge that adds them again would draw them twice.
    emptied = 0
    for index in tile.called_cells():
        layout.cell(index).clear_shapes()
        emptied += 1

    layout.write(args.out)
    print(f"tile layout: wrote {args.out}, {emptied} cells emptied below {args.cell}")


if __name__ == "__main__":
    main()
