#!/usr/bin/env python3
# Netlist copy with one scan chain broken
import argparse
import os
import re
import sys

from netlist_patch import write_patch


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one flop of a scan chain bypassed.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain file of the netlist")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop that takes the scan input of the flop before it")
    parser.add_argument("-o", "--output", help="the copy")
    parser.add_argument("--patch", help="the edit alone, as a patch of the netlist")
    args = parser.parse_args()
    if not args.output and not args.patch:
        parser.error("give -o, --patch or both")

    # Find the flop and its predecessor in the chain file
    members = []
    current = None
    for line in open(args.chains):
        start = re.match(r"chain (\d+) scan_in", line)
        if start:
            current = int(start.group(1))
            continue
        flop = re.match(r"\s+(\d+)\s+(\S+)\s+(?:true|inverted)$", line)
        if flop and current == args.chain:
            members.append(flop.group(2))
    if not 0 < args.position < len(members):
        sys.exit(f"break_scan_chain: chain {args.chain} has {len(members)} flops, no position {args.position}")
    text = open(args.netlist).read()

    # Read the scan input net of each flop
    def scan_input(name):
        match = re.search(r"\s\\?" + re.escape(name) + r"\s*\((.*?)\);", text, flags=re.S)
        if not match:
            sys.exit(f"break_scan_chain: no instance {name} in {args.netlist}")
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        return match, pin

    before, before_pin = scan_input(members[args.position - 1])
    target, target_pin = scan_input(members[args.position])
    start = target.start(1) + target_pin.start(1)
    end = target.start(1) + target_pin.end(1)
    broken = text[:start] + before_pin.group(1) + text[end:]

    # Write the copy, the patch or both
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        open(args.output, "w").write(broken)
    if args.patch:
        write_patch(text, broken, args.netlist, args.patch,
                    f"tests/break_scan_chain.py --chain {args.chain} --position {args.position} from {args.netlist}")
    print(f"break_scan_chain: {members[args.position]} at position {args.position} of chain {args.chain} "
          f"now takes {before_pin.group(1).strip()}, the scan input of the flop before it")


if __name__ == "__main__":
    main()
