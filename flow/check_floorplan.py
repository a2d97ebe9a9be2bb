#!/usr/bin/env python3
# Floorplan and scan check of a placed block
import argparse
import collections
import fnmatch
import re
import sys


def read_settings(path):
    settings = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", open(path).read(), flags=re.M):
        value = match.group(2).strip("{}").split()
        settings[match.group(1)] = value if len(value) > 1 else value[0]
    return settings


def read_lefs(paths):
    layers = []
    sites = {}
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", body) and name not in layers:
                layers.append(name)
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            macros[name] = (float(size.group(1)), float(size.group(2)))
    return layers, sites, macros


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, flags=re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"unit": float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))}
    unit = design["unit"]
    die = [float(value) / unit for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design["die"] = die
    design["rows"] = [(row[0], float(row[1]) / unit, float(row[2]) / unit, int(row[3]), int(row[4]), float(row[5]) / unit)
                      for row in re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, flags=re.M)]

    # Components
    design["components"] = {}
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        location = (place.group(1), float(place.group(2)) / unit, float(place.group(3)) / unit, place.group(4)) if place else None
        design["components"][words[1]] = (words[2], location)

    # Pins with their shapes
    design["pins"] = []
    for item in statements(section(text, "PINS")):
        name = item.split()[1]
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        shapes = []
        for port in re.split(r"\+\s+PORT", item):
            port_place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port) or place
            for layer, x1, y1, x2, y2 in re.findall(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                if not port_place:
                    continue
                x, y = float(port_place.group(1)), float(port_place.group(2))
                shapes.append((layer, (x + float(x1)) / unit, (y + float(y1)) / unit, (x + float(x2)) / unit, (y + float(y2)) / unit))
        design["pins"].append((name, use.group(1) if use else "SIGNAL", shapes))

    # Signal nets and the layers of their wires
    design["nets"] = {}
    design["wire_layers"] = collections.Counter()
    for item in statements(section(text, "NETS")):
        name = item.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item):
            design["wire_layers"][layer] += 1
    for item in statements(section(text, "SPECIALNETS")):
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item):
            design["wire_layers"][layer] += 1
    return design


def footprint(macros, master, location):
    width, height = macros[master]
    if location[3] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return location[1], location[2], location[1] + width, location[2] + height


class Check:
    def __init__(self):
        self.misses = 0

    def report(self, passed, name, detail):
        print(f"{'pass' if passed else 'MISS'}  {name}: {detail}", flush=True)
        if not passed:
            self.misses += 1


# Follow each scan_in port through scan inputs and inverted outputs to its scan_out port
def trace_chains(design, chain_count):
    components = design["components"]
    sinks = collections.defaultdict(list)
    driven_by = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            sinks[net].append((owner, pin))
            driven_by[(owner, pin)] = net
    port_net = {pin: net for net, connections in design["nets"].items() for owner, pin in connections if owner == "PIN"}

    def next_stops(net, depth=0):
        stops = []
        for owner, pin in sinks[net]:
            if owner == "PIN" and pin.startswith("scan_out"):
                stops.append(("PIN", pin))
            elif owner != "PIN" and pin == "SI":
                stops.append((owner, pin))
            elif owner != "PIN" and depth < 4 and re.match(r"(BUF|INV|HB)", components[owner][0]) and pin == "A":
                following = driven_by.get((owner, "Y"))
                if following:
                    stops.extend(next_stops(following, depth + 1))
        return stops

    chains = {}
    problems = []
    for chain in range(chain_count):
        start = f"scan_in[{chain}]"
        if start not in port_net:
            problems.append(f"{start} drives nothing")
            continue
        members = []
        net = port_net[start]
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                problems.append(f"chain {chain} forks or stops after {len(members)} flops ({len(stops)} next stops)")
                break
            owner, pin = stops[0]
            if owner == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {pin}")
                break
            members.append(owner)
            net = driven_by.get((owner, "QN"))
            if net is None or len(members) > len(components):
                problems.append(f"chain {chain} breaks at {owner}")
                break
        chains[chain] = members
    return chains, problems


