#!/usr/bin/env python3
# ============================================================================
# kit_update_compare.py
# Net capacitance with the kit's and the scaled rules
# ============================================================================

import argparse
import sys
from pathlib import Path

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CLASS_FACTOR = {"lower": 1.15, "upper": 1.10}

# A chosen net has a tenth of its length at most on other layers, and its
# diagonal coupling to lower wires rises by the lower layer's factor. Both
# stay inside this margin on the ratio.
TOLERANCE = 0.015


class CompareError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def spef_totals(path, wanted):
    """Total capacitance of the wanted nets, by plain name."""
    if not path.is_file():
        raise CompareError(f"missing SPEF {path}")
    names = {}
    totals = {}
    section = None
    with path.open() as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = plain(words[1])
                continue
            if words[0] == "*D_NET":
                section = "nets"
                if len(words) != 3:
                    raise CompareError(f"{path}:{number}: unparsed *D_NET line")
                name = names.get(words[1], plain(words[1]))
                if name in wanted:
                    try:
                        totals[name] = float(words[2])
                    except ValueError:
                        raise CompareError(f"{path}:{number}: unparsed total {words[2]!r}")
            elif section == "map":
                section = None
    missing = sorted(wanted - set(totals))
    if missing:
        raise CompareError(f"{path}: no *D_NET for {', '.join(missing)}")
    return totals


def read_nets(path):
    if not path.is_file():
        raise CompareError(f"missing net list {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise CompareError(f"{path}: empty")
    header = lines[0].split("\t")
    layers = [name for name in header[2:-1]]
    if header[:2] != ["class", "net"] or header[-1] != "total" or set(layers) - set(LAYERS):
        raise CompareError(f"{path}: unexpected header {lines[0]!r}")
    nets = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or fields[0] not in CLASS_FACTOR:
            raise CompareError(f"{path}:{number}: unparsed line {line!r}")
        lengths = dict(zip(layers, map(float, fields[2:-1])))
        nets.append({"class": fields[0], "net": plain(fields[1]), "lengths": lengths, "total": float(fields[-1])})
    for name in CLASS_FACTOR:
        if not any(net["class"] == name for net in nets):
            raise CompareError(f"{path}: no net of class {name}")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare net capacitance before and after the kit update")
    parser.add_argument("--nets", required=True, type=Path)
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--scaled", required=True, type=Path)
    args = parser.parse_args()

    nets = read_nets(args.nets)
    wanted = {net["net"] for net in nets}
    kit = spef_totals(args.kit, wanted)
    scaled = spef_totals(args.scaled, wanted)

    layers = ["met1", "met2", "met3", "met4"]
    print(f"{'class':6} {'net':32} " + " ".join(f"{layer:>7}" for layer in layers)
          + f" {'other':>7} {'kit pF':>8} {'scaled pF':>9} {'ratio':>7} {'expected':>8}")
    failures = []
    for net in nets:
        name = net["net"]
        if kit[name] <= 0:
            raise CompareError(f"{name}: no capacitance in {args.kit}")
        ratio = scaled[name] / kit[name]
        expected = CLASS_FACTOR[net["class"]]
        lengths = [net["lengths"].get(layer, 0.0) for layer in layers]
        other = sum(length for layer, length in net["lengths"].items() if layer not in layers)
        print(f"{net['class']:6} {name[:32]:32} " + " ".join(f"{length:7.1f}" for length in lengths)
              + f" {other:7.1f} {kit[name]:8.5f} {scaled[name]:9.5f} {ratio:7.4f} {expected:8.2f}")
        if abs(ratio - expected) > TOLERANCE:
            failures.append(f"{name}: ratio {ratio:.4f}, expected {expected:.2f} within {TOLERANCE}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {len(nets)} nets")


if __name__ == "__main__":
    try:
        main()
    except CompareError as error:
        sys.exit(f"kit_update_compare: {error}")
