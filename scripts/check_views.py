#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Sanity of the hand-off views of a layout
# ============================================================================

import argparse
import filecmp
import re
import sys
from pathlib import Path

SUPPLIES = ("VPWR", "VGND")
GDS_HEADER = b"\x00\x06\x00\x02"


class Findings:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, view, text):
        self.failures.append(f"{view}: {text}")

    def note(self, view, text):
        self.notes.append(f"{view}: {text}")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def netlist_ports(text, design):
    """Ports of the module by bit with their direction, the nets that
    instances connect, and the instance names."""
    match = re.search(rf"\bmodule\s+{re.escape(design)}\s*\((.*?)\);(.*?)\bendmodule",
                      text, re.S)
    if not match:
        return None, set(), set()
    body = match.group(2)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            for bit in expand(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    connected = {net.strip().lstrip("\\").strip()
                 for net in re.findall(r"\.\w+\s*\(([^()]*)\)", body)}
    instances = {name.lstrip("\\") for name in
                 re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", body, re.M)}
    return ports, connected, instances


def die_outline(def_path):
    units = None
    with open(def_path) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and units:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    return None


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def corner_figures(corner):
    """Temperature and voltage from a corner name such as ff_n40C_1v95."""
    found = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not found:
        return None
    sign, degrees, volts, hundredths = found.groups()
    temperature = -int(degrees) if sign else int(degrees)
    return temperature, float(f"{volts}.{hundredths}")


def block(text, start):
    """Text of the brace block that opens at or after start."""
    depth = 0
    opened = text.index("{", start)
    for position in range(opened, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opened + 1:position]
    return text[opened + 1:]


def read_liberty(text, design):
    cell_at = re.search(rf'\bcell\s*\(\s*"?{re.escape(design)}"?\s*\)', text)
    if not cell_at:
        return None
    cell = block(text, cell_at.end())
    pins = {}
    arcs = {}
    for found in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)', cell):
        name = found.group(1)
        body = block(cell, found.end())
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        pins[name] = direction.group(1) if direction else None
        for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
            arc = block(body, timing.end())
            kind = re.search(r"\btiming_type\s*:\s*(\w+)", arc)
            related = re.search(r'\brelated_pin\s*:\s*"?([^";]+)"?', arc)
            if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
                continue
            for table in ("cell_rise", "cell_fall"):
                found_table = re.search(rf"\b{table}\s*\([^)]*\)\s*\{{([^}}]*)\}}", arc)
                if not found_table:
                    continue
                loads = re.search(r'index_1\s*\(\s*"([^"]+)"', found_table.group(1))
                values = re.search(r'values\s*\(\s*"([^"]+)"', found_table.group(1))
                if loads and values:
                    key = (name, related.group(1) if related else "", kind.group(1), table)
                    arcs[key] = ([float(value) for value in loads.group(1).split(",")],
                                 [float(value) for value in values.group(1).split(",")])
    supplies = set(re.findall(r'\bpg_pin\s*\(\s*"?([^")]+)"?\s*\)', cell))
    return pins, arcs, supplies


def library_value(text, name):
    found = re.search(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;", text)
    return found.group(1).strip() if found else None


def check_liberty(findings, path, corner, design, ports):
    text = path.read_text(errors="replace")
    view = path.name
    expected = corner_figures(corner)
    if expected is None:
        findings.fail(view, f"corner name {corner} gives no temperature and voltage")
        return None
    temperature, voltage = expected
    for name, value in (("nom_temperature", temperature), ("nom_voltage", voltage)):
        read = library_value(text, name)
        if read is None:
            findings.fail(view, f"no {name}")
        elif abs(float(read) - value) > 1e-6:
            findings.fail(view, f"{name} {read}, {corner} needs {value:g}")
    conditions = re.search(rf'\boperating_conditions\s*\(\s*"?{re.escape(corner)}"?\s*\)', text)
    if not conditions:
        findings.fail(view, f"no operating_conditions {corner}")
    else:
        body = block(text, conditions.end())
        for name, value in (("temperature", temperature), ("voltage", voltage)):
            read = library_value(body, name)
            if read is None or abs(float(read) - value) > 1e-6:
                findings.fail(view, f"operating_conditions {name} {read}, {corner} needs {value:g}")
    if library_value(text, "default_operating_conditions") != corner:
        findings.fail(view, f"default_operating_conditions is not {corner}")

    parsed = read_liberty(text, design)
    if parsed is None:
        findings.fail(view, f"no cell {design}")
        return None
    pins, arcs, supplies = parsed
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = sorted(name for name in set(ports) & set(pins) if pins[name] != ports[name])
    if missing:
        findings.fail(view, f"{len(missing)} ports missing, such as {missing[0]}")
    if extra:
        findings.fail(view, f"{len(extra)} pins that the netlist lacks, such as {extra[0]}")
    for name in wrong:
        findings.fail(view, f"pin {name} is {pins[name]}, the netlist has {ports[name]}")
    for supply in SUPPLIES:
        if supply not in supplies:
            findings.fail(view, f"no pg_pin {supply}")
    if not arcs:
        findings.fail(view, "no clock-to-output arc")
    return arcs


def at_load(table, load):
    """Linear interpolation of a one-dimensional table, held at its ends."""
    loads, values = table
    if len(loads) != len(values) or not loads:
        return None
    if load <= loads[0]:
        return values[0]
    for (low, low_value), (high, high_value) in zip(zip(loads, values), zip(loads[1:], values[1:])):
        if load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    return values[-1]


def compare_corners(findings, corner_arcs, load):
    """Each corner, slowest first, must have the clock-to-output arcs of the
    one before it, each faster at the given load."""
    for (slow, slow_arcs), (fast, fast_arcs) in zip(corner_arcs, corner_arcs[1:]):
        if not slow_arcs or not fast_arcs:
            continue
        if set(slow_arcs) != set(fast_arcs):
            findings.fail(fast, f"clock-to-output arcs differ from {slow}'s")
        common = sorted(set(slow_arcs) & set(fast_arcs))
        delays = {key: (at_load(slow_arcs[key], load), at_load(fast_arcs[key], load)) for key in common}
        unread = [key for key, pair in delays.items() if None in pair]
        for key in unread:
            findings.fail(fast, f"table {key[0]} {key[3]} has loads and values of unequal length")
        slower = [key for key, (slow_delay, fast_delay) in delays.items()
                  if key not in unread and fast_delay >= slow_delay]
        if slower:
            key = slower[0]
            findings.fail(fast, f"{len(slower)} clock-to-output arcs not faster than {slow}'s at "
                                f"{load * 1000:g} fF, such as {key[0]} {key[3]} "
                                f"{delays[key][1]:.3f} ns against {delays[key][0]:.3f} ns")
        elif common and not unread:
            findings.note(fast, f"clock-to-output at {load * 1000:g} fF at most "
                                f"{max(pair[1] for pair in delays.values()):.3f} ns, {slow} "
                                f"{max(pair[0] for pair in delays.values()):.3f} ns")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def check_lef(findings, path, design, ports, outline):
    text = path.read_text(errors="replace")
    view = path.name
    macro = re.search(rf"^\s*MACRO\s+{re.escape(design)}\s*$(.*?)^\s*END\s+{re.escape(design)}\s*$",
                      text, re.M | re.S)
    if not macro:
        findings.fail(view, f"no MACRO {design}")
        return
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        findings.fail(view, "no SIZE")
    elif outline is None:
        findings.fail(view, "the layout's DEF gives no die area to compare")
    elif any(abs(float(read) - want) > 0.001 for read, want in zip(size.groups(), outline)):
        findings.fail(view, f"SIZE {size.group(1)} x {size.group(2)} um, the die is "
                            f"{outline[0]:.2f} x {outline[1]:.2f} um")
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin = found.groups()
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        shapes = re.findall(r"^\s*LAYER\s+(\S+)\s*;\s*(?:RECT|POLYGON)\s", pin, re.M)
        pins[name] = (direction.group(1).lower() if direction else None, shapes)
    for name in sorted(set(ports) | set(SUPPLIES)):
        if name not in pins:
            findings.fail(view, f"no PIN {name}")
        elif not pins[name][1]:
            findings.fail(view, f"PIN {name} has no shape")
        elif name in ports and pins[name][0] != ports[name]:
            findings.fail(view, f"PIN {name} is {pins[name][0]}, the netlist has {ports[name]}")
    extra = sorted(set(pins) - set(ports) - set(SUPPLIES))
    if extra:
        findings.fail(view, f"{len(extra)} pins that the netlist lacks, such as {extra[0]}")


# ----------------------------------------------------------------------------
# SPEF, SDC and copies
# ----------------------------------------------------------------------------

def check_spef(findings, path, design, ports, connected):
    view = path.name
    names = {}
    nets = set()
    design_line = None
    section = None
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("//"):
                continue
            if line.startswith("*DESIGN "):
                design_line = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                token = line.split()[1]
                nets.add(names.get(token, token).replace("\\", ""))
            elif section == "map" and line.startswith("*"):
                parts = line.split(None, 1)
                if len(parts) == 2:
                    names[parts[0]] = parts[1].strip()
            elif line.startswith("*") and section == "map":
                section = None
    if design_line != design:
        findings.fail(view, f"*DESIGN is {design_line}, not {design}")
    missing = sorted(name for name in ports if name in connected and name not in nets)
    if missing:
        findings.fail(view, f"{len(missing)} port nets without *D_NET, such as {missing[0]}")
    if not nets:
        findings.fail(view, "no *D_NET")
    unconnected = sorted(name for name in ports if name not in connected)
    if unconnected:
        findings.note(view, f"{len(unconnected)} ports connect no instance ({', '.join(unconnected)})")


def check_sdc(findings, path, clocks, ports, instances):
    text = path.read_text(errors="replace")
    view = path.name
    unknown_ports = sorted({name for name in re.findall(r"get_ports\s+\{([^}]*)\}", text)
                            if name not in ports})
    if unknown_ports:
        findings.fail(view, f"{len(unknown_ports)} ports that the netlist lacks, such as {unknown_ports[0]}")
    unknown_pins = sorted({name for name in re.findall(r"get_pins\s+\{([^}]*)\}", text)
                           if name.rpartition("/")[0] not in instances})
    if unknown_pins:
        findings.fail(view, f"{len(unknown_pins)} pins of instances that the netlist lacks, "
                            f"such as {unknown_pins[0]}")
    for clock in clocks:
        pattern = rf"^\s*create_clock\b[^\n]*-name\s+\{{?{re.escape(clock)}\}}?\s[^\n]*get_ports\s+\{{?{re.escape(clock)}\}}?"
        if not re.search(pattern, text, re.M):
            findings.fail(view, f"no create_clock {clock} on its port")
    if not re.search(r"^\s*set_input_delay\b", text, re.M):
        findings.fail(view, "no set_input_delay")
    if re.search(r"\bat_mean_arrival\b|^\s*source\b", text, re.M):
        findings.fail(view, "holds unresolved helper calls")


def check_copy(findings, view, source):
    if source.is_file() and not filecmp.cmp(view, source, shallow=False):
        findings.fail(view.name, f"differs from {source.name}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "pclk"])
    parser.add_argument("--load", type=float, default=0.010, help="output load in pF")
    args = parser.parse_args()

    findings = Findings()
    views = args.layout / "views"
    name = args.design
    wanted = [f"{name}.gds", f"{name}.v", f"{name}.pwr.v", f"{name}.lef"]
    wanted += [f"{name}.{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
    wanted += [f"{name}.{mode}.sdc" for mode in args.modes]
    present = set()
    for file_name in wanted:
        path = views / file_name
        if not path.is_file():
            findings.fail(file_name, "missing")
        elif path.stat().st_size == 0:
            findings.fail(file_name, "empty")
        else:
            present.add(file_name)

    netlist_path = args.layout / "5_final.v"
    if not netlist_path.is_file():
        print(f"VIEWS FAIL {netlist_path}: missing, so no port can be compared")
        sys.exit(1)
    ports, connected, instances = netlist_ports(netlist_path.read_text(errors="replace"), name)
    if not ports:
        print(f"VIEWS FAIL {netlist_path}: no module {name} with ports")
        sys.exit(1)
    def_path = args.layout / "5_final.def"
    outline = die_outline(def_path) if def_path.is_file() else None

    if f"{name}.gds" in present:
        path = views / f"{name}.gds"
        with open(path, "rb") as stream:
            if stream.read(4) != GDS_HEADER:
                findings.fail(path.name, "does not start with a GDS header record")
        check_copy(findings, path, args.layout / "5_final.gds")
    if f"{name}.v" in present:
        check_copy(findings, views / f"{name}.v", netlist_path)
    if f"{name}.pwr.v" in present:
        power_ports, _, _ = netlist_ports((views / f"{name}.pwr.v").read_text(errors="replace"), name)
        if not power_ports:
            findings.fail(f"{name}.pwr.v", f"no module {name} with ports")
        else:
            for supply in SUPPLIES:
                if supply not in power_ports:
                    findings.fail(f"{name}.pwr.v", f"no port {supply}")
            if set(power_ports) - set(SUPPLIES) != set(ports):
                findings.fail(f"{name}.pwr.v", "signal ports differ from the netlist's")
    if f"{name}.lef" in present:
        check_lef(findings, views / f"{name}.lef", name, ports, outline)

    corner_arcs = []
    for corner in args.corners:
        arcs = None
        if f"{name}.{corner}.lib" in present:
            arcs = check_liberty(findings, views / f"{name}.{corner}.lib", corner, name, ports)
        corner_arcs.append((f"{name}.{corner}.lib", arcs))
        if f"{name}.{corner}.spef" in present:
            check_spef(findings, views / f"{name}.{corner}.spef", name, ports, connected)
    compare_corners(findings, corner_arcs, args.load)

    for mode in args.modes:
        if f"{name}.{mode}.sdc" in present:
            check_sdc(findings, views / f"{name}.{mode}.sdc", args.clocks, ports, instances)

    for text in findings.notes:
        print(f"VIEWS note {text}")
    for text in findings.failures:
        print(f"VIEWS FAIL {text}")
    if findings.failures:
        print(f"VIEWS FAIL {len(findings.failures)} findings in {views}")
        sys.exit(1)
    print(f"VIEWS PASS {len(wanted)} views in {views}, {len(ports)} ports")


if __name__ == "__main__":
    main()
