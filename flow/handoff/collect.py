#!/usr/bin/env python3
# Hand-off folder and its manifest

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

# What each file is, by the end of its name
KINDS = [
    (".gds", "layout, GDS"),
    (".lef", "abstract, LEF"),
    ("_ss.lib", "timing view at SS (0.63 V, 100 C)"),
    ("_tt.lib", "timing view at TT (0.7 V, 25 C)"),
    ("_ff.lib", "timing view at FF (0.77 V, 0 C)"),
    ("_ss.spef", "parasitics for SS, the flow's one extraction"),
    ("_tt.spef", "parasitics for TT, the flow's one extraction"),
    ("_ff.spef", "parasitics for FF, the flow's one extraction"),
    ("_func.sdc", "constraints of the functional mode, as read at SS"),
    ("_shift.sdc", "constraints of the scan shift mode, as read at SS"),
    (".v", "final netlist"),
    (".saif", "activity of the virus burst"),
    (".scope", "instance path of the SAIF's design"),
    ("virus_activity.txt", "report of the virus burst run"),
]


def kind(name):
    for ending, text in KINDS:
        if name.endswith(ending):
            return text
    return "other"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off files into one folder and list them with sizes and hashes.")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="DESTINATION=SOURCE, the destination inside the folder")
    args = parser.parse_args()

    pairs = [item.split("=", 1) for item in args.files]
    missing = [source for _, source in pairs if not Path(source).is_file()]
    if missing:
        print(f"handoff: FAIL, missing input {' '.join(missing)}")
        return 1
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)

    # Copy every file
    rows = []
    for destination, source in pairs:
        target = out / destination
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        rows.append((destination, target.stat().st_size, sha256(target), source))
        print(f"handoff: {destination} from {source}", flush=True)

    # Write the manifest
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    lines = ["Akita-IQ hand-off views", "",
             f"commit   {commit}" + (" with uncommitted changes" if changed else ""),
             "built by make handoff through the flow targets of both levels", "",
             f"{'file':<34} {'bytes':>11}  {'sha256':<64}  {'source':<36} contents"]
    for destination, size, digest, source in rows:
        lines.append(f"{destination:<34} {size:>11}  {digest}  {source:<36} {kind(destination)}")
    lines.append("")
    lines.append(f"{len(rows)} files, {sum(size for _, size, _, _ in rows)} bytes")
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files and {out / 'MANIFEST.txt'}, commit {commit[:12]}" + (", with uncommitted changes" if changed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
