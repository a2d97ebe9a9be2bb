# DEF to GDS with the kit's cell layouts

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the layer map and reader settings from the kit's technology, with
    # the LEF files given here, because the technology names its LEF relative
    # to a folder that is not ours
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    # Read the DEF with every cell as an empty placeholder
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}")

    # Fill the placeholders from the cell layouts
    used = {layout.cell(index).name for index in top.called_cells()}
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Drop the library's cells that the design does not place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # Stop on a placed cell that no layout filled
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    if empty:
        print(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}", file=sys.stderr)
        sys.exit(1)

    layout.write(args.out)
    print(f"gds: wrote {args.out}, {len(used)} cell kinds")


if __name__ == "__main__":
    main()
