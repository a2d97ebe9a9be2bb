# Tile layout without the kit's cells

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="layout of the hardened tile")
    parser.add_argument("--cell", required=True, help="name of the tile's cell")
    parser.add_argument("--kit-gds", nargs="+", required=True, help="the kit's cell layouts, which the top's GDS reads")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit_cells = set()
    for path in args.kit_gds:
        kit = db.Layout()
        kit.read(path)
        kit_cells.update(cell.name for cell in kit.each_cell())

    layout = db.Layout()
    layout.read(args.gds)
    tile = layout.cell(args.cell)
    if tile is None:
        raise SystemExit(f"tile layout: no cell {args.cell} in {args.gds}")

    # Empty the kit's cells below the tile, keeping their names
    # The top's GDS fills them from the kit's layouts, which already hold
    # the same shapes, so a merge that adds them again would draw them twice.
    # The via cells of the tile's own routing are not in the kit and keep
    # their shapes: emptied, they left every tile in the top without vias.
    emptied = 0
    kept = []
    for index in tile.called_cells():
        cell = layout.cell(index)
        if cell.name in kit_cells:
            cell.clear_shapes()
            emptied += 1
        else:
            kept.append(cell.name)

    layout.write(args.out)
    print(f"tile layout: wrote {args.out}, {emptied} kit cells emptied below {args.cell}, {len(kept)} own cells kept ({' '.join(kept[:4])})")


if __name__ == "__main__":
    main()
