#!/usr/bin/env python3
# ============================================================================
# strip_ports.py : turns output ports of a flat netlist into wires
# ============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    head = re.search(r"\bmodule\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"strip_ports: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in head.group(1).split(",")]

    for name in args.port:
        if name not in ports:
            sys.exit(f"strip_ports: {name} is no port of {args.top}")
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body = text[head.end():]
        body, count = declaration.subn(r"\1wire\2" + name + ";", body, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {name}")
        text = text[:head.end()] + body

    header = f"module {args.top}(" + ", ".join(ports) + ");"
    text = text[:head.start()] + header + text[head.end():]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
