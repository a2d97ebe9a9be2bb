#!/usr/bin/env python3
# Netlist copy with one gate swapped
import argparse
import pathlib
import re
import sys

from netlist_patch import write_patch


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one instance of a cell changed to another cell.")
    parser.add_argument("netlist")
    parser.add_argument("--cell", required=True, help="the cell to look for")
    parser.add_argument("--to", required=True, help="the cell that takes its place, with the same pins")
    parser.add_argument("--index", type=int, default=0, help="which instance of the cell, counted in file order")
    parser.add_argument("-o", "--output", help="the copy")
    parser.add_argument("--patch", help="the edit alone, as a patch of the netlist")
    args = parser.parse_args()
    if not args.output and not args.patch:
        parser.error("give -o, --patch or both")
    text = pathlib.Path(args.netlist).read_text()

    # Find the chosen instance of the cell
    instances = list(re.finditer(r"^(\s*)" + re.escape(args.cell) + r"(\s+)(\S+)(\s*\()", text, flags=re.M))
    if len(instances) <= args.index:
        sys.exit(f"swap_gate: {len(instances)} instances of {args.cell}, none at index {args.index}")
    match = instances[args.index]

    # Write the copy with that one instance changed, its patch or both
    swapped = f"{match.group(1)}{args.to}{match.group(2)}{match.group(3)}{match.group(4)}"
    changed = text[:match.start()] + swapped + text[match.end():]
    if args.output:
        pathlib.Path(args.output).write_text(changed)
    if args.patch:
        write_patch(text, changed, args.netlist, args.patch,
                    f"tests/swap_gate.py --cell {args.cell} --to {args.to} --index {args.index} from {args.netlist}")
    print(f"swap_gate: {match.group(3)} changed from {args.cell} to {args.to}")


if __name__ == "__main__":
    main()
