#!/usr/bin/env python3
# ============================================================================
# kit_copies.py
# Run-time copies of the SRAM views for the flow
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
LIMITED_BUSES = ("addr0", "wmask0", "addr1")
ANTENNA_LINE = "      ANTENNAGATEAREA 0.06 ;\n"


def liberty_without_pin_slew(text):
    """Drop the 0.04 ns max_transition of the address and mask buses."""
    lines = text.splitlines(keepends=True)
    out = []
    bus = None
    removed = 0
    for line in lines:
        opened = re.match(r"\s*bus\((\w+)\)", line)
        if opened:
            bus = opened.group(1)
        if bus in LIMITED_BUSES and re.match(r"\s*max_transition\s*:", line):
            removed += 1
            continue
        out.append(line)
    if removed != len(LIMITED_BUSES):
        sys.exit(f"kit_copies: expected {len(LIMITED_BUSES)} pin slew limits, found {removed}")
    header = ("/* Run-time copy made by scripts/kit_copies.py: max_transition removed"
              " from " + ", ".join(LIMITED_BUSES) + " */\n")
    return header + "".join(out)


def lef_with_antenna(text):
    """Give every input pin a gate area, so the router sees antenna rules."""
    out = []
    added = 0
    for line in text.splitlines(keepends=True):
        out.append(line)
        if re.match(r"\s*DIRECTION INPUT ;", line):
            out.append(ANTENNA_LINE)
            added += 1
    if added == 0:
        sys.exit("kit_copies: no input pin in the SRAM LEF")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    args = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A")
    macros = pdk / "libs.ref" / "sky130_sram_macros"
    out = Path(args.outdir)
    out.mkdir(parents=True, exist_ok=True)

    lib = macros / "lib" / f"{MACRO}_TT_1p8V_25C.lib"
    (out / lib.name).write_text(liberty_without_pin_slew(lib.read_text()))

    lef = macros / "lef" / f"{MACRO}.lef"
    (out / lef.name).write_text(lef_with_antenna(lef.read_text()))


if __name__ == "__main__":
    main()
