#!/usr/bin/env python3
# Testbench runner

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "tb")
PERIOD_NS = 1.25
THREADS = 4

# Runs used until design.json lists them
DEFAULT_PLUSARGS = [
    "+test=intra_group +seed=1",
    "+test=chains +seed=2",
    "+test=full_tiles +seed=3",
    "+test=long_producers +seed=4",
    "+test=flush +seed=5",
    "+test=reset +seed=6",
    "+test=config +seed=7",
    "+test=oldest_first +seed=8",
    "+test=steering +seed=9",
    "+test=random +seed=10",
    "+test=random +seed=11",
    "+test=workload +seed=12",
]
DEFAULT_BENCH = ["tb/akita_tb_pkg.sv", "tb/akita_iq_tb.sv"]
KIT_CELLS = ["INVx1_ASAP7_75t_R", "AO22x2_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"]


def load_design():
    path = os.path.join(ROOT, "design.json")
    if os.path.exists(path):
        with open(path) as handle:
            design = json.load(handle)
        bench = design["bench"]
        return design["files"], design.get("inc") or [], bench["files"], bench.get("inc") or ["tb"], bench["plusargs"]
    rtl = sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    rtl = [os.path.relpath(f, ROOT) for f in rtl]
    rtl.sort(key=lambda f: (not f.endswith("_pkg.sv"), f))
    return rtl, [], DEFAULT_BENCH, ["tb"], DEFAULT_PLUSARGS


def write_cells():
    """Copy the three kit cells that the wrappers use, renamed to the LVT names."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    text = ""
    for name in glob.glob(os.path.join(folder, "*.v")):
        with open(name) as handle:
            text += handle.read() + "\n"
    parts = ["`timescale 1ns/10ps"]
    primitive = re.search(r"primitive altos_latch \(.*?endprimitive", text, re.S)
    parts.append(primitive.group(0))
    for cell in KIT_CELLS:
        body = re.search(r"module %s \(.*?endmodule" % cell, text, re.S)
        if body is None:
            sys.exit("run.py: kit cell %s not found under %s" % (cell, folder))
        parts.append(body.group(0).replace("_ASAP7_75t_R", "_ASAP7_75t_L"))
    path = os.path.join(BUILD, "kit_cells.v")
    with open(path, "w") as handle:
        handle.write("\n\n".join(parts) + "\n")
    return path


def apply_patch(files, patch):
    """Copy the design files under the build folder and patch the copies."""
    folder = os.path.join(BUILD, "sources")
    for name in files:
        target = os.path.join(folder, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, name), target)
    result = subprocess.run(["patch", "--fuzz=0", "--silent", "-p0", "-d", folder, "-i", os.path.abspath(patch)])
    if result.returncode != 0:
        sys.exit("patch: %s does not apply to the design files" % patch)
    print("patch: %s applied to copies under %s" % (patch, folder), flush=True)
    return [os.path.join(folder, name) for name in files]


def build(files, inc, bench_files, bench_inc):
    os.makedirs(BUILD, exist_ok=True)
    cells = write_cells()
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "akita_iq_tb", "--Mdir", os.path.join(BUILD, "obj"), "-o", "akita_iq_tb", "-O2"]
    command += ["-I" + os.path.join(ROOT, d) for d in inc + bench_inc]
    command += [os.path.join(ROOT, f) for f in files] + [cells] + [os.path.join(ROOT, f) for f in bench_files]
    print("build: verilator with %d design and %d bench files" % (len(files), len(bench_files)), flush=True)
    start = time.time()
    log_path = os.path.join(BUILD, "build.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            print(log.read()[-4000:])
        sys.exit("build: failed, see %s" % log_path)
    print("build: done in %.0f s" % (time.time() - start), flush=True)
    return os.path.join(BUILD, "obj", "akita_iq_tb")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run_one(binary, plusargs):
    name = run_name(plusargs)
    log_path = os.path.join(BUILD, "logs", name.replace("=", "_").replace(",", "_") + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run([binary] + plusargs.split() + ["+period_ns=%g" % PERIOD_NS], cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT, timeout=600)
    seconds = time.time() - start
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]
    body = [line for line in lines if line.strip()]
    last = ""
    for line in reversed(body):
        if not line.startswith("- "):
            last = line
            break
    failed = any("BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line for line in lines)
    passed = last == "BENCH PASS" and not failed and result.returncode == 0
    figures = [line for line in lines if line.startswith("FIGURE ")]
    errors = [line for line in lines if line.startswith("ERROR")][:5]
    return name, passed, seconds, figures, errors, log_path


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Build the testbench with Verilator and run its runs.")
    parser.add_argument("--only", nargs="*", help="run only these runs, by plusargs text such as test=flush")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("--patch", help="build from copies of the design files with this patch applied, in a "
                        "folder of its own, to show a check failing")
    args = parser.parse_args()

    files, inc, bench_files, bench_inc, plusargs = load_design()
    if args.patch:
        BUILD = os.path.join(BUILD, "patched")
        if not args.no_build:
            files = apply_patch(files, args.patch)
    binary = os.path.join(BUILD, "obj", "akita_iq_tb")
    if not args.no_build:
        binary = build(files, inc, bench_files, bench_inc)
    os.makedirs(os.path.join(BUILD, "logs"), exist_ok=True)
    if args.only:
        plusargs = [p for p in plusargs if any(o in run_name(p) for o in args.only)]

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        futures = [pool.submit(run_one, binary, p) for p in plusargs]
        for future in futures:
            name, passed, seconds, figures, errors, log_path = future.result()
            results.append((name, passed, seconds))
            print("%-28s %s %6.1f s  %s" % (name, "PASS" if passed else "FAIL", seconds, log_path), flush=True)
            for line in figures:
                print("    " + line)
            for line in errors:
                print("    " + line)

    total = sum(seconds for _, _, seconds in results)
    failures = [name for name, passed, _ in results if not passed]
    print("runs: %d passed, %d failed, %.1f s of simulation in all" % (len(results) - len(failures), len(failures),
                                                                     total))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
