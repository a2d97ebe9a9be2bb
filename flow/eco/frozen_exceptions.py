#!/usr/bin/env python3
"""Write the exceptions of the ECO's frozen check for one grade.

The netlist patch removes the gates that it leaves without loads and adds
the new registers to the clock tree. Both are named by the patch report
(eco_patch.json), and the sign-off configuration of the ECO includes the
list of its grade. With --compare the script writes nothing and fails when
the committed list differs from the one that the report gives.
"""
import argparse
import json
import sys
from pathlib import Path


def plain(name):
    """The name as the frozen check prints it, without the netlist's escapes."""
    return name.replace("\\", "")


def render(report, grade):
    removed = sorted(plain(name) for name in report["cells_removed"])
    flops = sorted(plain(flop["instance"]) for flop in report["new_flops"])
    lines = [
        f"# Frozen-check exceptions of the tile-enables ECO at {grade} MHz",
        "# Written by flow/eco/frozen_exceptions.py from the netlist patch's report",
        "# (make eco-frozen GRADE=" + grade + "); the ECO stage fails when they differ.",
        "# The removed cells are gates that the patch left without loads, swept as",
        "# dead logic. The added clock sinks are the new registers of config_regs,",
        "# clocked from the leaf net of the nearest register on the clock root.",
        "[frozen]",
        "except = [",
    ]
    lines += [f'  "{name}",' for name in removed + flops]
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="eco_patch.json of the grade")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True, help="the committed list")
    parser.add_argument("--compare", action="store_true")
    args = parser.parse_args()

    report_path = Path(args.report)
    if not report_path.is_file():
        print(f"MISS  no patch report at {report_path}")
        return 1
    text = render(json.loads(report_path.read_text()), args.grade)
    out = Path(args.out)
    if args.compare:
        if not out.is_file() or out.read_text() != text:
            print(f"MISS  {out} differs from the patch report {report_path}: make eco-frozen GRADE={args.grade}")
            return 1
        print(f"pass  {out} lists the patch's removed cells and new registers")
        return 0
    out.write_text(text)
    print(f"eco frozen: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
