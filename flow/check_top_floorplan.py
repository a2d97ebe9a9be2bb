#!/usr/bin/env python3
# Top floorplan check
import re
import sys
from pathlib import Path

CHANNEL_MIN_UM = 7.9
CHANNEL_MAX_UM = 10.0
PIN_EDGE_UM = 1.0
ALL_LAYERS = [f"M{index}" for index in range(1, 10)]
SIGNAL_TOP = 7
SUPPLY_TOP = "M9"
SUPPLY_NETS = {"VDD", "VSS"}
NOTCH_SLACK_UM = 0.1

# Tile slot and orientation, in DEF terms (FS is MX)
TILE_SLOTS = {
    0: (0, 0, "FS"), 1: (1, 0, "FS"), 2: (2, 0, "FS"), 3: (3, 0, "FS"),
    4: (1, 1, "N"), 5: (2, 1, "N"), 6: (3, 1, "N"), 7: (0, 2, "N"),
}
ISSUE_FIELDS = {"iss_valid": 1, "iss_src1_tag": 8, "iss_src2_tag": 8, "iss_dst_valid": 1, "iss_dst_tag": 8,
                "iss_class": 2, "iss_age": 9, "iss_payload": 64}
EDGE_PORTS = ["clk", "scan_clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"]


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def covered(boxes, area, step=0.5):
    # Sample the area on a grid and find each point inside some box
    columns = max(2, int((area[2] - area[0]) / step) + 1)
    rows = max(2, int((area[3] - area[1]) / step) + 1)
    for i in range(columns):
        x = area[0] + 0.01 + (area[2] - area[0] - 0.02) * i / (columns - 1)
        for j in range(rows):
            y = area[1] + 0.01 + (area[3] - area[1] - 0.02) * j / (rows - 1)
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    parts = sections(text)
    components = {}
    for item in statements(parts["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    for item in statements(parts["PINS"]):
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if layer and place:
            pins[name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
        else:
            pins[name] = None
    layer_blockages = {}
    placement_blockages = []
    for item in statements(parts["BLOCKAGES"]):
        rects = [tuple(int(value) / units for value in rect) for rect in re.findall(
            r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)]
        layer = re.match(r"-\s+LAYER\s+(\S+)", item)
        if layer:
            layer_blockages.setdefault(layer.group(1), []).extend(rects)
        elif re.match(r"-\s+PLACEMENT", item) and "+ SOFT" not in item and "+ PARTIAL" not in item:
            placement_blockages.extend(rects)
    supply = {}
    for item in statements(parts["SPECIALNETS"]):
        net = re.match(r"-\s+(\S+)", item).group(1)
        supply[net] = wire_shapes(item, units)
    signal_layers = set()
    for item in statements(parts["NETS"]):
        signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item))
    return die, components, pins, layer_blockages, placement_blockages, supply, signal_layers


def wire_shapes(item, units):
    # Turn each special wire segment into a rectangle on its layer
    shapes = []
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
            r"\(\s*(\S+)\s+(\S+)\s*\)", item):
        half = int(width) / 2
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        shapes.append((layer, tuple(value / units for value in box)))
    for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+\d+\s+\+\s+SHAPE\s+\w+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\w+", item):
        shapes.append((layer, None))
    return shapes


