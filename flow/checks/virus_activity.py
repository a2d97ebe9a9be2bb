#!/usr/bin/env python3
# Switching activity of the virus burst on the final netlists

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import saif_window  # noqa: E402

BENCH_TOP = "akita_iq_tb"
DUT = "dut"
WINDOW_TOP = "activity_window"
# Only the tile instance itself: the repair names tie cells beside a tile after it
TILE_COPY = re.compile(r"gen_tile\[(\d+)\]\.u_slow_tile")
REPORT = "virus_activity.txt"

# Window module, a second top beside the bench
WINDOW_BENCH = """// Dump of the virus burst window
module activity_window;
  timeunit 1ns;
  timeprecision 1ps;

  real from_ns;
  real to_ns;
  string file;

  initial begin
    if ($value$plusargs("activity_vcd=%s", file)) begin
      if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns))
        $fatal(1, "activity window: +activity_from_ns and +activity_to_ns are needed");
      $dumpfile(file);
      $dumpvars(0, akita_iq_tb.dut);
      $dumpoff;
      #(from_ns) $dumpon;
      // Stop one step after the window, so that the dump holds the window's last changes
      #(to_ns - from_ns + 0.001) $dumpoff;
      $display("activity window: dumped %.3f to %.3f ns", from_ns, to_ns);
    end
  end
endmodule
"""


class ActivityError(Exception):
    pass


