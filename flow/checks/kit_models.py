#!/usr/bin/env python3
# Kit cell models for netlist simulation
import argparse
import os
import pathlib
import sys

FLAVOURS = ("R", "L", "SL")
MODEL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
PHYSICAL_CELLS = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models in every threshold flavour of the project.")
    parser.add_argument("output")
    args = parser.parse_args()
    folder = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = []
    for name in MODEL_FILES:
        found = sorted(folder.glob(f"asap7sc7p5t_{name}_RVT_*.v"))
        if len(found) != 1:
            sys.exit(f"kit_models: missing input, no single {name} model under {folder}")
        sources.append(found[0].read_text())

    # Rename each model to every flavour
    # The kit ships the RVT models alone. The flavours share their logic, and
    # the primitives are guarded, so each is defined once.
    parts = []
    for flavour in FLAVOURS:
        for text in sources:
            parts.append(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
        for cell in PHYSICAL_CELLS:
            parts.append(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(parts))
    print(f"kit models: {len(FLAVOURS)} flavours of {len(MODEL_FILES)} model files in {output}")


if __name__ == "__main__":
    main()
