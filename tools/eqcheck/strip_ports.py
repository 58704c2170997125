#!/usr/bin/env python3
"""Copy a structural netlist with some output ports of one module made wires."""

import argparse
import re
import sys


def strip(text, top, ports):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"strip_ports: module {top} not found")
    end = text.find("endmodule", match.end())
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {' '.join(missing)}")
    header = f"module {top}({', '.join(name for name in names if name not in ports)});"
    body = text[match.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"strip_ports: output {port} of {top} declared {count} times")
    return text[:match.start()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    with open(args.target, "w") as handle:
        handle.write(strip(text, args.top, args.port))
    print(f"strip_ports: {args.target}: {', '.join(args.port)} made wires in {args.top}")


if __name__ == "__main__":
    main()
