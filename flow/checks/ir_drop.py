# Static IR drop of the tile placements

import argparse
import os
import re
import struct
import sys
import time
import zlib
from pathlib import Path

# Pin the numeric library's threads before it starts them
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, os.environ.get("IR_THREADS", "4"))

import numpy as np

RAILS = ("VDD", "VSS")
PLACEMENT_NAME = re.compile(r"\[(\d+)\]")

# M8 and M9 carry no resistance in the kit's wire values, so they take the
# figure that the sign-off command uses (kOhm per um at minimum width).
UPPER_LAYER_RESISTANCE = {"M8": 0.01, "M9": 0.01}

# Rails get a node at least this often, so that a cell sits near its own
RAIL_STEP_UM = 1.08


def progress(message):
    print(f"ir drop: {message}", flush=True)


class CheckError(Exception):
    pass


# Kit resistances

def read_kit(tech_lef, rc_script):
    widths = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    per_um = dict(UPPER_LAYER_RESISTANCE)
    cut_ohms = {}
    for line in Path(rc_script).read_text().splitlines():
        found = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
        if not found:
            continue
        if found[1] == "layer":
            per_um[found[2]] = float(found[3])
        else:
            cut_ohms[found[2]] = float(found[3]) * 1e3
    # Convert kOhm per um at minimum width to ohms per square
    sheet = {name: value * 1e3 * widths[name] for name, value in per_um.items() if name in widths}
    for index in range(1, 9):
        if f"M{index}" not in sheet or f"V{index}" not in cut_ohms:
            raise CheckError(f"the kit gives no resistance for M{index} or V{index}")
    sheet["M9"] = per_um["M9"] * 1e3 * widths["M9"]
    return sheet, cut_ohms


def read_cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# DEF reading

class Layout:
    def __init__(self):
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.vias = {}
        self.components = []
        self.shapes = {net: [] for net in RAILS}
        self.via_points = {net: [] for net in RAILS}


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout.die = tuple(numbers[:4])
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "VIAS":
                read_via(layout, statement)
            elif section == "COMPONENTS":
                read_component(layout, statement)
            elif section == "SPECIALNETS":
                net = statement[1]
                if net in RAILS:
                    read_special_net(layout, net, statement)
            statement = []
    return layout


def read_via(layout, words):
    name = words[1]
    text = " ".join(words)
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if layers:
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        cuts = int(rowcol[1]) * int(rowcol[2]) if rowcol else 1
        bottom, cut, top = layers[1], layers[2], layers[3]
    else:
        rectangles = re.findall(r"\+ RECT (\S+)", text)
        cut = next(layer for layer in rectangles if layer.startswith("V"))
        metals = sorted({layer for layer in rectangles if layer.startswith("M")}, key=lambda layer: int(layer[1:]))
        bottom, top = metals[0], metals[-1]
        cuts = rectangles.count(cut)
    layout.vias[name] = (bottom, top, cut, cuts)


def read_component(layout, words):
    text = " ".join(words)
    found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if found:
        layout.components.append((words[1].replace("\\", ""), words[2], int(found[1]), int(found[2]), found[3]))


def read_special_net(layout, net, words):
    # Split the routing into its ROUTED and NEW parts
    parts = []
    for word in words:
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            parts.append([])
        elif parts:
            parts[-1].append(word)
    for part in parts:
        if len(part) < 2:
            continue
        layer, width = part[0], int(part[1])
        if "DRCFILL" in part:
            continue
        points = []
        index = 2
        last = None
        while index < len(part):
            word = part[index]
            if word == "(":
                x_word, y_word = part[index + 1], part[index + 2]
                x = last[0] if x_word == "*" else int(x_word)
                y = last[1] if y_word == "*" else int(y_word)
                points.append((x, y))
                last = (x, y)
                index += 4
                continue
            if word in layout.vias and last is not None:
                layout.via_points[net].append((last[0], last[1], word))
            index += 1
        if width > 0:
            for start, end in zip(points, points[1:]):
                layout.shapes[net].append((layer, start[0], start[1], end[0], end[1], width))


# Placement transforms

def transform(orient, width, height, x, y):
    if orient == "N":
        return x, y
    if orient == "FS":
        return x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "S":
        return width - x, height - y
    raise CheckError(f"tile orientation {orient} is not handled")


# Resistive grid of one rail

