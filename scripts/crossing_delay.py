#!/usr/bin/env python3
# =============================================================================
# crossing_delay.py
# Delay per mm of the long wires on timing paths
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

LABEL = "CROSSING"

# Point lines of a path report with input pins: ... delay time dir pin (cell)
POINT = re.compile(r"^\s*(?:\S+\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
REPEATER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|inv|clkinv)_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_locations(path):
    if not path.is_file():
        raise CheckError(f"missing DEF {path}")
    units = None
    locations = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    if units is None or not locations:
        raise CheckError(f"no units or placed components in {path}")
    return {name: (x / units, y / units) for name, (x, y) in locations.items()}


def read_paths(path, groups):
    if not path.is_file():
        raise CheckError(f"missing path report {path}")
    paths = []
    points = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("Startpoint:"):
            points = []
            paths.append(points)
        elif line.startswith("Path Group:"):
            if groups and line.split()[2] not in groups:
                paths.pop()
                points = None
        elif "data arrival time" in line:
            points = None
        elif points is not None:
            match = POINT.match(line)
            if match:
                delay, time, pin, cell = match.groups()
                if "/" not in pin:
                    points.append((pin, "", cell, float(time)))
                else:
                    instance, port = pin.rsplit("/", 1)
                    points.append((instance, port, cell, float(time)))
            else:
                # A port is a point without a cell, and a delay the constraints
                # give is a description of several words.
                other = re.match(r"^\s*(?:\S+\s+)*?-?\d+\.\d+\s+(-?\d+\.\d+)\s+[\^v]\s+(.*?)\s*$", line)
                if other and other.group(2) in ("input external delay", "output external delay"):
                    continue
                if other and " " not in other.group(2):
                    points.append(("", other.group(2), "port", float(other.group(1))))
                elif other:
                    raise CheckError(f"{path}:{number}: unread point line: {line.strip()}")
    paths = [p for p in paths if p]
    if not paths:
        raise CheckError(f"no paths in {path}")
    return paths


# -----------------------------------------------------------------------------
# Wires between logic
# -----------------------------------------------------------------------------

# Points of one cell are joined into a stage with its input and output
# times. A run of repeater stages between two logic stages is one wire.
def stages(points):
    result = []
    for instance, port, cell, time in points:
        if result and result[-1]["instance"] == instance and instance:
            result[-1]["out"] = time
        else:
            result.append({"instance": instance, "cell": cell, "in": time, "out": time})
    return result


# A cell belongs to the unit named by the first part of its path below the
# core (a channel, or a shared unit); cells that repair added at the top
# belong to none, and a wire between them counts as a crossing.
def unit(instance, core_prefix):
    if core_prefix and instance.startswith(core_prefix):
        return instance[len(core_prefix):].split(".", 1)[0]
    if not core_prefix and "." in instance:
        return instance.split(".", 1)[0]
    return None


def wires(path, locations):
    found = []
    chain = stages(path)
    start = 0
    for index in range(1, len(chain)):
        if REPEATER.match(chain[index]["cell"]):
            continue
        driver, receiver = chain[start], chain[index]
        repeaters = index - start - 1
        start = index
        if driver["instance"] not in locations or receiver["instance"] not in locations:
            continue
        (x0, y0), (x1, y1) = locations[driver["instance"]], locations[receiver["instance"]]
        length = abs(x1 - x0) + abs(y1 - y0)
        found.append({"from": driver["instance"], "to": receiver["instance"], "length_um": length,
                      "delay_ns": receiver["in"] - driver["out"], "repeaters": repeaters})
    return found


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="delay per mm of long wires on timing paths")
    parser.add_argument("--paths", type=Path, required=True, help="path report with input pins")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed layout")
    parser.add_argument("--min-length", type=float, default=1000.0, help="shortest wire judged, um")
    parser.add_argument("--limit", type=float, required=True, help="largest delay per mm, ns")
    parser.add_argument("--show", type=int, default=10, help="worst wires listed")
    parser.add_argument("--group", action="append", default=[], help="path group judged, all if none")
    parser.add_argument("--core-prefix", default="", help="instance path of the core, such as u_core.")
    parser.add_argument("--crossings", action="store_true",
                        help="judge only wires between two units, or with a cell of no unit")
    args = parser.parse_args()

    try:
        locations = read_locations(args.def_file)
        paths = read_paths(args.paths, args.group)
    except CheckError as error:
        print(f"{LABEL} FAIL {error}")
        return 1

    long_wires = {}
    for path in paths:
        for wire in wires(path, locations):
            if wire["length_um"] < args.min_length:
                continue
            if args.crossings:
                units = (unit(wire["from"], args.core_prefix), unit(wire["to"], args.core_prefix))
                if units[0] is not None and units[0] == units[1]:
                    continue
            key = (wire["from"], wire["to"])
            if key not in long_wires or wire["delay_ns"] > long_wires[key]["delay_ns"]:
                long_wires[key] = wire
    if not long_wires:
        print(f"{LABEL} FAIL no wire of {args.min_length:.0f} um or more on {len(paths)} paths")
        return 1

    ranked = sorted(long_wires.values(), key=lambda w: -w["delay_ns"] / w["length_um"])
    print(f"{LABEL} {len(paths)} paths, {len(ranked)} wires of {args.min_length:.0f} um or more")
    print(f"{'ns/mm':>7} {'ns':>6} {'um':>7} {'rep':>4}  from -> to")
    for wire in ranked[:args.show]:
        rate = 1000.0 * wire["delay_ns"] / wire["length_um"]
        print(f"{rate:7.3f} {wire['delay_ns']:6.3f} {wire['length_um']:7.0f} {wire['repeaters']:4d}  "
              f"{wire['from']} -> {wire['to']}")
    worst = 1000.0 * ranked[0]["delay_ns"] / ranked[0]["length_um"]
    over = [w for w in ranked if 1000.0 * w["delay_ns"] / w["length_um"] > args.limit]
    if over:
        print(f"{LABEL} FAIL {len(over)} wires over {args.limit:.3f} ns/mm, worst {worst:.3f} ns/mm")
        return 1
    print(f"{LABEL} PASS worst {worst:.3f} ns/mm, limit {args.limit:.3f} ns/mm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
