#!/usr/bin/env python3
# =============================================================================
# sram_power.py
# SRAM instance power against the per-macro budget
# =============================================================================

import argparse
import sys
from pathlib import Path

from power_by_unit import PowerError, read_instances, table_path
from register_census import MACRO

LABEL = "SRAM"


def main():
    parser = argparse.ArgumentParser(description="SRAM instance power against the per-macro budget")
    parser.add_argument("report", type=Path, help="sign-off report folder or its power/instances.tsv")
    parser.add_argument("--limit", type=float, default=3.0, help="largest power of one SRAM, mW")
    args = parser.parse_args()

    # The sign-off adds its per-macro budget to its power totals only, so a
    # row of the table is the macro's Liberty power on the workload alone.
    path = table_path(args.report)
    try:
        macros = [(instance, power) for instance, cell, power in read_instances(path) if cell == MACRO]
        if not macros:
            raise PowerError(f"{path}: no {MACRO} instance")
    except (PowerError, OSError, UnicodeDecodeError) as error:
        print(f"{LABEL} ERROR: {error}")
        return 2

    print(f"{LABEL} table {path}, Liberty power of each {MACRO} on the workload")
    for instance, power in sorted(macros):
        mark = "  over" if power > args.limit else ""
        print(f"{LABEL} {instance:<48} {power:7.3f} mW{mark}")
    over = [(power, instance) for instance, power in macros if power > args.limit]
    most, name = max((power, instance) for instance, power in macros)
    total = sum(power for _, power in macros)
    print(f"{LABEL} {len(macros)} instances, {total:.3f} mW in all, {min(p for _, p in macros):.3f} to "
          f"{most:.3f} mW")
    if over:
        print(f"{LABEL} FAIL {len(over)} of {len(macros)} over {args.limit:.3f} mW, most {most:.4f} mW ({name})")
        return 1
    print(f"{LABEL} PASS most {most:.4f} mW ({name}), limit {args.limit:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
