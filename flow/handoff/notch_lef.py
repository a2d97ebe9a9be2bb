#!/usr/bin/env python3
# Clear the notch from the top's abstract
import argparse
import re
import sys


def notch_from_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, flags=re.M | re.S)
    if not section:
        sys.exit("notch: no blockages in " + path)
    boxes = re.findall(r"-\s+LAYER\s+M9\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1))
    if len(boxes) != 1:
        sys.exit(f"notch: expected one M9 blockage in {path}, found {len(boxes)}")
    return [float(value) / unit for value in boxes[0]]


def subtract(box, hole):
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [box]
    pieces = []
    if y0 < hy0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    middle_low, middle_high = max(y0, hy0), min(y1, hy1)
    if x0 < hx0:
        pieces.append((x0, middle_low, hx0, middle_high))
    if hx1 < x1:
        pieces.append((hx1, middle_low, x1, middle_high))
    return pieces


def main():
    parser = argparse.ArgumentParser(description="Take the notch out of every obstruction of the top's abstract.")
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF, whose M9 blockage is the notch")
    args = parser.parse_args()

    notch = notch_from_def(args.def_file)
    print(f"notch: ({notch[0]:.3f}, {notch[1]:.3f}) to ({notch[2]:.3f}, {notch[3]:.3f}) um", flush=True)
    lines = open(args.lef).read().split("\n")
    out = []
    in_obs = False
    cut = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line) if in_obs else None
        if match:
            box = tuple(float(value) for value in match.groups()[1:])
            pieces = subtract(box, notch)
            if pieces != [box]:
                cut += 1
            for piece in pieces:
                out.append(f"{match.group(1)}RECT {piece[0]:.3f} {piece[1]:.3f} {piece[2]:.3f} {piece[3]:.3f} ;")
            continue
        out.append(line)
    open(args.lef, "w").write("\n".join(out))
    print(f"notch: {cut} obstructions of {args.lef} cut round the notch", flush=True)


if __name__ == "__main__":
    main()
