#!/usr/bin/env python3
"""Equivalence of a rewritten RTL module with its earlier version.

Reads the module at an earlier commit (the gold side) and the working copy
or a given file (the gate side), renames both, and has Yosys prove every
register and output of the gate equal to the gold's (equiv_make,
equiv_simple, equiv_induct, equiv_status -assert). The kit's clock gate
is read as a plain AND on both sides, so that the gated registers count as
registers. Signals that the rewrite gave a new meaning are left out by
name. Prints "pass" only on a proof; anything else prints "MISS" and exits
1, a tool that cannot run included.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

CLOCK_GATE_STAND_IN = """\
// Stand-in of the kit's clock gate for the equivalence check: a plain AND,
// the same on both sides
module ICGx1_ASAP7_75t_L (input logic ENA, input logic SE, input logic CLK, output logic GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
"""


def miss(message):
    print(f"MISS  {message}")
    sys.exit(1)


def renamed(text, module, name):
    text, count = re.subn(rf"^module\s+{module}\b", f"module {name}", text, flags=re.M)
    if count != 1:
        miss(f"module {module} found {count} times where one was expected")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--module", required=True)
    parser.add_argument("--file", required=True, help="the module's RTL file in the project")
    parser.add_argument("--gold-commit", required=True, help="commit of the earlier version")
    parser.add_argument("--gate", help="file of the rewritten module, by default --file in the working copy")
    parser.add_argument("--packages", nargs="*", default=[], help="files read before both versions")
    parser.add_argument("--renamed", nargs="*", default=[], help="signals whose meaning the rewrite changed")
    parser.add_argument("--seq", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    found = subprocess.run(["git", "show", f"{args.gold_commit}:{args.file}"], capture_output=True, text=True)
    if found.returncode != 0:
        miss(f"git cannot show {args.file} at {args.gold_commit}: {found.stderr.strip()}")
    gold_name, gate_name = f"{args.module}_gold", f"{args.module}_gate"
    (out / "gold.sv").write_text(renamed(found.stdout, args.module, gold_name))
    gate_file = Path(args.gate or args.file)
    if not gate_file.is_file():
        miss(f"missing {gate_file}")
    (out / "gate.sv").write_text(renamed(gate_file.read_text(), args.module, gate_name))
    (out / "clock_gate_stand_in.sv").write_text(CLOCK_GATE_STAND_IN)
    (out / "renamed.txt").write_text("".join(f"{name}\n" for name in args.renamed))
    for package in args.packages:
        if not Path(package).is_file():
            miss(f"missing {package}")
    sources = " ".join([str(out / "clock_gate_stand_in.sv")] + [str(Path(p).resolve()) for p in args.packages]
                       + [str(out / "gold.sv"), str(out / "gate.sv")])
    script = f"""\
read_slang {sources} --top {gold_name} --top {gate_name}
proc
memory
proc
opt_clean
flatten {gold_name} {gate_name}
async2sync
equiv_make -blacklist {out / 'renamed.txt'} {gold_name} {gate_name} equiv
hierarchy -top equiv
equiv_simple -seq {args.seq}
equiv_induct -seq {args.seq}
equiv_status -assert
"""
    (out / "equivalence.ys").write_text(script)
    log = out / "equivalence.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(out / "equivalence.ys")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=900)
    except FileNotFoundError:
        miss("yosys is not on PATH")
    except subprocess.TimeoutExpired:
        miss(f"the proof timed out after 900 s, log in {log}")
    text = log.read_text() if log.is_file() else ""
    cells = re.findall(r"Found (\d+) unproven \$equiv cells", text)
    if result.returncode != 0 or "Equivalence successfully proven!" not in text:
        unproven = re.findall(r"Unproven \$equiv \S+ (\S+)", text)
        shown = ", ".join(unproven[:8]) or "see the log"
        miss(f"{args.module}: not proven equal to {args.gold_commit} (exit {result.returncode}): {shown}; log in {log}")
    print(f"pass  {args.module}: every register and output proven equal to {args.gold_commit} "
          f"({cells[0] if cells else '?'} signals, depth {args.seq}), log in {log}")


if __name__ == "__main__":
    main()
