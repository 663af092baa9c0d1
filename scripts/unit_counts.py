#!/usr/bin/env python3
# ============================================================================
# unit_counts.py
# Cell counts by unit from the flat netlist
# ============================================================================

import argparse
import math
import re
import sys
from collections import Counter

CELL_LINE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(")
CHANNEL = re.compile(r"^g_channel\[(\d+)\]\.u_channel\.(.*)$")
BANNED = re.compile(r"sky130_fd_sc_hd__(mux4|a2111oi|o2111ai|dlygate|dlymetal)")
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"


def unit_of(name, prefix=""):
    """Channel units as channel.UNIT, shared units by their top instance."""
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    match = CHANNEL.match(name)
    if match:
        rest = match.group(2)
        return int(match.group(1)), "channel." + (rest.split(".")[0] if "." in rest else "(own)")
    return None, name.split(".")[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--target", type=int, default=84000)
    parser.add_argument("--range", nargs=2, type=int, default=(6, 14))
    parser.add_argument("--banned-limit", type=float, default=0.5)
    parser.add_argument("--prefix", default="", help="instance path of the channel array, such as u_core.")
    args = parser.parse_args()

    units = Counter()
    channels = set()
    banned = Counter()
    cells = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            found = CELL_LINE.match(line)
            if not found:
                continue
            master, name = found.group(1), found.group(2).lstrip("\\")
            if master == MACRO:
                continue
            cells += 1
            channel, unit = unit_of(name, args.prefix)
            if channel is not None:
                channels.add(channel)
            units[unit] += 1
            if BANNED.match(master):
                banned[master] += 1
    if not cells or not channels:
        sys.exit("unit_counts: no cells or no channels in " + args.netlist)

    count = len(channels)
    per_channel = sum(n for unit, n in units.items() if unit.startswith("channel.")) / count
    shared = sum(n for unit, n in units.items() if not unit.startswith("channel."))

    print(f"{'Unit':<28}{'Cells':>10}{'Per channel':>14}")
    for unit in sorted(units):
        each = f"{units[unit] / count:.0f}" if unit.startswith("channel.") else ""
        print(f"{unit:<28}{units[unit]:>10}{each:>14}")
    print(f"{'total':<28}{cells:>10}")
    print(f"channels {count}, per channel {per_channel:.0f}, shared {shared}")

    total_banned = sum(banned.values())
    share = 100.0 * total_banned / cells
    print(f"banned families {total_banned} ({share:.2f}% of {cells}, limit {args.banned_limit}%)")
    for master in sorted(banned):
        print(f"  {master} {banned[master]}")

    low, high = args.range
    best = min(range(low, high + 1), key=lambda n: abs(shared + n * per_channel - args.target))
    for n in range(low, high + 1):
        mark = "  <- nearest" if n == best else ""
        print(f"NUM_CHANNELS {n:>2}: {shared + n * per_channel:>9.0f} cells, "
              f"{math.ceil(n / 3)} columns{mark}")
    return 1 if share > args.banned_limit else 0


if __name__ == "__main__":
    sys.exit(main())