class Grid:
    def __init__(self, sheet, cut_ohms):
        self.sheet = sheet
        self.cut_ohms = cut_ohms
        self.segments = []
        self.vias = []
        self.extra_points = []

    def node_layer(self, layer):
        # Merge each M1 rail into its M2 rail, since the via arrays
        # between them run along the whole rail.
        return "M2" if layer == "M1" else layer

    def add_segment(self, layer, x1, y1, x2, y2, width):
        if (x1, y1) == (x2, y2):
            return
        if x1 != x2 and y1 != y2:
            raise CheckError(f"a diagonal supply wire on {layer}")
        self.segments.append((self.node_layer(layer), layer, x1, y1, x2, y2, width))

    def add_via(self, x, y, definition):
        bottom, top, cut, cuts = definition
        if bottom == "M1" and top == "M2":
            return
        self.vias.append((x, y, self.node_layer(bottom), self.node_layer(top), self.cut_ohms[cut] / cuts))

    def add_point(self, layer, x, y):
        self.extra_points.append((layer, x, y))

    def build(self):
        # Index tracks by layer, direction and centre line
        tracks = {}
        for node_layer, layer, x1, y1, x2, y2, width in self.segments:
            if y1 == y2:
                key, low, high = (node_layer, "H", y1), min(x1, x2), max(x1, x2)
            else:
                key, low, high = (node_layer, "V", x1), min(y1, y2), max(y1, y2)
            tracks.setdefault(key, []).append((low, high, width, self.sheet[layer]))
        self.tracks = tracks
        track_points = {key: [] for key in tracks}
        for key, segments in tracks.items():
            for low, high, _, _ in segments:
                track_points[key].extend((low, high))

        # Place every via end and feed point on a track, or on a node of its own
        def locate(layer, x, y):
            for key, along in (((layer, "H", y), x), ((layer, "V", x), y)):
                for low, high, _, _ in tracks.get(key, ()):
                    if low <= along <= high:
                        return key, along
            return None, (layer, x, y)

        self.via_ends = []
        for x, y, bottom, top, ohms in self.vias:
            ends = []
            for layer in (bottom, top):
                key, where = locate(layer, x, y)
                if key is not None:
                    track_points[key].append(where)
                ends.append((key, where))
            self.via_ends.append((ends[0], ends[1], ohms))
        self.point_ends = []
        for layer, x, y in self.extra_points:
            key, where = locate(layer, x, y)
            if key is not None:
                track_points[key].append(where)
            self.point_ends.append((key, where))

        # Add regular points along the cell rails
        step = int(RAIL_STEP_UM * 1000)
        for key, segments in tracks.items():
            if key[0] == "M2":
                for low, high, _, _ in segments:
                    track_points[key].extend(range(low, high, step))

        # Number the nodes track by track
        self.track_nodes = {}
        count = 0
        for key in sorted(tracks):
            positions = np.unique(np.array(track_points[key], dtype=np.int64))
            self.track_nodes[key] = (positions, count)
            count += len(positions)
        free = {}
        for end_list in ([end for via in self.via_ends for end in via[:2]], self.point_ends):
            for key, where in end_list:
                if key is None and where not in free:
                    free[where] = count
                    count += 1
        self.free_nodes = free
        self.size = count

        # Conduct along each track between neighbouring points
        first, second, conductance = [], [], []
        for key, segments in tracks.items():
            positions, base = self.track_nodes[key]
            for low, high, width, sheet in segments:
                start = np.searchsorted(positions, low)
                stop = np.searchsorted(positions, high, side="right")
                if stop - start < 2:
                    continue
                lengths = np.diff(positions[start:stop]).astype(float)
                nodes = np.arange(start, stop) + base
                first.append(nodes[:-1])
                second.append(nodes[1:])
                conductance.append(width / (sheet * lengths))
        via_first, via_second, via_conductance = [], [], []
        for bottom, top, ohms in self.via_ends:
            via_first.append(self.node_of(*bottom))
            via_second.append(self.node_of(*top))
            via_conductance.append(1.0 / ohms)
        first.append(np.array(via_first, dtype=np.int64))
        second.append(np.array(via_second, dtype=np.int64))
        conductance.append(np.array(via_conductance))
        self.first = np.concatenate(first)
        self.second = np.concatenate(second)
        self.conductance = np.concatenate(conductance)
        keep = self.first != self.second
        self.first, self.second, self.conductance = self.first[keep], self.second[keep], self.conductance[keep]

    def node_of(self, key, where):
        if key is None:
            return self.free_nodes[where]
        positions, base = self.track_nodes[key]
        return base + int(np.searchsorted(positions, where))

    def point_nodes(self):
        return np.array([self.node_of(key, where) for key, where in self.point_ends], dtype=np.int64)

    def rail_nodes(self, xs, bottoms, tops):
        # Hang each cell on the rail along its bottom or top edge that runs under it
        nodes = np.full(len(xs), -1, dtype=np.int64)
        for edges in (bottoms, tops):
            pending = np.nonzero(nodes < 0)[0]
            order = pending[np.argsort(edges[pending], kind="stable")]
            lines, starts = np.unique(edges[order], return_index=True)
            for line, members in zip(lines, np.split(order, starts[1:])):
                key = ("M2", "H", int(line))
                if key not in self.track_nodes:
                    continue
                covered = np.zeros(len(members), dtype=bool)
                for low, high, _, _ in self.tracks[key]:
                    covered |= (xs[members] >= low) & (xs[members] <= high)
                members = members[covered]
                if not len(members):
                    continue
                positions, base = self.track_nodes[key]
                index = np.clip(np.searchsorted(positions, xs[members]), 1, len(positions) - 1)
                index = np.where(np.abs(xs[members] - positions[index - 1]) <= np.abs(positions[index] - xs[members]), index - 1, index)
                nodes[members] = base + index
        return nodes

    def node_positions(self):
        xs = np.zeros(self.size, dtype=np.int64)
        ys = np.zeros(self.size, dtype=np.int64)
        layers = np.zeros(self.size, dtype=np.int64)
        for key, (positions, base) in self.track_nodes.items():
            layer, direction, line = key
            span = slice(base, base + len(positions))
            if direction == "H":
                xs[span], ys[span] = positions, line
            else:
                xs[span], ys[span] = line, positions
            layers[span] = int(layer[1:])
        for (layer, x, y), node in self.free_nodes.items():
            xs[node], ys[node], layers[node] = x, y, int(layer[1:])
        return xs, ys, layers


