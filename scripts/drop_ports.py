#!/usr/bin/env python3
# ============================================================================
# drop_ports.py
# Turn top-level ports of a netlist into wires
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports.py: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]

    # Port list
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports.py: {port} is not a port of {top}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Declarations inside the top module only
    body_start = header.start(1)
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)"
                                 + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3)}{port};", body)
        if count != 1:
            sys.exit(f"drop_ports.py: no single declaration of {port} in {top}")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = drop_ports(args.netlist.read_text(), args.top, args.port)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
