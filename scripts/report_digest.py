#!/usr/bin/env python3
"""Write the digest of a whole sign-off run's report, to be committed.

    report_digest.py REPORT.json DIGEST.json --run N

The digest holds what scripts/compare_reports.py compares: the
configuration's name, the verdict, every figure, the status of every check
and the SHA-256 of every file that the run read. The layout folder (that of
the shortest path to a routed DEF) is written as LAYOUT, so that a rebuild
in another folder compares equal. A report that lacks one of these sections
stops the script with exit 2 and writes nothing.
"""

import argparse
import json
import sys

SECTIONS = ("name", "verdict", "figures", "checks", "inputs")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[1])
    parser.add_argument("report")
    parser.add_argument("digest")
    parser.add_argument("--run", required=True, help="number of the run in the run log")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"report_digest: can't read {args.report}: {error}", file=sys.stderr)
        return 2
    missing = [key for key in SECTIONS if key not in report]
    if missing:
        print(f"report_digest: {args.report} has no {', '.join(missing)} section", file=sys.stderr)
        return 2
    for check, entry in report["checks"].items():
        if not isinstance(entry, dict) or "status" not in entry:
            print(f"report_digest: check {check} has no status", file=sys.stderr)
            return 2

    defs = [path for path in report["inputs"] if path.endswith("/5_final.def")]
    if not defs:
        print(f"report_digest: {args.report} read no routed DEF", file=sys.stderr)
        return 2
    layout = min(defs, key=len).rsplit("/", 1)[0]

    def key(path):
        return "LAYOUT/" + path[len(layout) + 1:] if path.startswith(layout + "/") else path

    digest = {
        "generated": f"by scripts/report_digest.py from the report of run {args.run}; do not edit",
        "run": int(args.run),
        "name": report["name"],
        "verdict": report["verdict"],
        "figures": dict(sorted(report["figures"].items())),
        "checks": {name: {"status": report["checks"][name]["status"]}
                   for name in sorted(report["checks"])},
        "inputs": dict(sorted((key(path), sha) for path, sha in report["inputs"].items())),
    }
    with open(args.digest, "w") as handle:
        json.dump(digest, handle, indent=1)
        handle.write("\n")
    print(f"report_digest: {args.digest}: {len(digest['checks'])} checks, "
          f"{len(digest['figures'])} figures, {len(digest['inputs'])} inputs, layout {layout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
