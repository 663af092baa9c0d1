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

# Register correspondence merges the two copies where they agree. A short
# BMC run looks for a shallow counterexample, which PDR can take long to
# reach on a large miter, and PDR decides the rest.
BMC_SCRIPT = ("read_aiger {aig}; &get; &scl; &put; &get; &scorr; &put; "
              "&get; &scl; &put; print_stats; write_aiger {reduced}; "
              "bmc3 -F 30 -T 300; print_status")
PDR_SCRIPT = "read_aiger {reduced}; pdr -T {budget}; print_status"

OPTIONS = ("keep", "loose", "lemma", "core")


def read_list(path):
    """Lines of 'number register [keep=...] [loose=...] [lemma=...]', with # comments."""
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 2:
            raise SystemExit(f"PROOF FAIL {path}:{number}: expected 'number register', got '{line}'")
        options = {}
        for field in fields[2:]:
            key, _, value = field.partition("=")
            if key not in OPTIONS or not value or key in options:
                raise SystemExit(f"PROOF FAIL {path}:{number}: bad option '{field}'")
            options[key] = value
        if "lemma" in options and not (ROOT / options["lemma"]).is_file():
            raise SystemExit(f"PROOF FAIL {path}:{number}: no lemma file {options['lemma']}")
        entries.append((fields[0], fields[1], options))
    if not entries:
        raise SystemExit(f"PROOF FAIL {path}: no mutant listed")
    return entries


def verdict(log):
    if re.search(r"Property proved", log):
        return "proved"
    if re.search(r"was asserted in frame \d+", log):
        return "counterexample"
    return "undecided"


def abc(script, folder, env, limit):
    try:
        check = subprocess.run(["yosys-abc", "-c", script], cwd=folder, env=env,
                               capture_output=True, text=True, timeout=limit)
        return check.stdout + check.stderr
    except subprocess.TimeoutExpired as stop:
        return (stop.stdout or b"").decode() + "\nstopped at the time limit\n"


def literal(value):
    """Value of a Verilog number such as 12, 1'b1 or 4'hF."""
    sized = re.fullmatch(r"\d*'([bdho])([0-9a-fA-F_]+)", value)
    if sized:
        return int(sized.group(2).replace("_", ""), {"b": 2, "d": 10, "h": 16, "o": 8}[sized.group(1)])
    return int(value)


def core_scope(design, instance):
    """Module and parameters of the top's instance INSTANCE, read from the RTL.

    A level whose top only wraps its core with parameters is proved at the
    core, so that a scope can be cut below it. The parameters are taken from
    the instance as written, and every one must be a plain number.
    """
    top = design["top"]
    for source in design["files"]:
        text = re.sub(r"//[^\n]*", "", (ROOT / source).read_text())
        if not re.search(rf"\bmodule\s+{top}\b", text):
            continue
        found = re.search(rf"\b(\w+)\s*#\s*\((.*?)\)\s*{instance}\s*\(", text, re.S)
        if not found:
            raise SystemExit(f"PROOF FAIL no instance {instance} with parameters in module {top}")
        parameters = {}
        for name, value in re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", found.group(2)):
            try:
                parameters[name] = literal(value)
            except ValueError:
                raise SystemExit(f"PROOF FAIL parameter {name} of {instance} is not a number: {value}")
        return found.group(1), parameters
    raise SystemExit(f"PROOF FAIL no module {top} in the design's files")


def prove(name, wire, options, folder, budget, design_file):
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads(design_file.read_text())
    lemma = options.get("lemma")
    top, parameters = design["top"], {}
    if "core" in options:
        top, parameters = core_scope(design, options["core"])
        print(f"PROOF {name} at {options['core']}: module {top}, " +
              ", ".join(f"{key} = {value}" for key, value in parameters.items()))
    env = dict(os.environ,
               MUTANT_RTL=" ".join(str(ROOT / f) for f in design["files"]),
               MUTANT_TOP=top,
               MUTANT_PARAMETERS=" ".join(f"-G {key}={value}" for key, value in parameters.items()),
               MUTANT_WIRE=wire,
               MUTANT_DIR=str(folder),
               MUTANT_CELLS=str(HERE / "cells.v"),
               MUTANT_EDGES=str(HERE / "edges.v"),
               MUTANT_KEEP=" ".join(options.get("keep", "").split(",")),
               MUTANT_LOOSE=" ".join(options.get("loose", "").split(",")),
               MUTANT_LEMMA=str(ROOT / lemma) if lemma else "",
               TMPDIR="/tmp")
    start = time.time()

    build = subprocess.run(["yosys", "-c", str(HERE / "lost_reset.tcl")], cwd=folder, env=env,
                           capture_output=True, text=True)
    (folder / "build.log").write_text(build.stdout + build.stderr)
    register = re.search(r"^MUTANT register (\S+)", build.stdout, re.M)
    if build.returncode != 0 or not register or not (folder / "miter.aig").is_file():
        print(f"PROOF FAIL {name}: miter not built, see {folder / 'build.log'}")
        return False

    reduced = folder / "reduced.aig"
    reduced.unlink(missing_ok=True)
    log = abc(BMC_SCRIPT.format(aig=folder / "miter.aig", reduced=reduced), folder, env, 3600)
    (folder / "bmc.log").write_text(log)
    result = verdict(log)
    if result != "counterexample":
        if reduced.is_file():
            log = abc(PDR_SCRIPT.format(reduced=reduced, budget=budget), folder, env, budget + 600)
            result = verdict(log)
        else:
            log = "no reduced miter\n"
            result = "undecided"
        (folder / "abc.log").write_text(log)
    seconds = time.time() - start
    print(f"PROOF {name} {register.group(1)} {result} in {seconds:.0f} s")
    return result == "proved"


def main():
    parser = argparse.ArgumentParser(description="Prove that lost resets change no output.")
    parser.add_argument("list", type=Path, help="file of 'number register [option=value]' lines")
    parser.add_argument("--out", type=Path, default=ROOT / "build/mutants", help="work folder")
    parser.add_argument("--budget", type=int, default=1800, help="seconds for each PDR run")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design file of the level, whose files and top are proved")
    args = parser.parse_args()
    # The tools run in the work folder, so a relative folder is taken from
    # where the script was called.
    args.out = args.out.resolve()

    if not args.design.is_file():
        raise SystemExit(f"PROOF FAIL no design file {args.design}")
    entries = read_list(args.list)
    results = [prove(number, wire, options, args.out / number, args.budget, args.design)
               for number, wire, options in entries]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
