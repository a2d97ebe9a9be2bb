#!/usr/bin/env python3
"""Release 1.2 with register 3 never written is release 1.1 at every functional port.

Two proofs, both in Yosys. The first holds on the patched configuration
registers alone: from a reset, while no packet writes register 3, the
waiting flag stays clear and every tile enable stays set (temporal
induction, sat -tempinduct). The second compares the patched top with
those two registers replaced by the values that the first proof gives
against the frozen top, register by register and output by output
(equiv_make, equiv_simple, equiv_induct, equiv_status -assert), with the
tiles cut out as free inputs and compared outputs. Prints "pass" only on a
proof; anything else prints "MISS" and exits 1, a tool that cannot run
included.
"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

KIT_STAND_INS = """\
// Stand-ins of the kit cells that the wrappers instance, the same on both sides
module ICGx1_ASAP7_75t_L (input logic ENA, input logic SE, input logic CLK, output logic GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
module INVx1_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_L (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
"""

HIDDEN_STATE_BENCH = """\
// From a reset, with no write to register 3, the new state stays hidden
module hidden_state_check
  import akita_pkg::*;
(
  input logic                     clk,
  input logic                     rst,
  input logic [DISPATCH_W-1:0]    cfg_write,
  input logic [DISPATCH_W*16-1:0] cfg_data,
  input logic                     enables_idle
);
  logic [2:0]         throttle;
  logic [ISSUE_W-1:0] port_enable;
  logic [3:0]         steer_threshold;
  logic [TILES-1:0]   tile_enable;
  logic               enables_pending;
  logic               started = 1'b0;

  config_regs u_config_regs (.*);

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume(rst);
    end
    for (int slot = 0; slot < DISPATCH_W; slot++) begin
      assume(!(cfg_write[slot] && cfg_data[16*slot +: 2] == CFG_TILE_ENABLE));
    end
    if (started) begin
      assert(!enables_pending && tile_enable == '1);
    end
  end
endmodule
"""

# The registers that the first proof holds, and the values it holds them at
HIDDEN_REGISTERS = {"u_config_regs.tile_enable": "8'b11111111", "u_config_regs.enables_pending": "1'b0"}


def miss(message):
    print(f"MISS  {message}")
    sys.exit(1)


def blackbox_stub(source, module):
    """The module's header alone, marked as a black box."""
    text = source.read_text()
    start = re.search(rf"^module\s+{module}\b", text, flags=re.M)
    if not start:
        miss(f"module {module} not found in {source}")
    end = text.index(");", start.start()) + 2
    return "(* blackbox *)\n" + text[start.start():end] + "\nendmodule\n"


def run_yosys(script, out, name, timeout):
    (out / f"{name}.ys").write_text(script)
    log = out / f"{name}.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(out / f"{name}.ys")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=timeout,
                                env={**os.environ, "TMPDIR": "/tmp"})
    except FileNotFoundError:
        miss("yosys is not on PATH")
    except subprocess.TimeoutExpired:
        miss(f"{name}: the proof timed out after {timeout} s, log in {log}")
    return result.returncode, (log.read_text() if log.is_file() else ""), log


def sources(folder, files, tile, stub):
    return " ".join(str(stub) if Path(f).stem == tile else str((Path(folder) / Path(f).name).resolve()) for f in files)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gold", required=True, help="folder of the frozen RTL")
    parser.add_argument("--gate", required=True, help="folder of the patched RTL")
    parser.add_argument("--files", nargs="+", required=True, help="the top's RTL files, packages first")
    parser.add_argument("--top", default="akita_iq")
    parser.add_argument("--tile", default="slow_tile")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for folder in (args.gold, args.gate):
        for name in args.files:
            if not (Path(folder) / Path(name).name).is_file():
                miss(f"missing {Path(folder) / Path(name).name}")
    stand_ins = out / "kit_stand_ins.sv"
    stand_ins.write_text(KIT_STAND_INS)
    tile_file = next((f for f in args.files if Path(f).stem == args.tile), None)
    if tile_file is None:
        miss(f"no file of {args.tile} among --files")
    stub = out / f"{args.tile}_stub.sv"
    stub.write_text(blackbox_stub(Path(args.gate) / Path(tile_file).name, args.tile))

    # Hidden state from reset while register 3 is not written
    print("eco hidden: proving the flag clear and the enables set while register 3 is not written")
    bench = out / "hidden_state_check.sv"
    bench.write_text(HIDDEN_STATE_BENCH)
    gate = Path(args.gate).resolve()
    script = f"""\
read_slang {gate / 'akita_pkg.sv'} {gate / 'config_regs.sv'} {bench} --top hidden_state_check
proc
flatten
opt_clean
async2sync
dffunmap
sat -tempinduct -prove-asserts -set-assumes -seq 1 -set-init-zero -maxsteps 8 -verify
"""
    code, text, log = run_yosys(script, out, "hidden_state", 600)
    if code != 0 or "Induction step proven: SUCCESS!" not in text:
        miss(f"the new state is not proven hidden while register 3 is not written (exit {code}); log in {log}")
    print(f"pass  flag clear and every enable set from reset while register 3 is not written, log in {log}")

    # The patched top with the hidden state against the frozen top
    print("eco hidden: proving the patched top with the hidden state equal to the frozen top")
    held = "\n".join(f"connect -set {name} {value}" for name, value in HIDDEN_REGISTERS.items())
    held_wires = " ".join(f"w:{name}" for name in HIDDEN_REGISTERS)
    unions = " %u" * (len(HIDDEN_REGISTERS) - 1)
    read_options = "--ignore-assertions"
    script = f"""\
read_slang {stand_ins} {sources(args.gold, args.files, args.tile, stub)} --top {args.top} {read_options}
hierarchy -top {args.top}
proc
memory
proc
opt_clean
flatten {args.top}
rename {args.top} {args.top}_gold
expose -evert {args.top}_gold/t:{args.tile}
design -stash gold
read_slang {stand_ins} {sources(args.gate, args.files, args.tile, stub)} --top {args.top} {read_options}
hierarchy -top {args.top}
proc
memory
proc
opt_clean
cd {args.top}
select -set held {held_wires}{unions} %ci1 w:* %d
select -list @held
delete @held
{held}
cd
opt_clean
flatten {args.top}
rename {args.top} {args.top}_gate
expose -evert {args.top}_gate/t:{args.tile}
design -copy-from gold -as {args.top}_gold {args.top}_gold
async2sync
equiv_make {args.top}_gold {args.top}_gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
"""
    code, text, log = run_yosys(script, out, "equivalence", 2400)
    cells = re.findall(r"Of those cells (\d+) are proven and 0 are unproven", text)
    if code != 0 or "Equivalence successfully proven!" not in text:
        unproven = re.findall(r"Unproven \$equiv \S+ (\S+)", text)
        shown = ", ".join(unproven[:8]) or "see the log"
        miss(f"{args.top}: not proven equal to the frozen RTL with the hidden state (exit {code}): {shown}; log in {log}")
    print(f"pass  {args.top}: every register and output proven equal to the frozen RTL with the flag clear and the "
          f"enables set ({cells[-1] if cells else '?'} signals), log in {log}")


if __name__ == "__main__":
    main()
