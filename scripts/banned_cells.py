#!/usr/bin/env python3
# =============================================================================
# banned_cells.py
# Kit-update banned cells in a layout or netlist
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

from eco_checks import DefError, check_banned, read_banned, read_def
from kit_update import CELL_PREFIX, FAMILIES

LABEL = "CELLS"

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_netlist(path):
    if not path.is_file():
        raise DefError(f"missing netlist {path}")
    instances = {}
    module = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            if module is None:
                raise DefError(f"instance {match.group(2)} outside a module")
            master, name = match.groups()
            if name in instances:
                name = f"{module}/{name}"
            instances[name] = (master,)
    if module is None:
        raise DefError(f"no module in {path}")
    if not instances:
        raise DefError(f"no cell instance in {path}")
    return instances


def read_layout(path):
    if path.suffix == ".def":
        return read_def(path)[0]
    if path.suffix in (".v", ".sv"):
        return read_netlist(path)
    raise DefError(f"{path} is neither a DEF nor a Verilog netlist")


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# A list that lost a family would let its cells through unseen
def missing_families(patterns):
    return [family for family, pattern in FAMILIES.items()
            if not any(re.fullmatch(re.escape(CELL_PREFIX) + pattern, name) for name in patterns)]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Find cells of the kit update's don't-use list")
    parser.add_argument("layout", type=Path, help="DEF or Verilog netlist")
    parser.add_argument("--dont-use", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        patterns = read_banned(arguments.dont_use)
        missing = missing_families(patterns)
        if missing:
            raise DefError(f"{arguments.dont_use} has no cell of the {', '.join(missing)} family")
        components = read_layout(arguments.layout)
    except (DefError, OSError, UnicodeDecodeError) as error:
        print(f"{LABEL} FAIL: {error}")
        return 1

    print(f"{LABEL} instances {len(components)} in {arguments.layout}")
    passed = check_banned(components, patterns, label=LABEL)
    print(f"{LABEL} PASS" if passed else f"{LABEL} FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
