#!/usr/bin/env python3
"""Compare two reports of whole sign-off runs of one revision.

Used to show that a rebuilt revision reproduces a recorded release run:
same verdict, same status for every check, every figure equal, and every
file that the run read with the same SHA-256.

    compare_reports.py RECORDED.json NEW.json [--time-figure NAME ...]
                       [--ignore-input PATTERN ...]

Figures named by --time-figure (default: every figure whose name ends in
``_s``, the time a step took) are printed but may differ. Inputs matching
an --ignore-input glob (for example ``*.gds``, whose writer stamps the
time) are printed but may differ. The layout folder's name may differ
between the runs; inputs are matched by the name of the file under it.

Exit status 0 when everything else is equal, 1 on any difference, 2 when a
report can't be read or lacks a section.
"""

import argparse
import fnmatch
import json
import sys


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"compare_reports: can't read {path}: {error}")
    for key in ("name", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            print(f"compare_reports: {path} has no '{key}' section", file=sys.stderr)
            sys.exit(2)
    return report


def input_key(path, layout_dirs):
    """Key of an input: the layout folder's name is replaced by LAYOUT."""
    for folder in layout_dirs:
        if path.startswith(folder + "/"):
            return "LAYOUT/" + path[len(folder) + 1:]
    return path


def layout_dir(report):
    """The layout folder: that of the shortest path to a routed DEF."""
    defs = [p for p in report["inputs"] if p.endswith("/5_final.def")]
    return min(defs, key=len).rsplit("/", 1)[0] if defs else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[1])
    parser.add_argument("recorded")
    parser.add_argument("new")
    parser.add_argument("--time-figure", action="append", default=None)
    parser.add_argument("--ignore-input", action="append", default=[])
    args = parser.parse_args()

    old, new = load(args.recorded), load(args.new)
    differences = 0

    def miss(text):
        nonlocal differences
        differences += 1
        print("DIFF  " + text)

    if old["name"] != new["name"]:
        miss(f"configuration {old['name']} -> {new['name']}")
    if old["verdict"] != new["verdict"]:
        miss(f"verdict {old['verdict']} -> {new['verdict']}")
    else:
        print(f"same  verdict {new['verdict']}")

    checks = sorted(set(old["checks"]) | set(new["checks"]))
    same_checks = 0
    for check in checks:
        a = old["checks"].get(check, {}).get("status", "absent")
        b = new["checks"].get(check, {}).get("status", "absent")
        if a != b:
            miss(f"check {check}: {a} -> {b}")
        else:
            same_checks += 1
    print(f"same  {same_checks} of {len(checks)} check statuses")

    def is_time(name):
        if args.time_figure is not None:
            return name in args.time_figure
        return name.endswith("_s")

    figures = sorted(set(old["figures"]) | set(new["figures"]))
    same_figures = 0
    for name in figures:
        if name not in old["figures"] or name not in new["figures"]:
            miss(f"figure {name} only in one report")
            continue
        a, b = old["figures"][name], new["figures"][name]
        if a == b:
            same_figures += 1
        elif is_time(name):
            print(f"time  {name}: {a} -> {b}")
        else:
            miss(f"figure {name}: {a} -> {b}")
    print(f"same  {same_figures} of {len(figures)} figures")

    dirs = [d for d in (layout_dir(old), layout_dir(new)) if d]
    old_inputs = {input_key(p, dirs): h for p, h in old["inputs"].items()}
    new_inputs = {input_key(p, dirs): h for p, h in new["inputs"].items()}
    keys = sorted(set(old_inputs) | set(new_inputs))
    same_inputs = 0
    for key in keys:
        a, b = old_inputs.get(key), new_inputs.get(key)
        if a is None or b is None:
            miss(f"input {key} only in one report")
        elif a == b:
            same_inputs += 1
            if key.endswith(".def"):
                print(f"same  {key} {b}")
        elif any(fnmatch.fnmatch(key, pattern) for pattern in args.ignore_input):
            print(f"stamp {key}: {a[:12]}... -> {b[:12]}...")
        else:
            miss(f"input {key}: {a} -> {b}")
    print(f"same  {same_inputs} of {len(keys)} input SHA-256")

    print("REPORTS EQUAL" if differences == 0 else f"REPORTS DIFFER in {differences} item(s)")
    return 0 if differences == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
