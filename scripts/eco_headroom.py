#!/usr/bin/env python3
# =============================================================================
# eco_headroom.py
# Banned cells and projected kit-update ECO cost
# =============================================================================

import argparse
import re
import sys

# Banned families of the kit update
BANNED = {
    "mux4":     re.compile(r"^sky130_fd_sc_hd__mux4_\d+$"),
    "a2111oi":  re.compile(r"^sky130_fd_sc_hd__a2111oi_\d+$"),
    "o2111ai":  re.compile(r"^sky130_fd_sc_hd__o2111ai_\d+$"),
    "dlygate":  re.compile(r"^sky130_fd_sc_hd__dlygate\w*$"),
    "dlymetal": re.compile(r"^sky130_fd_sc_hd__dlymetal\w*$"),
    "clkdlybuf4s": re.compile(r"^sky130_fd_sc_hd__clkdlybuf4s\w*$"),
}

# Cells added for one banned instance: a mux4 becomes three mux2, an
# and-or of five inputs two smaller gates, a delay cell up to four buffers.
# Each added cell is taken to displace one placed neighbour, so an instance
# costs one removal, its additions and as many moves.
ADDED = {"mux4": 3, "a2111oi": 2, "o2111ai": 2, "dlygate": 4, "dlymetal": 4, "clkdlybuf4s": 4}

# Physical-only cells, left out of both counts
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|tap)\w*$|^sky130_ef_sc_hd__(fill|decap)\w*$")

BANNED_LIMIT_PCT = 0.5
PROJECTED_LIMIT_PCT = 3.0


def read_components(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                inside = True
                continue
            if text.startswith("END COMPONENTS"):
                inside = False
                continue
            if inside and text.startswith("- "):
                fields = text.split()
                masters.append(fields[2])
    if not masters:
        raise SystemExit(f"ECO FAIL: no COMPONENTS read from {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count banned cells and project the ECO cost")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    masters = read_components(arguments.def_file)
    cells = [name for name in masters if name.startswith("sky130_fd_sc_hd__") and not PHYSICAL.match(name)]
    total = len(cells)
    if total == 0:
        raise SystemExit("ECO FAIL: no standard cells")

    counts = {family: 0 for family in BANNED}
    for name in cells:
        for family, pattern in BANNED.items():
            if pattern.match(name):
                counts[family] += 1

    banned = sum(counts.values())
    projected = sum(count * (1 + 2 * ADDED[family]) for family, count in counts.items())
    banned_pct = 100.0 * banned / total
    projected_pct = 100.0 * projected / total

    print(f"ECO standard_cells {total}")
    for family, count in counts.items():
        print(f"ECO banned_{family} {count}")
    print(f"ECO banned {banned} {banned_pct:.3f}%  limit {BANNED_LIMIT_PCT}%")
    print(f"ECO projected_changes {projected} {projected_pct:.3f}%  limit {PROJECTED_LIMIT_PCT}%")

    failed = banned_pct > BANNED_LIMIT_PCT or projected_pct > PROJECTED_LIMIT_PCT
    print("ECO FAIL" if failed else "ECO PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
