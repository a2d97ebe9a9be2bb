#!/usr/bin/env python3
# Equivalence job file
import argparse
import pathlib
import re
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def sdc_clocks(path):
    clocks = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("#", 1)[0]
        if not re.match(r"\s*create_clock\b", line):
            continue
        ports = re.search(r"\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
        if not ports:
            sys.exit(f"equivalence_job: a clock in {path} is not on a port: {line.strip()}")
        clocks += ports.group(1).split()
    return list(dict.fromkeys(clocks))


def main():
    parser = argparse.ArgumentParser(description="Write the job file of an equivalence check of a netlist against its reference.")
    parser.add_argument("--golden", nargs="+", required=True, help="reference files, relative to the folder of the run")
    parser.add_argument("--candidate", nargs="+", required=True, help="netlist files, relative to the folder of the run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[], help="constraints whose clocks are listed")
    parser.add_argument("--constant", action="append", default=[], help="an input held at a value, as NAME=0")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--budget", type=int, required=True, help="wall time in seconds")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Check that every input lies below the folder of the run
    for path in args.golden + args.candidate + args.hints:
        parts = pathlib.PurePosixPath(path).parts
        if parts[0] == "/" or ".." in parts or len(parts) < 2:
            sys.exit(f"equivalence_job: {path} must lie in a folder below that of the run")

    # List every clock of the constraints
    clocks = [clock for sdc in args.sdc for clock in sdc_clocks(sdc)]
    if not clocks:
        sys.exit("equivalence_job: no clock found")

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equivalence_job: constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    lines = [
        "input_paths:",
        f"  - {quoted(args.golden)}",
        f"  - {quoted(args.candidate)}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
    ]
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
