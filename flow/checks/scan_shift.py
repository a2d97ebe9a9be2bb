#!/usr/bin/env python3
# Scan shift simulation of a netlist
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

EXTRA_BITS = 128
HALF_PERIOD_NS = 5


def read_chains(path):
    lengths = {}
    inverted = {}
    for line in open(path):
        start = re.match(r"chain (\d+) scan_in\[\d+\] flops (\d+)", line)
        if start:
            lengths[int(start.group(1))] = int(start.group(2))
        end = re.match(r"chain (\d+) scan_out\[\d+\] (inverted|true)", line)
        if end:
            inverted[int(end.group(1))] = end.group(2) == "inverted"
    if not lengths or sorted(lengths) != sorted(inverted):
        sys.exit(f"scan shift: chain file {path} not understood")
    return lengths, inverted


def read_ports(path, module):
    text = pathlib.Path(path).read_text()
    body = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule", text, flags=re.S)
    if not body:
        sys.exit(f"scan shift: no module {module} in {path}")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body.group(1), flags=re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, width, name))
    return ports


def count_flops(path):
    text = pathlib.Path(path).read_text()
    modules = dict(re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule", text, flags=re.S))
    return {name: len(re.findall(r"^\s*(?:SDF|DFF)\w*_ASAP7_75t_\w+\s", body, flags=re.M)) for name, body in modules.items()}


def write_stub(path, module, ports):
    lines = [f"module {module} ({', '.join(name for direction, width, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# The bench drives a random bit into each chain before every rising edge and
# samples scan_out just before the falling edge. After rising edge j the last
# flop of a chain of length L holds the bit driven before edge j - L + 1.
def write_bench(path, design, ports, clock, constants, expected, cycles, seed):
    chains = max(expected) + 1
    width = dict((name, width) for direction, width, name in ports)
    lines = ["`timescale 1ns/10ps", "module scan_shift_bench;", f"  localparam int CHAINS = {chains};",
             f"  localparam int CYCLES = {cycles};"]
    lines.append(f"  int length [CHAINS] = '{{{', '.join(str(expected.get(c, (0, 0))[0]) for c in range(chains))}}};")
    lines.append(f"  bit inverted [CHAINS] = '{{{', '.join(str(int(expected.get(c, (0, 0))[1])) for c in range(chains))}}};")
    lines += [f"  logic [{width['scan_in'] - 1}:0] scan_in;", f"  wire [{width['scan_out'] - 1}:0] scan_out;",
              "  logic clock;", "  bit history [CHAINS][CYCLES];", "  int checked [CHAINS];", "  int mismatched [CHAINS];",
              "  int unknown [CHAINS];", "  int first_miss [CHAINS];", ""]

    # Tie every other input to a constant
    connections = []
    for direction, port_width, name in ports:
        if name == clock:
            connections.append(f".{name}(clock)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({port_width}'d{constants.get(name, 0)})")
    lines.append(f"  {design} dut ({', '.join(connections)});")
    lines += ["",
              "  initial begin",
              f"    process::self().srandom({seed});",
              "    clock = 1'b0;",
              "    scan_in = '0;",
              "    for (int c = 0; c < CHAINS; c++) begin",
              "      first_miss[c] = -1;",
              "    end",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      for (int c = 0; c < CHAINS; c++) begin",
              "        history[c][cycle] = $urandom_range(0, 1);",
              "        scan_in[c] = history[c][cycle];",
              "      end",
              f"      #{HALF_PERIOD_NS} clock = 1'b1;",
              f"      #{HALF_PERIOD_NS - 1};",
              "      for (int c = 0; c < CHAINS; c++) begin",
              "        if (length[c] > 0 && cycle + 1 >= length[c]) begin",
              "          checked[c]++;",
              "          if ($isunknown(scan_out[c])) begin",
              "            unknown[c]++;",
              "          end",
              "          if (scan_out[c] !== (history[c][cycle + 1 - length[c]] ^ inverted[c])) begin",
              "            mismatched[c]++;",
              "            if (first_miss[c] < 0) first_miss[c] = cycle + 1;",
              "          end",
              "        end",
              "      end",
              "      #1 clock = 1'b0;",
              "    end",
              "    for (int c = 0; c < CHAINS; c++) begin",
              "      if (length[c] > 0) begin",
              '        $display("chain %0d length %0d polarity %s checked %0d mismatched %0d unknown %0d first_miss %0d",',
              '                 c, length[c], inverted[c] ? "inverted" : "true", checked[c], mismatched[c], unknown[c], first_miss[c]);',
              "      end",
              "    end",
              '    $display("scan shift bench done");',
              "    $finish;",
              "  end",
              "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist and check what comes out.")
    parser.add_argument("--design", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlist files")
    parser.add_argument("--chains", required=True, help="chain file of the design, read for its own chains")
    parser.add_argument("--tile-chains", help="chain file of the tile, for the chains through the tiles")
    parser.add_argument("--tile", help="module of the tile")
    parser.add_argument("--tiles", type=int, default=0, help="tile instances whose chains are checked")
    parser.add_argument("--black-box", nargs=2, metavar=("MODULE", "NETLIST"), help="module left empty, with the ports of its netlist")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--set", nargs="*", default=[], help="inputs held at 1 or another value, NAME=VALUE")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # Inputs
    command_template = os.environ.get("SIMULATE_NETLIST")
    if not command_template:
        sys.exit("scan shift: FAIL, SIMULATE_NETLIST is not set (run through make)")
    inputs = args.netlist + [args.chains] + ([args.tile_chains] if args.tile_chains else []) + ([args.black_box[1]] if args.black_box else [])
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"scan shift: FAIL, missing input {' '.join(missing)}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kit = out / "kit_cells.v"
    subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("kit_models.py")), str(kit)], check=True)

    # Expected length and polarity of each chain
    lengths, inverted = read_chains(args.chains)
    expected = {chain: (lengths[chain], inverted[chain]) for chain in lengths}
    # Number the chains through the tiles after the top's own, four a tile
    if args.tiles:
        tile_lengths, tile_inverted = read_chains(args.tile_chains)
        own = len(lengths)
        for tile in range(args.tiles):
            for chain in tile_lengths:
                expected[own + len(tile_lengths) * tile + chain] = (tile_lengths[chain], tile_inverted[chain])
    print(f"scan shift: {args.design}, {len(expected)} chains of {min(length for length, flag in expected.values())} to "
          f"{max(length for length, flag in expected.values())} flops, clock {args.clock}, held {' '.join(args.set) or 'none'}", flush=True)

    # Every flop of each level on a chain
    flops = {}
    for netlist in args.netlist:
        flops.update(count_flops(netlist))
    levels = [(args.design, sum(lengths.values()))]
    if args.tiles:
        levels.append((args.tile, sum(tile_lengths.values())))
    misses = 0
    for module, chained in levels:
        good = flops.get(module) == chained
        misses += not good
        print(f"{'pass' if good else 'MISS'}  {module}: {flops.get(module)} flops in the netlist, {chained} on its chains")

    # Bench, stub and file list
    ports = read_ports(args.netlist[0], args.design)
    files = [str(kit)] + [os.path.abspath(path) for path in args.netlist]
    if args.black_box:
        module, netlist = args.black_box
        stub = out / f"{module}_black_box.v"
        write_stub(stub, module, read_ports(netlist, module))
        files.append(str(stub))
        print(f"scan shift: {module} is a black box with the ports of {netlist}")
    constants = dict((item.split("=")[0], int(item.split("=")[1])) for item in args.set)
    inputs = {name for direction, width, name in ports if direction == "input"}
    unknown = sorted(set(constants) - inputs) + ([args.clock] if args.clock not in inputs else [])
    if unknown or not {"scan_in", "scan_out"} <= {name for direction, width, name in ports}:
        sys.exit(f"scan shift: FAIL, {args.design} lacks the ports {' '.join(unknown) or 'scan_in and scan_out'}")
    cycles = max(length for length, flag in expected.values()) + EXTRA_BITS
    bench = out / "scan_shift_bench.sv"
    write_bench(bench, args.design, ports, args.clock, constants, expected, cycles, args.seed)
    file_list = out / "files.f"
    file_list.write_text("\n".join(files + [str(bench)]) + "\n")

    # Simulate
    command = shlex.split(command_template.format(top="scan_shift_bench", files=file_list))
    print(f"scan shift: simulating {cycles} shift cycles, log in {out / 'simulation.log'}", flush=True)
    start = time.time()
    with open(out / "simulation.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            sys.exit("scan shift: FAIL, the simulation timed out")
    text = (out / "simulation.log").read_text()
    print(f"scan shift: simulation exit {result.returncode} after {time.time() - start:.0f} s", flush=True)

    # Judge every chain
    reports = {int(match[0]): match for match in re.findall(
        r"chain (\d+) length (\d+) polarity (\w+) checked (\d+) mismatched (\d+) unknown (\d+) first_miss (-?\d+)", text)}
    for chain in sorted(expected):
        report = reports.get(chain)
        if report is None:
            print(f"MISS  chain {chain}: no result")
            misses += 1
            continue
        checked, mismatched, unknown = int(report[3]), int(report[4]), int(report[5])
        good = checked > 0 and mismatched == 0
        misses += not good
        detail = f"{report[1]} flops, {report[2]} at scan_out, {checked} bits checked, {mismatched} wrong ({unknown} unknown)"
        if not good:
            detail += f", first at shift {report[6]}"
        print(f"{'pass' if good else 'MISS'}  chain {chain}: {detail}")
    if result.returncode != 0 or "scan shift bench done" not in text:
        print("\n".join(text.splitlines()[-20:]))
        print("MISS  the simulation did not finish")
        misses += 1
    print(f"scan shift: {'PASS' if not misses else 'FAIL'}, {len(expected)} chains, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
