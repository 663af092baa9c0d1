#!/usr/bin/env python3
# =============================================================================
# eco_checks.py
# Kit-update ECO layout held against the frozen one
# =============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Physical-only cells, left out of both counts
PHYSICAL = re.compile(r"^sky130_(fd|ef)_sc_hd__(fill|decap|tapvpwrvgnd|tap)\w*$")
STANDARD = re.compile(r"^sky130_(fd|ef)_sc_hd__")

CHANGE_LIMIT_PCT = 4.0


class DefError(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------

SECTIONS = ("COMPONENTS", "PINS", "NETS")


def statements(path):
    """Yield (section, statement) for the sections read, each statement joined
    up to its semicolon. Net statements keep only their connections, since
    routing makes most of a DEF."""
    section = None
    seen = set()
    text = ""
    head_done = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|PINS|NETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                    seen.add(section)
                continue
            if stripped.startswith(f"END {section}"):
                if text.strip():
                    raise DefError(f"unterminated statement in {section}: {text.strip()[:60]}")
                section = None
                continue
            if not stripped:
                continue
            if stripped.startswith("- "):
                if text.strip():
                    raise DefError(f"unterminated statement in {section}: {text.strip()[:60]}")
                head_done = False
            if not head_done:
                text += " " + stripped
                if section == "NETS" and " + " in text:
                    head_done = True
            if stripped.endswith(";"):
                yield section, text.strip()
                text = ""
                head_done = False
    if section is not None:
        raise DefError(f"no END {section}")
    for name in SECTIONS:
        if name not in seen:
            raise DefError(f"no {name} section")


def read_def(path):
    if not path.is_file():
        raise DefError(f"missing DEF {path}")
    components = {}
    pins = {}
    nets = {}
    for section, statement in statements(path):
        if section == "COMPONENTS":
            match = re.match(r"^- (\S+) (\S+)\s.*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ",
                             statement)
            if match:
                name, master, status, x, y, orient = match.groups()
                components[name] = (master, status, int(x), int(y), orient)
                continue
            match = re.match(r"^- (\S+) (\S+)(\s+\+ UNPLACED)?\s*;$", statement)
            if not match:
                raise DefError(f"unparsed component: {statement[:80]}")
            components[match.group(1)] = (match.group(2), "UNPLACED", None, None, None)
        elif section == "PINS":
            match = re.match(r"^- (\S+) ", statement)
            if not match:
                raise DefError(f"unparsed pin: {statement[:80]}")
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            pins[match.group(1)] = (tuple(shapes), tuple(places))
        else:
            match = re.match(r"^- (\S+)", statement)
            if not match:
                raise DefError(f"unparsed net: {statement[:80]}")
            head = statement.split(" + ", 1)[0]
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    if not components:
        raise DefError("no component")
    return components, pins, nets


def standard_cells(components):
    return {name: entry for name, entry in components.items()
            if STANDARD.match(entry[0]) and not PHYSICAL.match(entry[0])}


def macros(components):
    return {name: entry for name, entry in components.items() if not STANDARD.match(entry[0])}


def read_banned(path):
    if not path.is_file():
        raise DefError(f"missing banned-cell list {path}")
    patterns = [line.strip() for line in path.read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    if not patterns:
        raise DefError(f"{path} names no cell")
    return patterns


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_banned(components, patterns, label="ECO"):
    found = {}
    for name, entry in components.items():
        if any(fnmatch.fnmatchcase(entry[0], pattern) for pattern in patterns):
            found.setdefault(entry[0], []).append(name)
    for master, names in sorted(found.items()):
        print(f"{label} banned {master} {len(names)}, such as {names[0]}")
    count = sum(len(names) for names in found.values())
    print(f"{label} banned_instances {count}")
    return count == 0


def check_share(frozen, eco, limit):
    frozen_cells = standard_cells(frozen)
    eco_cells = standard_cells(eco)
    if not frozen_cells:
        raise DefError("the frozen DEF has no standard cell")
    removed = set(frozen_cells) - set(eco_cells)
    added = set(eco_cells) - set(frozen_cells)
    kept = set(frozen_cells) & set(eco_cells)
    resized = {name for name in kept if frozen_cells[name][0] != eco_cells[name][0]}
    moved = {name for name in kept if frozen_cells[name][1:] != eco_cells[name][1:]}
    changed = len(removed) + len(added) + len(resized | moved)
    share = 100.0 * changed / len(frozen_cells)
    print(f"ECO frozen_cells {len(frozen_cells)}")
    print(f"ECO removed {len(removed)} added {len(added)} resized {len(resized)} moved {len(moved)}")
    print(f"ECO changed {changed} {share:.3f}%  limit {limit}%")
    return share <= limit


def check_macros(frozen, eco):
    frozen_macros = macros(frozen)
    eco_macros = macros(eco)
    if not frozen_macros:
        raise DefError("the frozen DEF has no macro")
    faults = []
    for name, entry in sorted(frozen_macros.items()):
        if name not in eco_macros:
            faults.append(f"{name} missing")
        elif eco_macros[name] != entry:
            faults.append(f"{name} at {eco_macros[name][1:]} for {entry[1:]}")
    for name in sorted(set(eco_macros) - set(frozen_macros)):
        faults.append(f"{name} added")
    for fault in faults:
        print(f"ECO macro {fault}")
    print(f"ECO macros {len(frozen_macros)} changed {len(faults)}")
    return not faults


def root_buffer(components, nets, port):
    """The instance that the clock port's net drives, by name and entry."""
    for name, connections in nets.items():
        if ("PIN", port) in connections:
            loads = [instance for instance, pin in connections if instance != "PIN"]
            if len(loads) != 1:
                raise DefError(f"net {name} of port {port} reaches {len(loads)} cells, not one buffer")
            if loads[0] not in components:
                raise DefError(f"net {name} reaches {loads[0]}, which is no component")
            return loads[0], components[loads[0]]
    raise DefError(f"no net reaches port {port}")


def family(master):
    return re.sub(r"_\d+$", "", master)


def check_clock_root(frozen, eco, port):
    components_frozen, pins_frozen, nets_frozen = frozen
    components_eco, pins_eco, nets_eco = eco
    if port not in pins_frozen:
        raise DefError(f"the frozen DEF has no pin {port}")
    faults = []
    if pins_eco.get(port) != pins_frozen[port]:
        faults.append(f"pin {port} moved or reshaped")

    name, entry = root_buffer(components_frozen, nets_frozen, port)
    eco_name, eco_entry = root_buffer(components_eco, nets_eco, port)
    print(f"ECO clock_root {name} {entry[0]} at ({entry[2]}, {entry[3]}) {entry[4]}")
    if eco_name != name:
        faults.append(f"port {port} drives {eco_name}, not {name}")
    elif family(eco_entry[0]) != family(entry[0]):
        faults.append(f"{name} is {eco_entry[0]}, not of the {family(entry[0])} family")
    if eco_name == name and eco_entry[1:] != entry[1:]:
        faults.append(f"{name} at ({eco_entry[2]}, {eco_entry[3]}) {eco_entry[4]}")
    for fault in faults:
        print(f"ECO clock {fault}")
    return not faults


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the ECO layout against the frozen one")
    parser.add_argument("--frozen", type=Path, required=True)
    parser.add_argument("--eco", type=Path, required=True)
    parser.add_argument("--dont-use", type=Path, required=True)
    parser.add_argument("--clock-port", default="core_clk")
    parser.add_argument("--limit", type=float, default=CHANGE_LIMIT_PCT)
    arguments = parser.parse_args()

    try:
        patterns = read_banned(arguments.dont_use)
        frozen = read_def(arguments.frozen)
        eco = read_def(arguments.eco)
        results = {
            "banned": check_banned(eco[0], patterns),
            "share": check_share(frozen[0], eco[0], arguments.limit),
            "macros": check_macros(frozen[0], eco[0]),
            "clock_root": check_clock_root(frozen, eco, arguments.clock_port),
        }
    except (DefError, OSError, UnicodeDecodeError) as error:
        print(f"ECO FAIL: {error}")
        return 1

    for name, passed in results.items():
        print(f"ECO {name} {'PASS' if passed else 'FAIL'}")
    failed = not all(results.values())
    print("ECO FAIL" if failed else "ECO PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
