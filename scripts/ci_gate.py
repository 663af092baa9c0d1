#!/usr/bin/env python3
# ============================================================================
# ci_gate.py
# Gate on layout stage summaries and pending rows
# ============================================================================

import argparse
import fnmatch
import json
import math
import sys
from pathlib import Path

COUNTS = ["unconstrained_endpoints", "unmatched_constraints", "illegal_macros",
          "unconnected_supplies", "unrouted_nets"]
SLACKS = {"setup_wns_ns": "setup", "hold_wns_ns": "hold"}
PENDABLE = {"setup", "hold", "router_drc"}
PREFIX = "flow"
SUFFIX = "_summary.json"


# ----------------------------------------------------------------------------
# Pending rows
# ----------------------------------------------------------------------------

def read_pending(path, errors, prefix=PREFIX):
    rows = []
    if not path.is_file():
        print(f"GATE note: no {path}, so nothing is pending")
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, *rest = text.split(None, 1)
        reason = rest[0] if rest else ""
        parts = key.split(":")
        if parts[0] != prefix:
            continue
        if len(parts) not in (2, 3) or parts[1] not in PENDABLE:
            errors.append(f"{path}:{number}: {key} is not a key that may be pending")
            continue
        if not reason.strip():
            errors.append(f"{path}:{number}: {key} has no reason")
            continue
        rows.append({"key": key, "check": parts[1], "stage": parts[2] if len(parts) == 3 else "*",
                     "line": number, "used": False})
    return rows


def pending_row(rows, check, stage):
    for row in rows:
        if row["check"] == check and fnmatch.fnmatchcase(stage, row["stage"]):
            row["used"] = True
            return row
    return None


# ----------------------------------------------------------------------------
# Stage summaries
# ----------------------------------------------------------------------------

def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def is_count(value):
    return is_number(value) and value >= 0 and float(value).is_integer()


def stage_of(path):
    return path.name[:-len(SUFFIX)]


def judge_stage(path, rows, errors, listed):
    stage = stage_of(path)
    try:
        summary = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        errors.append(f"{path}: unreadable ({error})")
        return
    if not isinstance(summary, dict):
        errors.append(f"{path}: not a JSON object")
        return
    if summary.get("stage") != stage:
        errors.append(f"{path}: stage is {summary.get('stage')!r}, expected {stage!r}")

    # Never pending
    for key in COUNTS:
        value = summary.get(key)
        if not is_count(value):
            errors.append(f"{stage}: {key} is {json.dumps(value)}, not a count")
        elif value > 0:
            errors.append(f"{stage}: {key} {value}")

    # Pending when listed
    misses = []
    for key, check in SLACKS.items():
        value = summary.get(key)
        if not is_number(value):
            errors.append(f"{stage}: {key} is {json.dumps(value)}, not a number")
        elif value < 0:
            misses.append((key, check, value))
    value = summary.get("router_drc")
    if not is_count(value):
        errors.append(f"{stage}: router_drc is {json.dumps(value)}, not a count")
    elif value > 0:
        misses.append(("router_drc", "router_drc", value))

    for key, check, value in misses:
        row = pending_row(rows, check, stage)
        if row:
            listed.append(f"{stage}: {key} {value} (pending as {row['key']})")
        else:
            errors.append(f"{stage}: {key} {value}, not pending")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=Path, default=Path("build/heze_sqm/reports"))
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--prefix", default=PREFIX, help="first part of the level's pending keys")
    parser.add_argument("--stages", nargs="*", default=[],
                        help="stages to judge, each of which must have a summary; default all present")
    args = parser.parse_args()

    errors = []
    listed = []
    rows = read_pending(args.pending, errors, args.prefix)

    summaries = sorted(args.reports.glob("*" + SUFFIX))
    present = {stage_of(path) for path in summaries}
    for stage in args.stages:
        if stage not in present:
            errors.append(f"{stage}: summary missing")
    if args.stages:
        summaries = [path for path in summaries if stage_of(path) in args.stages]
        present &= set(args.stages)
    if not summaries:
        errors.append(f"{args.reports}: no stage summary to judge")

    for path in summaries:
        judge_stage(path, rows, errors, listed)

    # A row that no miss uses must go, as in the sign-off pending list, unless
    # its stage was not judged in this run.
    for row in rows:
        if row["used"]:
            continue
        if any(fnmatch.fnmatchcase(stage, row["stage"]) for stage in present):
            errors.append(f"{args.pending}:{row['line']}: {row['key']} matches no miss")
        else:
            print(f"GATE note: {row['key']} names no stage judged here")

    for line in listed:
        print(f"GATE pending {line}")
    for line in errors:
        print(f"GATE FAIL {line}")
    stages = ", ".join(sorted(present)) or "none"
    if errors:
        print(f"GATE FAIL {len(errors)} unlisted misses or errors, stages {stages}")
        return 1
    print(f"GATE PASS stages {stages}, {len(listed)} pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
