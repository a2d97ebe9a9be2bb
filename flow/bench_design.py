#!/usr/bin/env python3
"""Write the design description of the patched copies for the bench runner.

A sign-off configuration runs the locked bench on the RTL and the patched
bench's own runs as an extra bench. This writes one description in the
copies' folder that lists the RTL, the patched bench and both run lists, so
that tb/run.py of the copy runs all of them.
"""
import argparse
import json
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="the design description")
    parser.add_argument("--config", required=True, help="the sign-off configuration with the extra bench")
    parser.add_argument("--copies", required=True, help="folder of the patched copies")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    config = tomllib.loads(Path(args.config).read_text())
    extra = config.get("extra_bench", [])
    if len(extra) != 1:
        print(f"bench design: {args.config} has {len(extra)} extra benches, one expected")
        return 1
    copies = Path(args.copies)
    prefix = copies.as_posix().rstrip("/") + "/"
    files = [name[len(prefix):] if name.startswith(prefix) else name for name in design["files"]]
    missing = [name for name in files if not (copies / name).is_file()]
    if missing:
        print(f"bench design: missing in {copies}: {' '.join(missing)}")
        return 1
    bench = dict(design["bench"])
    bench["files"] = [name[len(prefix):] if name.startswith(prefix) else name for name in extra[0]["files"]]
    bench["inc"] = [name[len(prefix):] if name.startswith(prefix) else name for name in extra[0].get("inc", ["tb"])]
    bench["plusargs"] = list(design["bench"]["plusargs"]) + list(extra[0]["plusargs"])
    written = dict(design, files=files, bench=bench)
    (copies / "design.json").write_text(json.dumps(written, indent=2) + "\n")
    print(f"bench design: {len(bench['plusargs'])} runs on the patched copies in {copies}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
