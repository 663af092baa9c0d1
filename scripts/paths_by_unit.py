#!/usr/bin/env python3
# ============================================================================
# paths_by_unit.py
# Worst timing paths grouped by start and end unit
# ============================================================================

import argparse
import json
import re
from collections import defaultdict

CHANNEL = re.compile(r"^g_channel\[\d+\]\.u_channel(?:\.(\w+)\.)?")
REGISTER = re.compile(r"^(.*?)(\[\d+\])?\$_\w+$")


def unit_of(pin):
    """Channel units as channel.UNIT, shared units by their top instance."""
    instance = pin.rsplit("/", 1)[0]
    match = CHANNEL.match(instance)
    if match:
        return "channel." + (match.group(1) or "(own)")
    return instance.split(".")[0] if "." in instance else "(port)"


def register_of(pin):
    """The register or port name without bit, cell tag and pin."""
    instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
    instance = re.sub(r"^g_channel\[\d+\]", "g_channel[*]", instance)
    match = REGISTER.match(instance)
    return match.group(1) if match else re.sub(r"\[\d+\]$", "", instance)


def length_of(points):
    """Manhattan length in um along the pins of a path."""
    total = 0.0
    for a, b in zip(points, points[1:]):
        total += abs(a[0] - b[0]) + abs(a[1] - b[1])
    return total * 1e6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="report_checks -format json output")
    parser.add_argument("--slack-max", type=float, default=0.0, help="ns")
    parser.add_argument("--rows", type=int, default=25)
    args = parser.parse_args()

    with open(args.paths) as source:
        checks = json.load(source)["checks"]

    groups = defaultdict(list)
    for check in checks:
        slack = check["slack"] * 1e9
        if slack > args.slack_max:
            continue
        start, end = check["startpoint"], check["endpoint"]
        points = [(p["x"], p["y"]) for p in check.get("source_path", []) if "x" in p]
        key = (check["path_group"], unit_of(start), unit_of(end), register_of(start), register_of(end))
        groups[key].append((slack, length_of(points), len(points) // 2))

    print(f"{'Group':<13}{'From':<18}{'To':<18}{'Ends':>6}{'Worst ns':>10}{'Wire um':>9}{'Cells':>7}  Registers")
    ranked = sorted(groups.items(), key=lambda item: min(s for s, _, _ in item[1]))
    for (group, start_unit, end_unit, start, end), paths in ranked[:args.rows]:
        worst = min(paths)
        print(f"{group:<13}{start_unit:<18}{end_unit:<18}{len(paths):>6}{worst[0]:>10.3f}"
              f"{worst[1]:>9.0f}{worst[2]:>7}  {start} -> {end}")
    failing = sum(len(paths) for paths in groups.values())
    print(f"{failing} ends at or below {args.slack_max} ns in {len(groups)} groups")


if __name__ == "__main__":
    main()
