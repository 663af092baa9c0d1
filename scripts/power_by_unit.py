#!/usr/bin/env python3
# =============================================================================
# power_by_unit.py
# Sign-off power by unit, group and kind of cell
# =============================================================================

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from register_census import MACRO, REGISTER_CELL, CensusError, group_of, read_netlist
from unit_counts import unit_of

LABEL = "power"

COLUMNS = ("instance", "cell", "total_w")
CLOCK_CELL = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|s?dlclkp)_\d+$")
KINDS = ("clock", "registers", "logic", "sram")


class PowerError(Exception):
    pass


# -----------------------------------------------------------------------------
# Instance table
# -----------------------------------------------------------------------------

def table_path(path):
    return path / "power" / "instances.tsv" if path.is_dir() else path


def read_instances(path):
    """(instance, cell, power in mW) of every row of the sign-off's table."""
    if not path.is_file():
        raise PowerError(f"missing instance table {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise PowerError(f"{path}: no column {', '.join(missing)} in the header")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise PowerError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            instance, cell, total = (fields[i] for i in index)
            try:
                power = float(total) * 1e3
            except ValueError:
                power = math.nan
            if not instance or not cell or not math.isfinite(power):
                raise PowerError(f"{path}:{number}: unread line: {line.strip()[:120]}")
            rows.append((instance, cell, power))
    if not rows:
        raise PowerError(f"{path}: no instance rows")
    return rows


def milliwatts(value, width=11):
    """Rounded first, so that a leakage of -1e-16 W prints as zero."""
    return f"{round(value, 3) + 0.0:{width}.3f}"


def kind_of(instance, cell, clock_cells):
    if cell == MACRO:
        return "sram"
    if REGISTER_CELL.match(cell):
        return "registers"
    if clock_cells is None:
        return "clock" if CLOCK_CELL.match(cell) else "logic"
    return "clock" if instance in clock_cells else "logic"


# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

def clock_network(path, ports):
    """Buffers, inverters and gates reached from the clock ports."""
    _, gates, _, buffers, _ = read_netlist(path)
    fanout = defaultdict(list)
    for output, (source, name) in buffers.items():
        fanout[source].append((output, name))
    for name, (_, source, output, _) in gates.items():
        fanout[source].append((output, name))
    cells, nets = set(), list(ports)
    while nets:
        for output, name in fanout.pop(nets.pop(), ()):
            if name not in cells:
                cells.add(name)
                nets.append(output)
    if not cells:
        raise PowerError(f"no clock buffer or gate behind {', '.join(ports)} in {path}")
    return cells


# -----------------------------------------------------------------------------
# Sign-off totals
# -----------------------------------------------------------------------------

def report_figures(folder):
    """Power figures of the report folder's own report, if it has one."""
    report = folder / "report.json"
    if not folder.is_dir() or not report.is_file():
        return None
    try:
        figures = json.loads(report.read_text()).get("figures", {})
    except (OSError, ValueError) as error:
        raise PowerError(f"unreadable report {report}: {error}")
    return {name: value for name, value in figures.items() if name.endswith("power_mw")}


def main():
    parser = argparse.ArgumentParser(description="sign-off power by unit, group and kind of cell")
    parser.add_argument("report", type=Path, help="sign-off report folder or its power/instances.tsv")
    parser.add_argument("--prefix", default="u_core.", help="instance path of the core")
    parser.add_argument("--netlist", type=Path,
                        help="netlist of the table's layout, by default the report folder's layout/final.v")
    parser.add_argument("--ports", nargs="+", default=["core_clk", "pclk"], help="clock ports")
    args = parser.parse_args()

    path = table_path(args.report)
    netlist = args.netlist
    if netlist is None and args.report.is_dir():
        netlist = args.report / "layout" / "final.v"
    try:
        rows = read_instances(path)
        figures = report_figures(args.report)
        clock_cells = clock_network(netlist, args.ports) if netlist else None
        if clock_cells:
            unknown = clock_cells - {instance for instance, _, _ in rows}
            if unknown:
                raise PowerError(f"{len(unknown)} clock cells of {netlist} are not in {path}, "
                                 f"such as {sorted(unknown)[0]}")
    except (PowerError, CensusError, OSError, UnicodeDecodeError) as error:
        print(f"{LABEL} FAIL: {error}")
        return 1

    groups = defaultdict(lambda: defaultdict(float))
    kinds = defaultdict(float)
    channels = set()
    for instance, cell, power in rows:
        kind = kind_of(instance, cell, clock_cells)
        channel, _ = unit_of(instance, args.prefix)
        if channel is not None:
            channels.add(channel)
        groups[group_of(instance, args.prefix)][kind] += power
        kinds[kind] += power
    total = sum(kinds.values())

    print(f"{LABEL} table {path}, {len(rows)} instances, {total:.3f} mW")
    if clock_cells is None:
        print(f"{LABEL} clock kind by cell: clock buffers, clock inverters and clock gates")
    else:
        print(f"{LABEL} clock kind by network: {len(clock_cells)} buffers, inverters and gates "
              f"behind {', '.join(args.ports)} in {netlist}")
    print(f"{LABEL} {'group':<26}" + "".join(f"{kind:>11}" for kind in KINDS)
          + f"{'total':>11}{'channel':>10}{'share':>8}")
    for name in sorted(groups, key=lambda group: -sum(groups[group].values())):
        power = sum(groups[name].values())
        each = milliwatts(power / len(channels), 10) if name.startswith("channel.") and channels else f"{'':>10}"
        print(f"{LABEL} {name:<26}" + "".join(milliwatts(groups[name][kind]) for kind in KINDS)
              + f"{milliwatts(power)}{each}{100.0 * power / total:7.1f}%")
    print(f"{LABEL} {'total':<26}" + "".join(milliwatts(kinds[kind]) for kind in KINDS)
          + f"{milliwatts(total)}{'':>10}{100.0:7.1f}%")

    if figures is None:
        print(f"{LABEL} report none, instance figures only")
    else:
        listed = ", ".join(f"{name} {value:.3f}" for name, value in sorted(figures.items()))
        print(f"{LABEL} report {listed}")
        if "power_mw" in figures:
            print(f"{LABEL} report power_mw exceeds the instances' sum by {figures['power_mw'] - total:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
