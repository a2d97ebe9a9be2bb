#!/usr/bin/env python3
# SLVT share of the tile, the top and the whole block
import argparse
import collections
import os
import re
import sys

LIMIT_PERCENT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule", text, flags=re.S)
    if len(modules) != 1:
        sys.exit(f"vt share: FAIL, {path} holds {len(modules)} modules, one expected")
    name, body = modules[0]
    flavours = collections.Counter()
    macros = collections.Counter()
    physical = 0
    for cell in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", body, flags=re.M):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        kit = re.match(r"\w+_ASAP7_75t_(R|L|SL)$", cell)
        if not kit:
            macros[cell] += 1
        elif PHYSICAL.match(cell):
            physical += 1
        else:
            flavours[kit.group(1)] += 1
    return name, flavours, macros, physical


def report(label, flavours):
    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells if cells else 100.0
    passed = cells > 0 and share <= LIMIT_PERCENT
    print(f"{'pass' if passed else 'MISS'}  {label}: {cells} cells, SLVT {flavours['SL']} ({share:.1f}%), "
          f"LVT {flavours['L']}, RVT {flavours['R']}, limit {LIMIT_PERCENT:.0f}%")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share of every level and of the whole block.")
    parser.add_argument("--tile", required=True, help="netlist of the tile")
    parser.add_argument("--top", required=True, help="netlist of the top, with the tile as a macro")
    args = parser.parse_args()
    missing = [path for path in (args.tile, args.top) if not os.path.exists(path)]
    if missing:
        print(f"vt share: FAIL, missing input {' '.join(missing)}")
        return 1

    tile_name, tile, tile_macros, tile_physical = read_netlist(args.tile)
    top_name, top, top_macros, top_physical = read_netlist(args.top)
    print(f"vt share: {tile_name} from {args.tile}, {top_name} from {args.top}; "
          f"{tile_physical + top_physical} tap, filler and decap cells left out")
    copies = top_macros.get(tile_name, 0)
    others = {name: number for name, number in top_macros.items() if name != tile_name}
    results = [copies > 0 and not others and not tile_macros]
    print(f"{'pass' if results[0] else 'MISS'}  macros: {copies} copies of {tile_name} in {top_name}, other cells without a flavour {others or tile_macros or 'none'}")

    # Each level, then the block with every tile copy
    results.append(report(tile_name, tile))
    results.append(report(top_name, top))
    block = collections.Counter()
    for flavour in ("L", "R", "SL"):
        block[flavour] = copies * tile[flavour] + top[flavour]
    results.append(report(f"block ({copies} x {tile_name} + {top_name})", block))
    misses = results.count(False)
    print(f"vt share: {'PASS' if not misses else 'FAIL'}, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