# Sparse solve by conjugate gradients with a diagonal preconditioner

def solve(grid, fixed, current, tolerance=1e-10, limit=200000):
    size = grid.size
    is_fixed = np.zeros(size, dtype=bool)
    is_fixed[fixed] = True

    # Keep only nodes that reach a feed point
    # Labels spread along the resistors and then jump to their label's own
    # label, which joins each connected group in a few rounds.
    label = np.arange(size)
    label[is_fixed] = -1
    while True:
        before = label.copy()
        smaller = np.minimum(label[grid.first], label[grid.second])
        np.minimum.at(label, grid.first, smaller)
        np.minimum.at(label, grid.second, smaller)
        pointed = label >= 0
        label[pointed] = np.minimum(label[pointed], np.where(label[label[pointed]] < 0, -1, label[label[pointed]]))
        if np.array_equal(label, before):
            break
    reached = label < 0
    stranded = (~reached) & (current > 0)

    unknown = reached & ~is_fixed
    index = np.full(size, -1, dtype=np.int64)
    index[unknown] = np.arange(np.count_nonzero(unknown))
    count = int(np.count_nonzero(unknown))
    first, second, conductance = grid.first, grid.second, grid.conductance
    diagonal = np.zeros(count)
    both = unknown[first] & unknown[second]
    for ends, others in ((first, second), (second, first)):
        touching = unknown[ends] & (unknown[others] | is_fixed[others])
        diagonal += np.bincount(index[ends[touching]], weights=conductance[touching], minlength=count)
    row = np.concatenate((index[first[both]], index[second[both]]))
    column = np.concatenate((index[second[both]], index[first[both]]))
    value = np.concatenate((conductance[both], conductance[both]))
    order = np.argsort(row, kind="stable")
    row, column, value = row[order], column[order], value[order]
    load = current[unknown].astype(float)

    def apply(vector):
        return diagonal * vector - np.bincount(row, weights=value * vector[column], minlength=count)

    drop = np.zeros(count)
    residual = load.copy()
    inverse = 1.0 / diagonal
    preconditioned = inverse * residual
    direction = preconditioned.copy()
    product = residual @ preconditioned
    scale = np.linalg.norm(load) or 1.0
    steps = 0
    while np.linalg.norm(residual) > tolerance * scale and steps < limit:
        applied = apply(direction)
        step = product / (direction @ applied)
        drop += step * direction
        residual -= step * applied
        preconditioned = inverse * residual
        next_product = residual @ preconditioned
        direction = preconditioned + (next_product / product) * direction
        product = next_product
        steps += 1
    if np.linalg.norm(residual) > tolerance * scale:
        raise CheckError(f"the solver did not converge in {steps} steps")
    full = np.full(size, np.nan)
    full[is_fixed] = 0.0
    full[unknown] = drop
    return full, steps, int(np.count_nonzero(stranded))


# Pictures

GLYPHS = {
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C", "A": "0E 11 11 11 1F 11 11", "B": "1E 11 11 1E 11 11 1E",
    "C": "0E 11 10 10 10 11 0E", "D": "1C 12 11 11 11 12 1C", "E": "1F 10 10 1E 10 10 1F",
    "F": "1F 10 10 1E 10 10 10", "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11",
    "I": "0E 04 04 04 04 04 0E", "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11",
    "L": "10 10 10 10 10 10 1F", "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11",
    "O": "0E 11 11 11 11 11 0E", "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D",
    "R": "1E 11 11 1E 14 12 11", "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04",
    "U": "11 11 11 11 11 11 0E", "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A",
    "X": "11 11 0A 04 0A 11 11", "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    "m": "00 00 1A 15 15 11 11", "u": "00 00 11 11 11 13 0D", ".": "00 00 00 00 00 0C 0C",
    "%": "18 19 02 04 08 13 03", "-": "00 00 00 1F 00 00 00", ":": "00 0C 0C 00 0C 0C 00",
    "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08", ",": "00 00 00 00 0C 04 08",
    "/": "00 01 02 04 08 10 00", "=": "00 00 1F 00 1F 00 00", " ": "00 00 00 00 00 00 00",
}