def read_cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              Path(path).read_text(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def setting(settings, name):
    match = re.search(rf"^set\s+{name}\s+(\S+)", Path(settings).read_text(), re.M)
    return match.group(1) if match else None


def issue_port(name):
    match = re.match(r"(iss_\w+)\[(\d+)\]$", name)
    if not match or match.group(1) not in ISSUE_FIELDS:
        return None
    return int(match.group(2)) // ISSUE_FIELDS[match.group(1)]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_top_floorplan.py LAYOUT.def SETTINGS.tcl TILE.lef [CELL.lef ...]")
    def_path, settings, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_cell_sizes(lefs)
    die, components, pins, layer_blockages, placement_blockages, supply, signal_layers = read_def(def_path)
    misses = []

    def check(condition, message):
        print(("ok    " if condition else "MISS  ") + message)
        if not condition:
            misses.append(message)

    print(f"check_top_floorplan: {def_path}")

    # Tiles
    tile_width, tile_height = sizes["slow_tile"]
    tiles = {}
    for name, (master, x, y, orient) in components.items():
        if master == "slow_tile":
            match = re.search(r"gen_tile\W*(\d+)\W", name)
            tiles[int(match.group(1)) if match else name] = (x, y, x + tile_width, y + tile_height, orient)
    check(sorted(tiles) == list(range(8)), f"eight tiles gen_tile[0..7] placed, found {sorted(tiles, key=str)}")
    if sorted(tiles) != list(range(8)):
        return finish(misses)
    for index, (column, row, orient) in TILE_SLOTS.items():
        check(tiles[index][4] == orient, f"T{index} orientation {tiles[index][4]}, target {orient}")
    columns = {0: [0, 7], 1: [1, 4], 2: [2, 5], 3: [3, 6]}
    rows = {0: [0, 1, 2, 3], 1: [4, 5, 6], 2: [7]}
    for column, members in columns.items():
        check(len({round(tiles[index][0], 3) for index in members}) == 1, f"column {column} tiles {members} aligned")
    for row, members in rows.items():
        check(len({round(tiles[index][1], 3) for index in members}) == 1, f"row {row} tiles {members} aligned")
    for left, right in ((0, 1), (1, 2), (2, 3), (4, 5), (5, 6)):
        check(tiles[left][0] < tiles[right][0], f"T{left} left of T{right}")
    for low, high in ((0, 4), (1, 4), (4, 7), (0, 7)):
        check(tiles[low][1] < tiles[high][1], f"T{low} below T{high}")

    # Channels between tiles
    channels = []
    for left, right in ((0, 1), (1, 2), (2, 3), (4, 5), (5, 6)):
        gap = tiles[right][0] - tiles[left][2]
        check(CHANNEL_MIN_UM <= gap <= CHANNEL_MAX_UM, f"channel T{left}-T{right} {gap:.3f} um")
        channels.append((f"T{left}-T{right}", (tiles[left][2], tiles[left][1], tiles[right][0], tiles[left][3])))
    for low, high in ((1, 4), (2, 5), (3, 6)):
        gap = tiles[high][1] - tiles[low][3]
        check(CHANNEL_MIN_UM <= gap <= CHANNEL_MAX_UM, f"channel T{low}-T{high} {gap:.3f} um")
        channels.append((f"T{low}-T{high}", (tiles[low][0], tiles[low][3], tiles[low][2], tiles[high][1])))
    middle = (tiles[1][0], tiles[1][3], tiles[3][2], tiles[4][1])
    channels.append(("middle", middle))
    for label, box in channels:
        blocked = covered(placement_blockages, box)
        check(blocked, f"channel {label} under a placement blockage")
        inside = [name for name, (master, x, y, orient) in components.items()
                  if master != "slow_tile" and overlap(box, (x, y, x + sizes.get(master, (0, 0))[0] + 1e-6,
                                                              y + sizes.get(master, (0, 0))[1] + 1e-6))]
        check(not inside, f"channel {label} holds no cells" + (f", holds {len(inside)}, first {inside[0]}" if inside else ""))

    # Notch
    column0 = (tiles[0][2] + tiles[1][0]) / 2
    notch_y = (tiles[4][3] + tiles[7][1]) / 2
    notch = (column0, notch_y, die[2], die[3])
    notch_share = (notch[2] - notch[0]) * (notch[3] - notch[1]) / ((die[2] - die[0]) * (die[3] - die[1]))
    check(0.15 <= notch_share <= 0.30, f"notch {notch_share:.0%} of the bounding box")
    for layer in ALL_LAYERS:
        blocked = any(covers(box, notch, NOTCH_SLACK_UM) for box in layer_blockages.get(layer, []))
        check(blocked, f"notch obstructed on {layer}")
    check(any(covers(box, notch, NOTCH_SLACK_UM) for box in placement_blockages), "notch under a placement blockage")
    # Judge contents inside the notch less its slack, which takes up the rounding of the mid-channel lines
    core = (notch[0] + NOTCH_SLACK_UM, notch[1] + NOTCH_SLACK_UM, notch[2], notch[3])
    inside = [name for name, (master, x, y, orient) in components.items()
              if overlap(core, (x, y, x + sizes.get(master, (0, 0))[0] + 1e-6, y + sizes.get(master, (0, 0))[1] + 1e-6))]
    check(not inside, "notch holds no cells or tiles" + (f", holds {inside[0]}" if inside else ""))
    supply_in_notch = [layer for shapes in supply.values() for layer, box in shapes if box and overlap(core, box)]
    check(not supply_in_notch, "notch holds no supply wires" + (f", {len(supply_in_notch)} on {sorted(set(supply_in_notch))}" if supply_in_notch else ""))

    # Pins on their sides
    row1_bottom = (tiles[0][3] + tiles[4][1]) / 2
    missing = sorted(name for name, place in pins.items() if place is None)
    check(not missing, "every pin placed" + (f", {len(missing)} not, first {missing[0]}" if missing else ""))
    wrong = []
    for name, place in pins.items():
        if place is None:
            continue
        layer, x, y = place
        base = name.split("[")[0]
        port = issue_port(name)
        if base in EDGE_PORTS:
            good = abs(x - die[0]) <= PIN_EDGE_UM and row1_bottom <= y <= notch_y
        elif base.startswith("disp_"):
            good = abs(y - die[1]) <= PIN_EDGE_UM and x <= column0
        elif base.startswith(("ld_", "flush_")):
            good = abs(y - die[3]) <= PIN_EDGE_UM and x <= column0
        elif port is not None and port < 3:
            good = notch_y - PIN_EDGE_UM <= y <= notch_y and x >= column0
        elif port is not None:
            good = column0 - PIN_EDGE_UM <= x <= column0 and y >= notch_y
        else:
            good = False
        if not good:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f})")
    check(not wrong, "pins on their interface's edge" + (f", {len(wrong)} not, first {wrong[0]}" if wrong else ""))

    # Layers
    pin_layers = {place[0] for place in pins.values() if place}
    high_pins = sorted(layer for layer in pin_layers if int(layer[1:]) > SIGNAL_TOP)
    check(not high_pins, f"pins on M{SIGNAL_TOP} or below, layers {sorted(pin_layers)}")
    high_wires = sorted(layer for layer in signal_layers if int(layer[1:]) > SIGNAL_TOP)
    check(not high_wires, f"signal wires on M{SIGNAL_TOP} or below" + (f", found {high_wires}" if high_wires else ""))
    top_layer = setting(settings, "max_routing_layer")
    check(top_layer is not None and int(top_layer[1:]) <= SIGNAL_TOP, f"router's signal layers end at {top_layer}")
    check(setting(settings, "supply_top_layer") == SUPPLY_TOP, f"settings' supply layer {setting(settings, 'supply_top_layer')}")
    for net in sorted(SUPPLY_NETS):
        layers = {layer for layer, box in supply.get(net, [])}
        highest = max(layers, key=lambda layer: int(layer[1:])) if layers else None
        check(highest == SUPPLY_TOP, f"{net} grid tops out on {highest}, target {SUPPLY_TOP}")
    return finish(misses)


def finish(misses):
    if misses:
        print(f"check_top_floorplan: FAIL, {len(misses)} misses")
        return 1
    print("check_top_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
