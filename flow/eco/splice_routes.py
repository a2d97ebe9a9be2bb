#!/usr/bin/env python3
"""Splice the wiring of an ECO's routed nets into the patched DEF.

flow/eco/held_route.tcl routes the nets whose pins changed in a scratch
session in which every other net is held as special wires. This script takes
the regular nets that it routed (the list it writes) from its DEF and puts
their entries into the patched DEF in place of the unwired ones, so that
every other net keeps its wiring statement for statement. It fails when a
listed net is missing or unwired in the routed DEF, when a net's pins or
properties differ between the two DEFs, or when the two DEFs differ outside
the nets section.
"""
import argparse
import re
import sys
from pathlib import Path

ENTRY_START = re.compile(r"^    - (\S+)")


def nets_section(text, path):
    """Split a DEF into the text before NETS, the entries and the text after."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end or end.start() < start.end():
        raise ValueError(f"{path}: no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    current = None
    for line in body.splitlines(keepends=True):
        match = ENTRY_START.match(line)
        if match:
            current = match.group(1)
            if current in entries:
                raise ValueError(f"{path}: net {current} appears twice")
            entries[current] = [line]
            order.append(current)
        elif current is None:
            raise ValueError(f"{path}: text before the first net: {line.strip()}")
        else:
            entries[current].append(line)
    if len(order) != int(start.group(1)):
        raise ValueError(f"{path}: NETS says {start.group(1)} nets, {len(order)} read")
    return text[:end.start() - len(body)], order, {name: "".join(lines) for name, lines in entries.items()}, text[end.start():]


def header(entry):
    """An entry's pins and properties, without its wiring."""
    text = " ".join(entry.split())
    text = re.sub(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) .*?(?=\+ [A-Z]| ;$)", "", text)
    return " ".join(text.split())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="DEF of the patched layout, the routed nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="file of the nets that the scratch route routed, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        patched_text = Path(args.patched).read_text()
        routed_text = Path(args.routed).read_text()
        names = Path(args.nets).read_text().split()
        before, order, patched, after = nets_section(patched_text, args.patched)
        _, _, routed, _ = nets_section(routed_text, args.routed)
    except (OSError, ValueError) as error:
        print(f"splice: FAIL {error}")
        return 1
    if not names:
        Path(args.out).write_text(patched_text)
        print(f"splice: {args.nets} lists no net, {args.out} is {args.patched}")
        return 0

    problems = []
    for name in names:
        if name not in patched:
            problems.append(f"{name} is not in {args.patched}")
        elif name not in routed:
            problems.append(f"{name} is not in {args.routed}")
        elif "+ ROUTED" not in routed[name]:
            problems.append(f"{name} has no wiring in {args.routed}")
        elif header(routed[name]) != header(patched[name]):
            problems.append(f"{name} has other pins or properties in the two DEFs")
    # The scratch session changes the nets section alone: the held nets move
    # to special nets there, so only the sections before NETS are compared,
    # less the special nets.
    def outside(text):
        text = text[:text.index("\nNETS ") + 1]
        return re.sub(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS\n", "", text, flags=re.M | re.S)
    if re.sub(r"^DATE .*\n", "", outside(patched_text), flags=re.M) != \
            re.sub(r"^DATE .*\n", "", outside(routed_text), flags=re.M):
        problems.append("the DEFs differ before the nets")
    if problems:
        print(f"splice: FAIL {len(problems)} problems")
        for problem in problems[:20]:
            print(f"  {problem}")
        return 1

    spliced = dict(patched)
    for name in names:
        spliced[name] = routed[name]
    Path(args.out).write_text(before + "".join(spliced[name] for name in order) + after)
    print(f"splice: {len(names)} routed nets put into {args.out}, {len(order) - len(names)} nets as in {args.patched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