def progress(message):
    print(f"virus activity: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def module_ports(path, module):
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule", text, flags=re.S)
    if not body:
        raise ActivityError(f"no module {module} in {path}")
    return set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", body.group(1), flags=re.M))


def kit_pin_names(lef_files):
    names = set()
    for path in lef_files:
        names.update(re.findall(r"^\s*PIN\s+(\S+)", Path(path).read_text(), flags=re.M))
    return names


def workload(design, period=None):
    """The workload run's plusargs at the grade's period, by default the design's"""
    bench = design["bench"]
    runs = [plusargs for plusargs in bench["plusargs"] if "workload" in plusargs]
    if len(runs) != 1:
        raise ActivityError(f"design.json lists {len(runs)} workload runs, one expected")
    if period is None:
        period = design["clocks"][0]["period_ns"]
    return runs[0].split() + [f"+period_ns={period:g}"], period, bench["files"]


def simulate(template, files, seed, plusargs, log):
    command = shlex.split(template.format(top=BENCH_TOP, window=WINDOW_TOP, files=files, seed=seed)) + plusargs
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            raise ActivityError(f"the simulation timed out, log in {log}")
    text = Path(log).read_text()
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        raise ActivityError(f"the workload run did not pass (exit {result.returncode}), log in {log}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, flags=re.M))
    for name in ("virus_start_ns", "virus_end_ns", "occupancy_pct"):
        if name not in figures:
            raise ActivityError(f"the workload run printed no FIGURE {name}, log in {log}")
    return figures, time.time() - started


def run(args):
    template = os.environ.get("SIMULATE_ACTIVITY")
    if not template:
        raise ActivityError("SIMULATE_ACTIVITY is not set (run through make)")
    design = json.loads(Path("design.json").read_text())
    plusargs, period, bench_files = workload(design, args.period_ns)
    inputs = [args.top_netlist, args.tile_netlist, *bench_files, *args.cell_lef]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        raise ActivityError(f"missing input {' '.join(missing)}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in [out / REPORT, out / f"{args.top}.saif", out / f"{args.tile}.saif"]:
        stale.unlink(missing_ok=True)

    # Write the kit models, the window module and the file list
    kit = out / "kit_cells.v"
    subprocess.run([sys.executable, str(Path(__file__).with_name("kit_models.py")), str(kit)], check=True)
    window_file = out / "activity_window.sv"
    window_file.write_text(WINDOW_BENCH)
    file_list = out / "files.f"
    sources = [kit, Path(args.top_netlist), Path(args.tile_netlist), *map(Path, bench_files), window_file]
    file_list.write_text("\n".join(str(path.resolve()) for path in sources) + "\n")

    # Find the window in a run without a dump
    progress(f"workload run {' '.join(plusargs)} on {args.top_netlist} and {args.tile_netlist}, log in {out / 'find_window.log'}")
    figures, seconds = simulate(template, file_list, args.seed, plusargs, out / "find_window.log")
    start_ns, end_ns = float(figures["virus_start_ns"]), float(figures["virus_end_ns"])
    progress(f"virus burst from {start_ns:g} to {end_ns:g} ns, found in {seconds:.0f} s")

    # Dump the window in a second run of the same bench and seed
    vcd = out / "window.vcd"
    vcd.unlink(missing_ok=True)
    dump_plusargs = plusargs + [f"+activity_vcd={vcd.resolve()}", f"+activity_from_ns={start_ns:g}", f"+activity_to_ns={end_ns:g}"]
    progress(f"dumping the window, log in {out / 'dump_window.log'}")
    dumped, seconds = simulate(template, file_list, args.seed, dump_plusargs, out / "dump_window.log")
    if (dumped["virus_start_ns"], dumped["virus_end_ns"]) != (figures["virus_start_ns"], figures["virus_end_ns"]):
        raise ActivityError(f"the second run put the burst at {dumped['virus_start_ns']} to {dumped['virus_end_ns']} ns")
    if "activity window: dumped" not in (out / "dump_window.log").read_text() or not vcd.is_file():
        raise ActivityError("the second run wrote no dump of the window")
    progress(f"dump of {vcd.stat().st_size / 1e6:.0f} MB written in {seconds:.0f} s")

    # Count the activity of every bit in the window
    started = time.time()
    with open(vcd) as stream:
        root, widths, timescale_ps = saif_window.read_header(stream)
        activity = saif_window.Activity(widths)
        start = int(round(start_ns * 1000 / timescale_ps))
        stop = int(round(end_ns * 1000 / timescale_ps))
        saif_window.read_window(stream, activity, start, stop)
    progress(f"{len(widths)} signals read in {time.time() - started:.0f} s")
    dut = saif_window.find_scope(root, [BENCH_TOP, DUT])

    # Choose the tile copy
    copies = {}
    for name, scope in dut.children.items():
        found = TILE_COPY.fullmatch(name)
        if found:
            copies[int(found[1])] = (name, saif_window.toggles_below(scope, activity))
    if len(copies) != 8:
        raise ActivityError(f"the dump holds {len(copies)} tile copies, 8 expected")
    if args.tile_copy == "busiest":
        chosen = max(copies, key=lambda index: (copies[index][1], -index))
        reason = "the copy with the most toggles in the window"
    else:
        chosen = int(args.tile_copy)
        if chosen not in copies:
            raise ActivityError(f"no tile copy {chosen}")
        reason = "the copy given by ACTIVITY_TILE_COPY"
    copy_name = copies[chosen][0]

    # Write one SAIF a level
    # Each keeps the ports of its modules and the pins of their cells. The
    # top's file holds every tile copy too, because power finds the activity
    # of a net from its driver, and the top's receivers of the tile outputs
    # are driven from inside the tiles.
    pins = kit_pin_names(args.cell_lef)
    top_ports = module_ports(args.top_netlist, args.top)
    tile_ports = module_ports(args.tile_netlist, args.tile)
    copy_scopes = [dut.children[name] for name, _ in copies.values()]

    def top_scope(child):
        return child.parent is dut or any(child.parent is copy for copy in copy_scopes)

    def top_variable(scope, name):
        if scope is dut:
            return name in top_ports
        if any(scope is copy for copy in copy_scopes):
            return name in tile_ports
        return name in pins

    def tile_variable(scope, name):
        return name in tile_ports if scope.name == copy_name else name in pins

    duration = stop - start
    top_saif, tile_saif = out / f"{args.top}.saif", out / f"{args.tile}.saif"
    top_counts = saif_window.write_saif(top_saif, dut, top_scope, top_variable, activity,
                                        duration, timescale_ps, "flow/checks/virus_activity.py")
    tile_scope = dut.children[copy_name]
    tile_counts = saif_window.write_saif(tile_saif, tile_scope, lambda child: child.parent is tile_scope, tile_variable,
                                         activity, duration, timescale_ps, "flow/checks/virus_activity.py")
    top_path = f"{BENCH_TOP}/{DUT}"
    tile_path = f"{top_path}/{copy_name}"
    (out / f"{args.top}.scope").write_text(top_path + "\n")
    (out / f"{args.tile}.scope").write_text(tile_path + "\n")

    # Write the report
    cycles = (end_ns - start_ns) / period
    lines = [f"Virus burst activity of the workload run on the final netlists",
             "",
             f"run           {' '.join(plusargs)}, simulator seed {args.seed}",
             f"netlist       {args.top} {args.top_netlist} sha256 {sha256(args.top_netlist)}",
             f"netlist       {args.tile} {args.tile_netlist} sha256 {sha256(args.tile_netlist)}",
             f"window        {start_ns:g} to {end_ns:g} ns, {end_ns - start_ns:g} ns, {cycles:.1f} cycles of {period:g} ns",
             f"occupancy     {figures['occupancy_pct']}% of the entries, mean over the burst",
             ""]
    for bus in range(8):
        value = figures.get(f"hamming_bus{bus}")
        if value is None:
            raise ActivityError(f"the workload run printed no FIGURE hamming_bus{bus}")
        lines.append(f"hamming       bus {bus} {float(value):.2f} bits, mean between successive tags")
    lines.append("")
    for index in sorted(copies):
        mark = "  chosen" if index == chosen else ""
        lines.append(f"tile copy     T{index} {copies[index][0]} {copies[index][1]} toggles{mark}")
    lines.append(f"tile activity T{chosen}, {reason}")
    lines.append("")
    for level, saif, path, counts, holds in ((args.top, top_saif, top_path, top_counts, "the block, every tile copy included"),
                                             (args.tile, tile_saif, tile_path, tile_counts, f"tile copy T{chosen}")):
        rate = counts["toggles"] / counts["nets"] / cycles if counts["nets"] else 0.0
        lines.append(f"saif          {level} {saif} scope {path}")
        lines.append(f"pins          {level} {counts['nets']} pins and ports of {holds}, {counts['toggles']} toggles, "
                     f"{rate:.3f} toggles per pin and cycle")
    (out / REPORT).write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    progress(f"done, report in {out / REPORT}")
    return 0


def check(args):
    # Fail unless the activity exists and was made from these netlists
    report = Path(args.out) / REPORT
    misses = []
    text = report.read_text() if report.is_file() else ""
    if not text:
        misses.append(f"{report} is missing (make virus-activity)")
    for level, netlist in ((args.top, args.top_netlist), (args.tile, args.tile_netlist)):
        found = re.search(rf"^netlist\s+{level} \S+ sha256 (\w+)$", text, flags=re.M)
        for path in (Path(args.out) / f"{level}.saif", Path(args.out) / f"{level}.scope", Path(netlist)):
            if not path.is_file():
                misses.append(f"{path} is missing")
        if text and not found:
            misses.append(f"{report} names no netlist of {level}")
        elif found and Path(netlist).is_file() and found[1] != sha256(netlist):
            misses.append(f"the activity of {level} was made from another netlist than {netlist} (make virus-activity)")
    window = re.search(r"^window\s+(.*)$", text, flags=re.M)
    if text and not window:
        misses.append(f"{report} names no window")
    for miss in misses:
        print(f"MISS  activity: {miss}", flush=True)
    if misses:
        raise ActivityError(f"no activity of the final netlists in {args.out}")
    progress(f"activity of {window[1]} matches {args.top_netlist} and {args.tile_netlist}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Simulate the workload run on the final netlists and write the virus burst's activity.")
    parser.add_argument("action", choices=("run", "check"))
    parser.add_argument("--top", default="akita_iq")
    parser.add_argument("--tile", default="slow_tile")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--cell-lef", nargs="+", default=os.environ.get("CELL_LEFS", "").split())
    parser.add_argument("--tile-copy", default="busiest", help="busiest, or the index of a tile copy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", type=float, default=None,
                        help="clock period of the speed grade, by default the design's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    return run(args) if args.action == "run" else check(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ActivityError, saif_window.WindowError) as error:
        print(f"virus activity: FAIL, {error}", flush=True)
        sys.exit(1)
