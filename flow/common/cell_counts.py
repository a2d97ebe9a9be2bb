#!/usr/bin/env python3
# Cell counts of a netlist
import argparse
import collections
import gzip
import os
import re


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*[^}]*?\barea\s*:\s*([\d.]+)", text):
            areas.setdefault(match.group(1), float(match.group(2)))
    return areas


def instances(netlist, top):
    text = open(netlist).read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, flags=re.S)
    body = module.group(1) if module else text
    return re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\\?([\w\[\].$/]+)\s*\(", body, flags=re.M)


def kind(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "HB")):
        return "buffers"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith("TIE"):
        return "ties"
    if cell.startswith(("TAP", "FILL", "DECAP")):
        return "physical"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a synthesized netlist by kind and threshold.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    args = parser.parse_args()
    areas = liberty_areas(os.environ["SLOW_LIBS"].split())

    counts = collections.Counter()
    flavours = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    for cell, _ in instances(args.netlist, args.top):
        if cell not in areas:
            macros[cell] += 1
            continue
        counts[kind(cell)] += 1
        area[kind(cell)] += areas[cell]
        flavours[cell.rsplit("_", 1)[-1]] += 1

    # Report
    total = sum(counts.values())
    print(f"design {args.top}")
    print(f"cells {total}")
    for name in ("flops", "clock gates", "buffers", "inverters", "logic", "ties"):
        print(f"{name.replace(' ', '_')} {counts[name]}")
    print(f"area_um2 {sum(area.values()):.1f}")
    print(f"flop_area_um2 {area['flops']:.1f}")
    for flavour in ("L", "R", "SL"):
        share = 100.0 * flavours[flavour] / total if total else 0.0
        print(f"vt_{flavour} {flavours[flavour]} ({share:.1f}%)")
    for name, number in sorted(macros.items()):
        print(f"macro {name} {number}")


if __name__ == "__main__":
    main()
