#!/usr/bin/env python3
# ============================================================================
# prove_lost_reset.py
# Proofs that a register without its reset changes no output
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# Register correspondence merges the two copies where they agree, and PDR
# decides the rest.
ABC_SCRIPT = ("read_aiger {aig}; &get; &scl; &put; &get; &scorr; &put; "
              "&get; &scl; &put; print_stats; pdr -T {budget}; print_status")


def read_list(path):
    """Lines of 'number register', with # comments."""
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            raise SystemExit(f"PROOF FAIL {path}:{number}: expected 'number register', got '{line}'")
        entries.append((fields[0], fields[1]))
    if not entries:
        raise SystemExit(f"PROOF FAIL {path}: no mutant listed")
    return entries


def verdict(log):
    if re.search(r"Property proved", log):
        return "proved"
    if re.search(r"was asserted in frame \d+", log):
        return "differs"
    return "undecided"


def prove(name, wire, folder, budget):
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    env = dict(os.environ,
               MUTANT_RTL=" ".join(str(ROOT / f) for f in design["files"]),
               MUTANT_WIRE=wire,
               MUTANT_DIR=str(folder),
               MUTANT_CELLS=str(HERE / "cells.v"),
               TMPDIR="/tmp")
    start = time.time()

    build = subprocess.run(["yosys", "-c", str(HERE / "lost_reset.tcl")], cwd=folder, env=env,
                           capture_output=True, text=True)
    (folder / "build.log").write_text(build.stdout + build.stderr)
    register = re.search(r"^MUTANT register (\S+)", build.stdout, re.M)
    if build.returncode != 0 or not register or not (folder / "miter.aig").is_file():
        print(f"PROOF FAIL {name}: miter not built, see {folder / 'build.log'}")
        return False

    script = ABC_SCRIPT.format(aig=folder / "miter.aig", budget=budget)
    try:
        check = subprocess.run(["yosys-abc", "-c", script], cwd=folder, env=env,
                               capture_output=True, text=True, timeout=budget + 600)
        log = check.stdout + check.stderr
    except subprocess.TimeoutExpired as stop:
        log = (stop.stdout or b"").decode() + "\nstopped at the time limit\n"
    (folder / "abc.log").write_text(log)
    result = verdict(log)
    seconds = time.time() - start
    print(f"PROOF {name} {register.group(1)} {result} in {seconds:.0f} s")
    return result == "proved"


def main():
    parser = argparse.ArgumentParser(description="Prove that lost resets change no output.")
    parser.add_argument("list", type=Path, help="file of 'number register' lines")
    parser.add_argument("--out", type=Path, default=ROOT / "build/mutants", help="work folder")
    parser.add_argument("--budget", type=int, default=1200, help="seconds for each PDR run")
    args = parser.parse_args()

    entries = read_list(args.list)
    results = [prove(number, wire, args.out / number, args.budget) for number, wire in entries]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
