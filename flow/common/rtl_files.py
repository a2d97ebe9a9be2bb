#!/usr/bin/env python3
# RTL files of one level
import argparse
import pathlib
import re
import sys

KEYWORDS = {"module", "if", "else", "for", "begin", "end", "assign", "always", "always_ff",
            "always_comb", "logic", "wire", "reg", "input", "output", "inout", "localparam",
            "parameter", "import", "typedef", "function", "return", "case", "generate", "genvar",
            "assert", "property", "default", "int", "struct", "enum", "packed", "automatic"}


def scan(folder):
    defines = {}
    packages = {}
    uses = {}
    for path in sorted(folder.glob("*.sv")):
        text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
        text = re.sub(r"//.*", "", text)
        for name in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
            defines[name] = path
            uses[name] = set(re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, flags=re.M)) - KEYWORDS
        for name in re.findall(r"^\s*package\s+(\w+)", text, flags=re.M):
            packages[name] = path
    return defines, packages, uses


def main():
    parser = argparse.ArgumentParser(description="List the RTL files of a top module, packages first.")
    parser.add_argument("top")
    parser.add_argument("--stop", action="append", default=[], help="a hardened module, listed but not followed")
    parser.add_argument("--dir", default="rtl")
    args = parser.parse_args()
    defines, packages, uses = scan(pathlib.Path(args.dir))
    if args.top not in defines:
        sys.exit(f"rtl_files: no module {args.top} in {args.dir}")

    # Follow instances down from the top
    needed = []
    pending = [args.top]
    while pending:
        name = pending.pop()
        if name in needed or name not in defines:
            continue
        needed.append(name)
        if name not in args.stop:
            pending.extend(sorted(uses[name]))

    files = list(dict.fromkeys(packages[name] for name in sorted(packages)))
    files += [defines[name] for name in sorted(needed) if defines[name] not in files]
    print(" ".join(str(path) for path in files))


if __name__ == "__main__":
    main()