def main():
    parser = argparse.ArgumentParser(description="Check a placed block against its floorplan and scan settings.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="the layout settings of the level (Tcl set lines)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--layer-limit", default="M5", help="the highest layer that the level may use")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layers, sites, macros = read_lefs(args.lef)
    print(f"reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    check = Check()

    # Core from the rows
    core_area = 0.0
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for site, x, y, across, up, step in design["rows"]:
        width, height = sites[site]
        core_area += across * up * width * height
        core = [min(core[0], x), min(core[1], y), max(core[2], x + across * step), max(core[3], y + up * height)]
    check.report(core_area > 0, "rows", f"{len(design['rows'])} rows, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    # Utilization
    cell_area = 0.0
    unplaced = []
    outside = []
    for name, (master, location) in design["components"].items():
        if location is None or master not in macros:
            unplaced.append(name)
            continue
        box = footprint(macros, master, location)
        cell_area += (box[2] - box[0]) * (box[3] - box[1])
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            outside.append(name)
    low, high = (float(value) for value in settings["utilization_range"])
    utilization = cell_area / core_area if core_area else 0.0
    check.report(low <= utilization <= high, "utilization", f"{100 * utilization:.1f}% of the core, allowed {100 * low:.0f} to {100 * high:.0f}%")
    check.report(not unplaced, "placed", f"{len(design['components'])} cells, {len(unplaced)} unplaced or unknown {unplaced[:3]}")
    check.report(not outside, "inside the core", f"{len(outside)} cells outside {outside[:3]}")

    # Signal pins on their edge and layer
    # Forwarded inputs and the next tile's carried inputs lie on the west edge
    # and their copies on the east edge, the next tile's carried outputs on the
    # east edge and their copies on the west edge, each copy at the height of
    # its input; every other pin on the pin edge.
    die = design["die"]
    edge_coordinate = {"bottom": (1, die[1]), "top": (3, die[3]), "left": (0, die[0]), "right": (2, die[2])}

    def pattern_list(key):
        value = settings.get(key, [])
        return [value] if isinstance(value, str) else value

    patterns = pattern_list("forward_inputs") + pattern_list("carried_inputs")
    westward = pattern_list("carried_outputs")
    suffix = settings.get("forward_suffix", "_out")

    def base_name(name):
        return re.sub(r"\[\d+\]$", "", name)

    def matches(name, group):
        if base_name(name).endswith(suffix):
            return False
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in group)

    def forwarded(name):
        return matches(name, patterns) or matches(name, westward)

    def placement(name):
        core_name = base_name(name)
        if matches(name, patterns):
            return "left", settings["forward_layer"]
        if matches(name, westward):
            return "right", settings["forward_layer"]
        if core_name.endswith(suffix):
            input_name = core_name[:-len(suffix)] + name[len(core_name):]
            if matches(input_name, patterns):
                return "right", settings["forward_layer"]
            if matches(input_name, westward):
                return "left", settings["forward_layer"]
        return settings["pin_edge"], settings["pin_layer"]

    signal_pins = [pin for pin in design["pins"] if pin[1] not in ("POWER", "GROUND")]
    off_edge = []
    off_layer = []
    for name, use, shapes in signal_pins:
        edge, layer = placement(name)
        index, coordinate = edge_coordinate[edge]
        if not shapes or any(abs(shape[1 + index] - coordinate) > 1e-6 for shape in shapes):
            off_edge.append(f"{name} ({edge})")
        if any(shape[0] != layer for shape in shapes):
            off_layer.append(f"{name} ({layer})")
    sides = collections.Counter(placement(name)[0] for name, use, shapes in signal_pins)
    check.report(not off_edge, "pin edge", f"{len(signal_pins)} signal pins ({', '.join(f'{count} {edge}' for edge, count in sorted(sides.items()))}), {len(off_edge)} off their edge {off_edge[:3]}")
    check.report(not off_layer, "pin layer", f"{len(off_layer)} signal pins off their layer {off_layer[:3]}")

    # Forwarded copies at the height of their inputs
    heights = {name: (shapes[0][2] + shapes[0][4]) / 2 for name, use, shapes in signal_pins if shapes}
    pairs = [(name, name.replace(base_name(name), base_name(name) + suffix, 1)) for name in heights if patterns and forwarded(name)]
    missing = [copy for name, copy in pairs if copy not in heights]
    uneven = [name for name, copy in pairs if copy in heights and abs(heights[name] - heights[copy]) > 1e-6]
    check.report(not missing and not uneven, "forwarded copies",
                 f"{len(pairs)} forwarded and carried inputs, {len(missing)} without a copy {missing[:3]}, {len(uneven)} not level with their copy {uneven[:3]}")

    # Routing layers
    limit = layers.index(args.layer_limit)
    allowed = layers[:limit + 1]
    settings_range = [settings["min_routing_layer"], settings["max_routing_layer"], settings["pin_layer"], settings["stripe_layer"]]
    check.report(all(layer in allowed for layer in settings_range), "layer settings",
                 f"signals {settings['min_routing_layer']} to {settings['max_routing_layer']}, pins {settings['pin_layer']}, stripes {settings['stripe_layer']}, limit {args.layer_limit}")
    used = set(design["wire_layers"]) | {shape[0] for pin in design["pins"] for shape in pin[2]}
    check.report(used <= set(allowed), "layers in use", f"{' '.join(sorted(used, key=layers.index))}, limit {args.layer_limit}")

    # Power pins, stripes on their layer
    power_pins = [pin for pin in design["pins"] if pin[1] in ("POWER", "GROUND")]
    shapes = [shape for pin in power_pins for shape in pin[2]]
    core_height = core[3] - core[1]
    stripes = [shape for shape in shapes
               if shape[0] == settings["stripe_layer"] and shape[4] - shape[2] >= 0.9 * core_height > shape[3] - shape[1]]
    uses = {pin[1] for pin in power_pins}
    check.report(bool(shapes) and len(stripes) == len(shapes) and uses == {"POWER", "GROUND"}, "power pins",
                 f"{len(stripes)} of {len(shapes)} power pin shapes are {settings['stripe_layer']} stripes across the core, supplies {' '.join(sorted(uses))}")

    # Scan chains
    chain_count = int(settings["scan_chains"])
    chains, problems = trace_chains(design, chain_count)
    flops = {name for name, (master, location) in design["components"].items() if master.startswith("SDF")}
    plain = [name for name, (master, location) in design["components"].items() if master.startswith("DFF")]
    stitched = [flop for members in chains.values() for flop in members]
    lengths = " ".join(str(len(chains.get(chain, []))) for chain in range(chain_count))
    complete = not problems and len(stitched) == len(set(stitched)) and set(stitched) == flops and not plain
    check.report(complete, "scan chains", f"{chain_count} chains of {lengths} flops, {len(flops)} scan flops, {len(plain)} plain flops {problems[:2]}")

    print(f"{'floorplan check passed' if not check.misses else f'floorplan check failed: {check.misses} misses'}")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
