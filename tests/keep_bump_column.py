#!/usr/bin/env python3
# Bump feed points of one bump column alone
import argparse
import re
import sys

BUMP_PITCH_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description="Copy the bump feed points of a floorplan, keeping the bumps of one column.")
    parser.add_argument("sources", help="feed points, sources.VDD and sources.VSS")
    parser.add_argument("--column", type=int, required=True, help="bump column, counted from the die's left edge")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Keep the points under the column's pads
    low, high = args.column * BUMP_PITCH_UM, (args.column + 1) * BUMP_PITCH_UM
    lines = ["[power]"]
    text = open(args.sources).read()
    for net in ("VDD", "VSS"):
        found = re.search(rf"^sources\.{net}\s*=\s*\[(.*)\]\s*$", text, re.M)
        if not found:
            sys.exit(f"keep_bump_column: no feed points of {net} in {args.sources}")
        points = re.findall(r'\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', found[1])
        kept = [point for point in points if low <= float(point[1]) < high]
        if not kept:
            sys.exit(f"keep_bump_column: no {net} point in bump column {args.column}")
        lines.append(f"sources.{net} = [" + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in kept) + "]")
        print(f"keep_bump_column: {len(kept)} of {len(points)} {net} points in bump column {args.column}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
