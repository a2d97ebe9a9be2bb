#!/usr/bin/env python3
# Netlist copy without some ports
import argparse
import pathlib
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, flags=re.M | re.S)
    if not header:
        sys.exit(f"remove_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {' '.join(missing)}")
    port_list = ",\n    ".join(name for name in names if name not in ports)
    head = text[:header.start(1)] + port_list + ");"
    body = text[header.end():]

    # Turn each output declaration into a wire, so that its driver stays
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", flags=re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=2)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared once as an output")
    return head + body


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with some output ports turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port to take off")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    text = pathlib.Path(args.netlist).read_text()
    pathlib.Path(args.output).write_text(remove_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