def draw_text(image, x, y, text, size=2, colour=(0, 0, 0)):
    for character in text:
        rows = GLYPHS.get(character, GLYPHS[" "]).split()
        for row, bits in enumerate(rows):
            value = int(bits, 16)
            for column in range(5):
                if value & (0x10 >> column):
                    top, left = y + row * size, x + column * size
                    image[top:top + size, left:left + size] = colour
        x += 6 * size


def colour_scale(values, top):
    # Run blue, cyan, green, yellow to red from no drop to the top of the scale
    stops = np.array([[40, 60, 200], [40, 190, 230], [60, 200, 80], [240, 220, 40], [220, 40, 30]], dtype=float)
    fraction = np.clip(np.nan_to_num(values) / top, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(fraction).astype(int)
    high = np.minimum(low + 1, len(stops) - 1)
    weight = (fraction - low)[..., None]
    rgb = stops[low] * (1 - weight) + stops[high] * weight
    rgb[np.isnan(values)] = (255, 255, 255)
    return rgb.astype(np.uint8)


def raster(xs, ys, values, box, pixel_nm):
    left, bottom, right, top = box
    width = max(1, int(np.ceil((right - left) / pixel_nm)))
    height = max(1, int(np.ceil((top - bottom) / pixel_nm)))
    inside = (xs >= left) & (xs <= right) & (ys >= bottom) & (ys <= top) & ~np.isnan(values)
    column = np.clip(((xs[inside] - left) // pixel_nm).astype(int), 0, width - 1)
    row = np.clip(((top - ys[inside]) // pixel_nm).astype(int), 0, height - 1)
    grid = np.full((height, width), -1.0)
    np.maximum.at(grid, (row, column), values[inside])

    # Fill the gaps between rails from the neighbouring pixels
    for _ in range(3):
        empty = grid < 0
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbour = np.max(np.stack([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]]), axis=0)
        grid[empty] = neighbour[empty]
    grid[grid < 0] = np.nan
    return grid


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def draw_map(path, title, lines, panels, limit_mv, top_mv, zoom):
    # Lay out the panels side by side with a title above and a scale below
    margin = 20
    panel_images = [np.repeat(np.repeat(colour_scale(grid, top_mv), zoom, axis=0), zoom, axis=1) for _, grid in panels]
    panel_height = max(image.shape[0] for image in panel_images)
    width = max(margin + sum(image.shape[1] + margin for image in panel_images), 900)
    text_height = 44 + 22 * len(lines)
    height = text_height + 24 + panel_height + 100
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    draw_text(image, margin, 10, title, size=3)
    for number, line in enumerate(lines):
        draw_text(image, margin, 40 + 22 * number, line, size=2)
    x = margin
    for (label, _), panel in zip(panels, panel_images):
        draw_text(image, x, text_height, label, size=2)
        top = text_height + 20
        image[top:top + panel.shape[0], x:x + panel.shape[1]] = panel
        image[top - 1, x - 1:x + panel.shape[1] + 1] = 0
        image[top + panel.shape[0], x - 1:x + panel.shape[1] + 1] = 0
        image[top:top + panel.shape[0], x - 1] = 0
        image[top:top + panel.shape[0], x + panel.shape[1]] = 0
        x += panel.shape[1] + margin

    # Draw the colour scale with the limit marked on it
    bar_top = text_height + 24 + panel_height + 20
    bar_width = width - 2 * margin - 40
    bar = colour_scale(np.linspace(0, top_mv, bar_width), top_mv)
    image[bar_top:bar_top + 16, margin:margin + bar_width] = bar[None, :, :]
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        label = f"{fraction * top_mv:.1f}"
        draw_text(image, margin + int(fraction * (bar_width - 1)) - 6 * len(label), bar_top + 22, label, size=2)
    if limit_mv <= top_mv:
        mark = margin + int(limit_mv / top_mv * (bar_width - 1))
        image[bar_top - 6:bar_top + 22, mark - 1:mark + 2] = 0
    draw_text(image, margin, bar_top + 48, f"DROP IN mV, BLACK MARK AT THE LIMIT OF {limit_mv:.1f} mV", size=2)
    write_png(path, image)


# Inputs

def read_sources(path):
    text = Path(path).read_text()
    sources = {}
    for net in RAILS:
        found = re.search(rf"^sources\.{net}\s*=\s*\[(.*)\]\s*$", text, re.M)
        if not found:
            raise CheckError(f"{path} gives no feed points for {net}")
        sources[net] = [(layer, float(x), float(y)) for layer, x, y in
                        re.findall(r'\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', found[1])]
        if not sources[net]:
            raise CheckError(f"{path} gives no feed points for {net}")
    return sources


def read_power(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    if "instance" not in header or "total_w" not in header:
        raise CheckError(f"{path} has no instance and total_w columns")
    name_column, total_column = header.index("instance"), header.index("total_w")
    power = {}
    for line in lines[1:]:
        fields = line.split("\t")
        power[fields[name_column]] = float(fields[total_column])
    return power


def cell_places(components, sizes, units, orient=None, outline=None, origin=(0, 0)):
    # Return each cell's centre in x and its bottom and top edges, as placed
    xs, bottoms, tops = [], [], []
    for name, master, x, y, _ in components:
        width, height = sizes.get(master, (0.0, 0.0))
        corners = [(x, y), (x + round(width * units), y + round(height * units))]
        if orient is not None:
            corners = [transform(orient, outline[0], outline[1], *corner) for corner in corners]
        (x1, y1), (x2, y2) = corners
        xs.append((x1 + x2) // 2 + origin[0])
        bottoms.append(min(y1, y2) + origin[1])
        tops.append(max(y1, y2) + origin[1])
    return np.array(xs, dtype=np.int64), np.array(bottoms, dtype=np.int64), np.array(tops, dtype=np.int64)


# Check

def main():
    parser = argparse.ArgumentParser(description="Static IR drop of every tile placement, from the bumps to the cells")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-master", default="slow_tile")
    parser.add_argument("--sources", required=True, help="bump feed points, sources.VDD and sources.VSS")
    parser.add_argument("--tile-power", required=True, help="power per tile instance, instance and total_w columns")
    parser.add_argument("--top-power", required=True, help="power per top instance")
    parser.add_argument("--estimate", action="append", default=[], help="name of a power input that is an estimate")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--rc", required=True, help="the kit's wire values, set_layer_rc lines")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.2)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--tile-budget-pct", type=float, default=0.48)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    inputs = [args.top_def, args.tile_def, args.sources, args.tile_power, args.top_power, args.tech_lef, args.rc, *args.cell_lef]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        raise CheckError(f"missing input {' '.join(missing)}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    limit_mv = args.supply * args.limit_pct * 10

    # Read the kit, both layouts and the feed points
    sheet, cut_ohms = read_kit(args.tech_lef, args.rc)
    sizes = read_cell_sizes(args.cell_lef)
    progress(f"sheet resistance {', '.join(f'{layer} {value:.3f}' for layer, value in sorted(sheet.items()))} ohm/sq")
    top = read_def(args.top_def)
    tile = read_def(args.tile_def)
    units = top.units
    if tile.units != units:
        raise CheckError("the two layouts use different DEF units")
    progress(f"top {args.top_def}: {len(top.components)} components, tile {args.tile_def}: {len(tile.components)} components")
    outline = (tile.die[2] - tile.die[0], tile.die[3] - tile.die[1])
    placements = sorted(((int(PLACEMENT_NAME.search(name)[1]) if PLACEMENT_NAME.search(name) else index, name, x, y, orient)
                         for index, (name, master, x, y, orient) in enumerate(top.components) if master == args.tile_master))
    if len(placements) != 8:
        raise CheckError(f"{len(placements)} placements of {args.tile_master} in {args.top_def}, 8 expected")
    sources = read_sources(args.sources)

    # Power of each instance at the scaled virus power
    tile_power = read_power(args.tile_power)
    top_power = read_power(args.top_power)
    placement_names = {component[0].replace("\\", "") for component in top.components
                       if component[1] == args.tile_master}
    top_power = {name: watts for name, watts in top_power.items() if name.replace("\\", "") not in placement_names}
    tile_names = [component[0] for component in tile.components]
    tile_watts = np.array([tile_power.get(name, 0.0) for name in tile_names])
    top_cells = [component for component in top.components if component[1] != args.tile_master]
    top_names = [component[0] for component in top_cells]
    top_watts = np.array([top_power.get(name, 0.0) for name in top_names])
    tile_missing = len(set(tile_power) - set(tile_names))
    top_missing = len(set(top_power) - set(top_names))
    if tile_missing or top_missing:
        raise CheckError(f"power tables name instances that the layouts lack: {tile_missing} in the tile, {top_missing} in the top")
    marks = {name: " ESTIMATE" if name in args.estimate else "" for name in ("tile_power", "top_power")}
    progress(f"power at the virus: tile {tile_watts.sum() * 1e3:.3f} mW{marks['tile_power']} from {args.tile_power}, "
             f"top {top_watts.sum() * 1e3:.3f} mW{marks['top_power']} from {args.top_power}")
    total_watts = 8 * tile_watts.sum() + top_watts.sum()
    estimate = " ESTIMATE" if args.estimate else ""
    progress(f"block {total_watts * 1e3:.2f} mW{estimate}, at {args.scale} times {total_watts * args.scale * 1e3:.2f} mW, "
             f"{total_watts * args.scale / args.supply * 1e3:.2f} mA per rail")
    for name in args.estimate:
        progress(f"note: {name} is an estimate, so every figure below is an estimate")

    tile_cell_names = [component[0] for component in tile.components]
    tile_places = cell_places(tile.components, sizes, units)
    top_x, top_bottom, top_top = cell_places(top_cells, sizes, units)
    results = {}
    maps = {}
    for net in RAILS:
        progress(f"{net}: building the grid from the bumps to the cells")
        grid = Grid(sheet, cut_ohms)
        for shape in top.shapes[net]:
            grid.add_segment(*shape)
        for x, y, via in top.via_points[net]:
            grid.add_via(x, y, top.vias[via])

        # Place every tile copy's own grid
        boxes = []
        for _, name, origin_x, origin_y, orient in placements:
            for layer, x1, y1, x2, y2, width in tile.shapes[net]:
                x1, y1 = transform(orient, *outline, x1, y1)
                x2, y2 = transform(orient, *outline, x2, y2)
                grid.add_segment(layer, x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y, width)
            for x, y, via in tile.via_points[net]:
                x, y = transform(orient, *outline, x, y)
                grid.add_via(x + origin_x, y + origin_y, tile.vias[via])
            boxes.append((origin_x, origin_y, origin_x + outline[0], origin_y + outline[1]))
        for layer, x, y in sources[net]:
            grid.add_point(layer, int(round(x * units)), int(round(y * units)))
        landings = np.array([(x, y) for x, y, via in top.via_points[net] if top.vias[via][:2] == ("M5", "M6")], dtype=np.int64)
        for x, y in landings:
            grid.add_point("M5", int(x), int(y))
        grid.build()
        points = grid.point_nodes()
        source_nodes, landing_nodes = points[:len(sources[net])], points[len(sources[net]):]
        progress(f"{net}: {grid.size} nodes, {len(grid.first)} resistors, {len(source_nodes)} feed points")

        # Draw each cell's current from its own rail
        current = np.zeros(grid.size)
        cell_nodes = []
        for _, name, origin_x, origin_y, orient in placements:
            xs, bottoms, tops = cell_places(tile.components, sizes, units, orient, outline, (origin_x, origin_y))
            cell_nodes.append((grid.rail_nodes(xs, bottoms, tops), xs, (bottoms + tops) // 2))
        top_nodes = grid.rail_nodes(top_x, top_bottom, top_top)
        top_y = (top_bottom + top_top) // 2
        unattached = sum(int(np.count_nonzero((nodes < 0) & (tile_watts > 0))) for nodes, _, _ in cell_nodes)
        unattached += int(np.count_nonzero((top_nodes < 0) & (top_watts > 0)))
        if unattached:
            raise CheckError(f"{net}: {unattached} powered cells lie on no rail of the grid")
        amperes = args.scale / args.supply
        for nodes, _, _ in cell_nodes:
            np.add.at(current, nodes, tile_watts * amperes)
        attached = top_nodes >= 0
        np.add.at(current, top_nodes[attached], top_watts[attached] * amperes)

        drop, steps, stranded = solve(grid, source_nodes, current)
        progress(f"{net}: solved in {steps} steps, {time.time() - started:.0f} s")
        if stranded:
            raise CheckError(f"{net}: {stranded} loaded nodes have no path to a bump")
        drop_mv = drop * 1e3
        node_x, node_y, node_layer = grid.node_positions()

        # Collect each placement's worst cell and the drop at its M6 landings
        rows = []
        for (index, name, origin_x, origin_y, orient), (nodes, xs, ys), box in zip(placements, cell_nodes, boxes):
            cell_drop = np.where((nodes >= 0) & (tile_watts > 0), drop_mv[np.maximum(nodes, 0)], -1.0)
            worst = int(np.argmax(cell_drop))
            over = (landings[:, 0] >= box[0]) & (landings[:, 0] <= box[2]) & (landings[:, 1] >= box[1]) & (landings[:, 1] <= box[3])
            if not over.any():
                raise CheckError(f"{net}: no M6 strap lands on the M5 stripes of {name}")
            local = np.array([transform(orient, *outline, x - origin_x, y - origin_y) for x, y in landings[over]], dtype=np.int64)
            rows.append({"index": index, "name": name, "orient": orient, "worst": float(cell_drop[worst]),
                         "x": xs[worst] / units, "y": ys[worst] / units, "cell": tile_cell_names[worst], "box": box,
                         "pins": float(np.nanmax(drop_mv[landing_nodes[over]])), "landings": local})
        top_drop = np.where((top_nodes >= 0) & (top_watts > 0), drop_mv[np.maximum(top_nodes, 0)], -1.0)
        worst_top = int(np.argmax(top_drop))
        results[net] = {"placements": rows, "top": (float(top_drop[worst_top]), top_x[worst_top] / units,
                                                     top_y[worst_top] / units, top_names[worst_top])}
        rail = node_layer == 2
        maps[net] = (node_x[rail], node_y[rail], drop_mv[rail])

    return finish(args, out, started, units, outline, top.die, placements, results, maps, tile, sheet, cut_ohms,
                  tile_places, tile_watts, limit_mv)


def solve_tile_alone(args, net, tile, sheet, cut_ohms, placements, rows, tile_places, tile_watts):
    # Solve one tile with its M5 held at the supply, along the whole stripes
    # and then only at each placement's M6 landings
    grid = Grid(sheet, cut_ohms)
    for shape in tile.shapes[net]:
        grid.add_segment(*shape)
    for x, y, via in tile.via_points[net]:
        grid.add_via(x, y, tile.vias[via])
    for row in rows:
        for x, y in row["landings"]:
            grid.add_point("M5", int(x), int(y))
    grid.build()
    points = grid.point_nodes()
    nodes = grid.rail_nodes(*tile_places)
    if np.count_nonzero((nodes < 0) & (tile_watts > 0)):
        raise CheckError(f"{net}: powered tile cells lie on no rail of the tile alone")
    current = np.zeros(grid.size)
    attached = (nodes >= 0) & (tile_watts > 0)
    np.add.at(current, nodes[attached], tile_watts[attached] * args.scale / args.supply)
    node_x, node_y, node_layer = grid.node_positions()
    whole, _, _ = solve(grid, np.nonzero(node_layer == 5)[0], current)
    cell_whole = whole[nodes[attached]] * 1e3
    fed = []
    start = 0
    for row in rows:
        count = len(row["landings"])
        drop, _, stranded = solve(grid, points[start:start + count], current)
        if stranded:
            raise CheckError(f"{net}: tile cells have no path to the M6 landings of {row['name']}")
        start += count
        fed.append(drop * 1e3)
    rail = node_layer == 2
    return {"whole": float(cell_whole.max()), "fed": [float(np.nanmax(drop[nodes[attached]])) for drop in fed],
            "rail": (node_x[rail], node_y[rail]), "fed_rail": [drop[rail] for drop in fed]}


def finish(args, out, started, units, outline, die, placements, results, maps, tile, sheet, cut_ohms,
           tile_places, tile_watts, limit_mv):
    supply_mv = args.supply * 1e3
    estimate = " (ESTIMATE)" if args.estimate else ""

    # Split each placement into the top's share and the tile's own
    alone = {}
    for net in RAILS:
        progress(f"{net}: solving the tile alone at each placement's M6 landings")
        alone[net] = solve_tile_alone(args, net, tile, sheet, cut_ohms, placements, results[net]["placements"],
                                      tile_places, tile_watts)

    # Draw each placement as placed, both rails side by side, on one scale
    top_mv = max([limit_mv] + [row["worst"] for net in RAILS for row in results[net]["placements"]]
                 + [results[net]["top"][0] for net in RAILS])
    top_mv = 5.0 * np.ceil(top_mv / 5.0)
    for number, (index, name, origin_x, origin_y, orient) in enumerate(placements):
        panels = []
        lines = []
        for net in RAILS:
            row = results[net]["placements"][number]
            node_x, node_y, drop = maps[net]
            panels.append((f"{net}, WORST {row['worst']:.2f} mV", raster(node_x, node_y, drop, row["box"], 250)))
            lines.append(f"{net} WORST {row['worst']:.2f} mV, {row['worst'] / supply_mv * 100:.2f}% AT ({row['x']:.1f}, {row['y']:.1f}) UM")
        lines.append(f"AT ({origin_x / units:.2f}, {origin_y / units:.2f}) UM, {orient}, {args.scale} X VIRUS POWER{estimate}")
        lines.append(f"LIMIT {limit_mv:.1f} mV ({args.limit_pct:g}% OF {args.supply:g} V), VIEWED AS PLACED, NORTH UP")
        draw_map(out / f"placement_T{index}.png", f"T{index} STATIC IR DROP, BUMPS TO CELLS", lines, panels, limit_mv, top_mv, 2)

    # Draw the tile alone at its worst placement's landings
    worst_number = int(np.argmax([max(alone[net]["fed"][number] for net in RAILS) for number in range(len(placements))]))
    panels = []
    lines = []
    tile_box = (0, 0, outline[0], outline[1])
    for net in RAILS:
        rail_x, rail_y = alone[net]["rail"]
        value = alone[net]["fed"][worst_number]
        panels.append((f"{net}, WORST {value:.2f} mV", raster(rail_x, rail_y, alone[net]["fed_rail"][worst_number], tile_box, 250)))
        lines.append(f"{net} WORST {value:.2f} mV, {value / supply_mv * 100:.2f}%, WHOLE STRIPES FED {alone[net]['whole']:.2f} mV")
    lines.append(f"M5 FED ONLY AT THE M6 LANDINGS OF T{placements[worst_number][0]}, THE WORST PLACEMENT{estimate}")
    lines.append(f"TILE BUDGET {args.tile_budget_pct:g}% ({args.tile_budget_pct * supply_mv / 100:.2f} mV) AT {args.scale} X, TILE AXES")
    tile_top = 5.0 * np.ceil(max([limit_mv] + [alone[net]["fed"][worst_number] for net in RAILS]) / 5.0)
    draw_map(out / "tile.png", "TILE ALONE, M5 STRIPES TO CELLS", lines, panels, limit_mv, tile_top, 2)

    # Draw the whole die
    panels = [(net, raster(*maps[net], die, 500)) for net in RAILS]
    draw_map(out / "die.png", "AKITA-IQ STATIC IR DROP", [f"{args.scale} X VIRUS POWER{estimate}, LIMIT {limit_mv:.1f} mV"],
             panels, limit_mv, top_mv, 1)

    # Print the table and judge each rail of each placement
    report = []
    # Mark every figure of an estimated power as an estimate
    mark = " ESTIMATE" if args.estimate else ""
    report.append(f"Static IR drop at {args.scale} times the virus power, limit {limit_mv:.1f} mV ({args.limit_pct:g}% of {args.supply:g} V) per rail"
                  + (", every figure an ESTIMATE from power at a uniform toggle rate" if args.estimate else ""))
    report.append("")
    header = f"{'placement':<10} {'orient':<6} {'VDD mV':>7} {'VDD %':>6}  {'where (um)':<16} {'VSS mV':>7} {'VSS %':>6}  {'where (um)':<16} result"
    report.append(header)
    report.append("-" * len(header))
    misses = []
    for number, (index, name, origin_x, origin_y, orient) in enumerate(placements):
        cells = []
        verdict = "pass"
        for net in RAILS:
            row = results[net]["placements"][number]
            cells.append(f"{row['worst']:>7.2f} {row['worst'] / supply_mv * 100:>6.2f}  {'(%.1f, %.1f)' % (row['x'], row['y']):<16}")
            if row["worst"] > limit_mv:
                verdict = "MISS"
                misses.append(f"MISS T{index} {net} {row['worst']:.2f} mV ({row['worst'] / supply_mv * 100:.2f}%) over {limit_mv:.1f} mV "
                              f"at ({row['x']:.1f}, {row['y']:.1f}) um, cell {row['cell']}{mark}")
        report.append(f"T{index:<9} {orient:<6} {cells[0]} {cells[1]} {verdict}{mark}")
    top_cells = []
    verdict = "pass"
    for net in RAILS:
        worst, x, y, cell = results[net]["top"]
        top_cells.append(f"{worst:>7.2f} {worst / supply_mv * 100:>6.2f}  {'(%.1f, %.1f)' % (x, y):<16}")
        if worst > limit_mv:
            verdict = "MISS"
            misses.append(f"MISS top {net} {worst:.2f} mV ({worst / supply_mv * 100:.2f}%) over {limit_mv:.1f} mV at ({x:.1f}, {y:.1f}) um, cell {cell}{mark}")
    report.append(f"{'top cells':<10} {'N':<6} {top_cells[0]} {top_cells[1]} {verdict}{mark}")
    report.append("")

    # Show the split between the levels beside the flat figure
    report.append("Split by level: drop at the M6 landings on the tile's M5 (top), tile alone fed at those landings (tile)" + mark)
    header = f"{'placement':<10} {'VDD top':>8} {'VDD tile':>9} {'VDD sum':>8} {'VDD flat':>9} {'VSS top':>8} {'VSS tile':>9} {'VSS sum':>8} {'VSS flat':>9}"
    report.append(header)
    report.append("-" * len(header))
    for number, (index, *_rest) in enumerate(placements):
        cells = []
        for net in RAILS:
            row = results[net]["placements"][number]
            tile_share = alone[net]["fed"][number]
            cells.append(f"{row['pins']:>8.2f} {tile_share:>9.2f} {row['pins'] + tile_share:>8.2f} {row['worst']:>9.2f}")
        report.append(f"T{index:<9} {cells[0]} {cells[1]}{mark}")
    report.append("")
    for net in RAILS:
        fed = alone[net]["fed"]
        worst = int(np.argmax(fed))
        report.append(f"tile alone {net}: M5 fed along whole stripes {alone[net]['whole']:.2f} mV "
                      f"({alone[net]['whole'] / supply_mv * 100:.2f}%), fed at the M6 landings {fed[worst]:.2f} mV "
                      f"({fed[worst] / supply_mv * 100:.2f}%) at T{placements[worst][0]}, "
                      f"budget {args.tile_budget_pct:g}% ({args.tile_budget_pct * supply_mv / 100:.2f} mV){mark}")
    report.append("")
    report.extend(misses)
    report.append(f"maps: {out}/placement_T0.png .. placement_T7.png, tile.png, die.png")
    report.append(f"ir drop: {'FAIL' if misses else 'pass'}{mark}, {len(misses)} misses, {time.time() - started:.0f} s")
    (out / "summary.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report), flush=True)
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ir drop: FAIL, {error}", flush=True)
        sys.exit(1)
