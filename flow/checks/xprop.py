#!/usr/bin/env python3
# Four-state check of the control outputs after reset
import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

BENCH = "tests/xprop/akita_iq_xprop_tb.sv"
BENCH_TOP = "akita_iq_xprop_tb"
# iss_dst_valid is a field of its issue port, defined only while iss_valid is high
CONTROL_OUTPUTS = ["disp_ready", "iss_valid", "iss_dst_valid of issuing ports"] + \
    [f"tile {tile} {name}" for tile in range(8) for name in ("cd_valid", "cr_free")]


def main():
    parser = argparse.ArgumentParser(description="Simulate the RTL in four states after a reset and find unknown control outputs.")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--design", default="design.json", help="design description that lists the RTL")
    parser.add_argument("plusargs", nargs="*", help="bench settings, such as +reset_cycles=4 +cycles=3000 +idle_percent=20")
    args = parser.parse_args()

    command_template = os.environ.get("SIMULATE_FOUR_STATE")
    if not command_template:
        print("xprop: FAIL, SIMULATE_FOUR_STATE is not set (run through make)")
        return 1
    if not os.path.exists(args.design):
        print(f"xprop: FAIL, missing input {args.design}")
        return 1
    sources = json.load(open(args.design))["files"]
    missing = [path for path in sources + [BENCH] if not os.path.exists(path)]
    if missing:
        print(f"xprop: FAIL, missing input {' '.join(missing)}")
        return 1

    # Kit cells behind the clock wrappers, then the RTL and the bench
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kit = out / "kit_cells.v"
    subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("kit_models.py")), str(kit)], check=True)
    file_list = out / "files.f"
    file_list.write_text("\n".join([os.path.abspath(path) for path in sources] + [str(kit.resolve()), os.path.abspath(BENCH)]) + "\n")

    # Simulate
    command = shlex.split(command_template.format(top=BENCH_TOP, files=file_list, seed=args.seed)) + args.plusargs
    print(f"xprop: simulating the RTL with {' '.join(args.plusargs) or 'the default settings'}, log in {out / 'simulation.log'}", flush=True)
    start = time.time()
    with open(out / "simulation.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            print("xprop: FAIL, the simulation timed out")
            return 1
    text = (out / "simulation.log").read_text()
    print(f"xprop: simulation exit {result.returncode} after {time.time() - start:.0f} s", flush=True)
    for line in text.splitlines():
        if line.startswith("xprop:") and "unknown in" not in line:
            print(line)

    # Judge each control output
    found = {name: (int(count), int(total), start, first) for name, count, total, start, first in
             re.findall(r"^xprop: (.+?) unknown in (\d+) of (\d+) cycles from R \+ (\d+)(?:, first in R \+ (\d+))?", text, flags=re.M)}
    misses = 0
    for name in CONTROL_OUTPUTS:
        if name not in found:
            print(f"MISS  {name}: no result")
            misses += 1
            continue
        count, total, start, first = found[name]
        good = total > 0 and count == 0
        misses += not good
        print(f"{'pass' if good else 'MISS'}  {name}: unknown in {count} of {total} cycles from R + {start}" +
              (f", first in R + {first}" if first else ""))
    if result.returncode != 0 or "xprop: bench done" not in text:
        print("\n".join(text.splitlines()[-20:]))
        print("MISS  the simulation did not finish")
        misses += 1
    print(f"xprop: {'PASS' if not misses else 'FAIL'}, {len(CONTROL_OUTPUTS)} control outputs, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
