#!/usr/bin/env python3
# ============================================================================
# scan_pattern.py
# Chain table and shift pattern for the scan testbench
# ============================================================================

import argparse
import json
import random
import re
import sys
from pathlib import Path

CHAIN_COUNT = 24
PCLK_CHAIN = 23
EXTRA_SHIFTS = 64


def fail(message):
    sys.exit(f"scan_pattern.py: {message}")


def port_index(name, port):
    match = re.fullmatch(re.escape(port) + r"\[(\d+)\]", str(name))
    if not match or int(match.group(1)) >= CHAIN_COUNT:
        fail(f"{name!r} is not a bit of {port}")
    return int(match.group(1))


def read_chains(path):
    if not path.is_file():
        fail(f"missing chain file {path}")
    try:
        chains = json.loads(path.read_text())["chains"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} unreadable ({error})")

    by_index = {}
    seen_flops = set()
    for chain in chains:
        index = chain.get("index")
        if not isinstance(index, int) or not 0 <= index < CHAIN_COUNT or index in by_index:
            fail(f"chain index {index!r} missing, out of range or repeated")
        expected_clock = "pclk" if index == PCLK_CHAIN else "core_clk"
        if chain.get("clock") != expected_clock:
            fail(f"chain {index} on {chain.get('clock')!r}, expected {expected_clock}")
        flops = chain.get("flops", [])
        if chain.get("length") != len(flops) or not flops:
            fail(f"chain {index} length {chain.get('length')!r} but {len(flops)} flops listed")
        repeated = seen_flops.intersection(flops)
        if repeated or len(set(flops)) != len(flops):
            fail(f"chain {index} repeats flops, such as {sorted(repeated)[:1] or flops[:1]}")
        seen_flops.update(flops)
        by_index[index] = {
            "clock": expected_clock,
            "scan_in": port_index(chain.get("scan_in"), "scan_in"),
            "scan_out": port_index(chain.get("scan_out"), "scan_out"),
            "length": len(flops),
        }
    if len(by_index) != CHAIN_COUNT:
        missing = sorted(set(range(CHAIN_COUNT)) - set(by_index))
        fail(f"chains {missing} missing")
    return [by_index[index] for index in range(CHAIN_COUNT)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", type=Path)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    shifts = max(chain["length"] for chain in chains) + EXTRA_SHIFTS
    args.out_dir.mkdir(parents=True, exist_ok=True)

    # Chain table: bit 26 pclk, bits 25:21 scan_out, bits 20:16 scan_in, bits 15:0 length
    table = []
    for chain in chains:
        word = (int(chain["clock"] == "pclk") << 26) | (chain["scan_out"] << 21) \
            | (chain["scan_in"] << 16) | chain["length"]
        table.append(f"{word:08x}")
    (args.out_dir / "scan_chains.memh").write_text("\n".join(table) + "\n")

    # One word a shift, bit K feeding chain K
    draw = random.Random(args.seed)
    words = [f"{draw.getrandbits(CHAIN_COUNT):06x}" for _ in range(shifts)]
    (args.out_dir / "scan_pattern.memh").write_text("\n".join(words) + "\n")
    (args.out_dir / "scan_shifts.txt").write_text(f"{shifts}\n")

    print(f"scan_pattern.py: {CHAIN_COUNT} chains, longest {shifts - EXTRA_SHIFTS}, {shifts} shifts")


if __name__ == "__main__":
    main()
