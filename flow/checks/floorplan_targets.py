#!/usr/bin/env python3
# Tile utilization and channel widths
import argparse
import fnmatch
import os
import re
import sys

# Allow the planned 52% two points either way, because the core is rounded up
# to whole rows and sites. The start counts a buffer at every signal port
# but the clock, as the floorplan does, because the buffers join only at
# placement and the feedthroughs' 630 ports alone weigh 1.3% of the core.
START_UTILIZATION = (50.0, 54.0)
CHANNEL_LIMIT_UM = 10.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Tile pairs that face each other across a channel, by their gen_tile index
ROW_NEIGHBOURS = ((0, 1), (1, 2), (2, 3), (4, 5), (5, 6))
COLUMN_NEIGHBOURS = ((1, 4), (2, 5), (3, 6))


def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = [(site, int(count)) for site, count in
            re.findall(r"^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+1\b", text, flags=re.M)]
    block = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", block.group(1) if block else "", flags=re.M):
        components.append((name.replace("\\", ""), master, float(x) / unit, float(y) / unit, orient))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", block.group(1), flags=re.M) if block else []
    return rows, components, masters


def signal_ports(path, carried_patterns):
    text = open(path).read()
    block = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, flags=re.M | re.S)
    if not block:
        return 0, 0
    ports = re.findall(r"^\s*-\s+(\S+)(.*?);", block.group(1), flags=re.M | re.S)
    signals = [name.replace("\\", "") for name, body in ports if re.search(r"\+\s+USE\s+SIGNAL\b", body)]
    carried = [name for name in signals if any(fnmatch.fnmatchcase(name, pattern) for pattern in carried_patterns)]
    return len(signals) - len(carried), len(carried)


def box(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def report(passed, name, detail):
    print(f"{'pass' if passed else 'MISS'}  {name}: {detail}", flush=True)
    return passed


def utilization(args):
    sizes, sites = read_lef_sizes(args.lef)
    results = []
    figures = {}
    for label, path in (("start", args.floorplan), ("placed", args.placed)):
        rows, components, masters = read_def(path)
        core = sum(count * sites[site][0] * sites[site][1] for site, count in rows)
        unknown = [master for master in masters if master not in sizes]
        logic = sum(sizes[master][0] * sizes[master][1] for master in masters if master in sizes and not PHYSICAL.match(master))
        physical = sum(sizes[master][0] * sizes[master][1] for master in masters if master in sizes and PHYSICAL.match(master))
        if not core or unknown:
            results.append(report(False, f"{label} utilization", f"{path}: core {core:.1f} um2, cells without a size {unknown[:3]}"))
            continue
        ports = 0.0
        if label == "start":
            count, carried = signal_ports(path, args.carried)
            if args.port_buffer not in sizes:
                results.append(report(False, "start utilization", f"{path}: no size of the port buffer {args.port_buffer}"))
                continue
            ports = count * sizes[args.port_buffer][0] * sizes[args.port_buffer][1]
        figures[label] = 100.0 * (logic + ports) / core
        print(f"      {label}: {path}, core {core:.1f} um2, {len(masters)} cells of which {len(components)} placed, "
              f"logic {logic:.1f} um2 ({100.0 * logic / core:.1f}%), port buffers {ports:.1f} um2"
              f"{f' (none at {carried} carried pins)' if label == 'start' else ''}, "
              f"taps {physical:.1f} um2 ({100.0 * physical / core:.1f}%)")

    # Judge the start and report the placement
    if "start" in figures:
        low, high = START_UTILIZATION
        results.append(report(low <= figures["start"] <= high, "starting utilization",
                              f"{figures['start']:.1f}% of the core in logic cells and port buffers, target 52% ({low:.0f} to {high:.0f}%)"))
    if "placed" in figures:
        results.append(report(True, "placed utilization", f"{figures['placed']:.1f}% of the core in logic cells (reported, not judged)"))
    return results


def channels(args):
    sizes, sites = read_lef_sizes(args.lef)
    rows, components, masters = read_def(args.placed)
    results = []
    tiles = {}
    for name, master, x, y, orient in components:
        if master == args.tile:
            index = re.search(r"gen_tile\[(\d+)\]", name)
            tiles[int(index.group(1)) if index else name] = box(sizes, master, x, y, orient)
    if not report(sorted(tiles, key=str) == list(range(8)), "tiles", f"{len(tiles)} copies of {args.tile} at {sizes.get(args.tile)} um, "
                  f"indices {sorted(tiles, key=str)}"):
        return [False]

    # Gap of each facing pair, and the strip between them
    strips = []
    for left, right in ROW_NEIGHBOURS:
        a, b = tiles[left], tiles[right]
        gap = b[0] - a[2]
        strips.append((f"T{left}-T{right}", (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))))
        results.append(report(0 < gap <= CHANNEL_LIMIT_UM, f"channel T{left}-T{right}", f"{gap:.3f} um, limit {CHANNEL_LIMIT_UM:.0f} um"))
    for low, high in COLUMN_NEIGHBOURS:
        a, b = tiles[low], tiles[high]
        gap = b[1] - a[3]
        strips.append((f"T{low}-T{high}", (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])))
        results.append(report(0 < gap <= CHANNEL_LIMIT_UM, f"channel T{low}-T{high}", f"{gap:.3f} um, limit {CHANNEL_LIMIT_UM:.0f} um"))
    # The middle channel also takes the crossings between the rows' channels
    strips.append(("middle", (tiles[1][0], tiles[1][3], tiles[3][2], tiles[4][1])))

    # Cells in the channels
    cells = [(name, box(sizes, master, x, y, orient)) for name, master, x, y, orient in components
             if master != args.tile and master in sizes]
    unknown = sorted({master for name, master, x, y, orient in components if master not in sizes})
    results.append(report(not unknown, "cell sizes", f"{len(cells)} cells, masters without a size {unknown[:3] or 'none'}"))
    for label, strip in strips:
        inside = [name for name, outline in cells if overlap(strip, outline)]
        results.append(report(not inside, f"cells in channel {label}",
                              f"{len(inside)} in {strip[2] - strip[0]:.2f} x {strip[3] - strip[1]:.2f} um" + (f", first {inside[0]}" if inside else "")))
    return results


def main():
    parser = argparse.ArgumentParser(description="Check the tile's utilization or the top's channels.")
    commands = parser.add_subparsers(dest="command", required=True)
    tile = commands.add_parser("utilization", help="starting and placed utilization of the tile")
    tile.add_argument("--floorplan", required=True, help="DEF before placement")
    tile.add_argument("--placed", required=True, help="DEF after placement")
    tile.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    tile.add_argument("--port-buffer", required=True, help="cell that placement puts at every signal port")
    tile.add_argument("--carried", nargs="*", default=[],
                      help="ports of carried nets, which get no port buffer (their buffer stands in the DEF)")
    top = commands.add_parser("channels", help="channel widths and contents of the placed top")
    top.add_argument("--placed", required=True, help="placed DEF of the top")
    top.add_argument("--tile", default="slow_tile")
    top.add_argument("--lef", nargs="+", required=True, help="tile LEF and cell LEFs")
    args = parser.parse_args()

    inputs = [args.placed] + args.lef + ([args.floorplan] if args.command == "utilization" else [])
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print(f"{args.command}: FAIL, missing input {' '.join(missing)}")
        return 1
    results = utilization(args) if args.command == "utilization" else channels(args)
    misses = results.count(False)
    print(f"{args.command}: {'PASS' if not misses else 'FAIL'}, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
