#!/usr/bin/env python3
# =============================================================================
# register_census.py
# Clock edges and loads of every register by unit
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from unit_counts import unit_of

LABEL = "census"

CELL_START = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)?\s*\)")
REGISTER_CELL = re.compile(r"^sky130_fd_sc_hd__(df|sdf|edf|sedf)\w*$")
GATE_CELL = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
LATCH_CELL = re.compile(r"^sky130_fd_sc_hd__dl[xr]\w*$")
BUFFER_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s\d+)_\d+$")
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
CONSTANT = re.compile(r"^\d*'[bh][01xz]+$")
LEAF = re.compile(r"([A-Za-z_]\w*)(\[\d+\])*(\$\w+)?$")

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')
TIMESCALE = re.compile(r"^(\d+(?:\.\d+)?)(s|ms|us|ns|ps|fs)$")
NANOSECONDS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

SUMS = {"sum_i", "sum_q"}
DUMP_BANK = {"dump_i", "dump_q", "dump_epoch"}
SETTINGS = {"carrier_freq", "code_freq", "start_chip", "start_phase", "prn_index", "interval_length",
            "tap_offsets"}

# Registers that load only with a sample
STEPPED = {"channel.u_taps": {"sum_i", "sum_q", "replica"},
           "channel.u_carrier": {"phase", "mix_i", "mix_q", "bin_i", "bin_q"},
           "channel.u_code": {"phase"}}

# A sample arrives every fourth core clock at full rate
CLOCKS_PER_SAMPLE = 4
WIDTH = 40


class CensusError(Exception):
    pass


# -----------------------------------------------------------------------------
# Units and groups
# -----------------------------------------------------------------------------

def leaf_of(name):
    match = LEAF.search(name.rsplit(".", 1)[-1])
    return match.group(1) if match else name


def group_of(name, prefix=""):
    """Unit of unit_counts.py, with the tap bank and the channel registers split."""
    _, unit = unit_of(name, prefix)
    if unit.startswith("g_channel["):
        return "g_channel[*]"
    leaf = leaf_of(name)
    if unit == "channel.u_taps":
        if leaf in SUMS:
            return unit + "/sums"
        if leaf in DUMP_BANK:
            return unit + "/dump"
        return unit + "/rest"
    if unit == "channel.u_regs":
        return unit + ("/settings" if leaf in SETTINGS else "/rest")
    return unit


def short_path(name, prefix=""):
    """Instance path below the core with the channel number taken out."""
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    name = re.sub(r"^g_channel\[\d+\]\.u_channel\.", "channel.", name)
    name = re.sub(r"^g_channel\[\d+\]\.", "g_channel[*].", name)
    return re.sub(r"\.u_cell$", "", name)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    """Registers, clock gates, SRAMs and the buffers that may carry a clock."""
    if not path.is_file():
        raise CensusError(f"missing netlist {path}")
    registers, gates, macros, buffers = {}, {}, {}, {}
    latches = 0
    statement = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if statement is None:
                match = CELL_START.match(line)
                if not match:
                    continue
                master, name = match.group(1), net_name(match.group(2))
                latches += bool(LATCH_CELL.match(master))
                wanted = (REGISTER_CELL.match(master) or GATE_CELL.match(master) or master == MACRO
                          or BUFFER_CELL.match(master))
                statement = [master, name, number, [line] if wanted else None]
            elif statement[3] is not None:
                statement[3].append(line)
            if not line.rstrip().endswith(");"):
                continue
            master, name, start, lines = statement
            statement = None
            if lines is None:
                continue
            pins = {pin: net_name(net) for pin, net in PIN.findall("".join(lines)) if net}
            if name in registers or name in gates or name in macros:
                raise CensusError(f"{path}:{start}: instance {name} is named twice")
            if REGISTER_CELL.match(master):
                clock = pins.get("CLK", pins.get("CLK_N"))
                output = pins.get("Q", pins.get("Q_N"))
                if clock is None or output is None:
                    raise CensusError(f"{path}:{start}: register {name} has no clock or no output net")
                registers[name] = (master, clock, output)
            elif GATE_CELL.match(master):
                if "CLK" not in pins or "GCLK" not in pins or "GATE" not in pins:
                    raise CensusError(f"{path}:{start}: clock gate {name} has no CLK, GATE or GCLK net")
                gates[name] = (master, pins["CLK"], pins["GCLK"], pins["GATE"])
            elif master == MACRO:
                if "clk0" not in pins or "clk1" not in pins:
                    raise CensusError(f"{path}:{start}: SRAM {name} has no clk0 or clk1 net")
                macros[name] = (pins["clk0"], pins["clk1"])
            elif "A" in pins and ("X" in pins or "Y" in pins):
                buffers[pins.get("X", pins.get("Y"))] = (pins["A"], name)
    if statement is not None:
        raise CensusError(f"{path}:{statement[2]}: instance {statement[1]} is not closed")
    if not registers:
        raise CensusError(f"no register in {path}")
    return registers, gates, macros, buffers, latches


# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def parse_saif(text, path):
    """Nested lists of the file's parenthesized groups."""
    stack = [[]]
    for match in SAIF_TOKEN.finditer(text):
        token = match.group(0)
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                line = text.count("\n", 0, match.start()) + 1
                raise CensusError(f"{path}:{line}: unbalanced ')'")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise CensusError(f"{path}: {len(stack) - 1} groups not closed")
    if len(stack[0]) != 1 or not isinstance(stack[0][0], list) or stack[0][0][:1] != ["SAIFILE"]:
        raise CensusError(f"{path}: not a SAIF file")
    return stack[0][0]


def toggle_counts(entries, path):
    counts = {}
    for entry in entries:
        if not isinstance(entry, list) or not entry or isinstance(entry[0], list):
            raise CensusError(f"{path}: unreadable net entry {entry!r:.80}")
        fields = {item[0]: item[1] for item in entry[1:]
                  if isinstance(item, list) and len(item) == 2 and isinstance(item[1], str)}
        if "TC" not in fields or not fields["TC"].isdigit():
            raise CensusError(f"{path}: net {unescape(entry[0])} has no toggle count")
        counts[unescape(entry[0])] = int(fields["TC"])
    return counts


def instances(group, path=""):
    """Every INSTANCE group with its path and the toggle counts of its nets."""
    for item in group:
        if isinstance(item, list) and item[:1] == ["INSTANCE"] and len(item) > 1:
            name = unescape(item[1])
            here = f"{path}/{name}" if path else name
            nets = {}
            for part in item[2:]:
                if isinstance(part, list) and part[:1] == ["NET"]:
                    nets.update(toggle_counts(part[1:], here))
            yield here, nets
            yield from instances(item[2:], here)


def read_activity(path, clock, scope=None):
    """Duration in ns and the toggle counts of the scope, by default the one that holds the clock."""
    if not path.is_file():
        raise CensusError(f"missing activity file {path}")
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CensusError(f"unreadable activity file {path}: {error}")
    root = parse_saif(text, path)
    header = {item[0]: item[1:] for item in root[1:] if isinstance(item, list) and item
              and not isinstance(item[0], list)}
    timescale = TIMESCALE.match("".join(header.get("TIMESCALE", [])))
    duration = header.get("DURATION", [])
    if not timescale or len(duration) != 1 or not re.fullmatch(r"\d+(\.\d+)?", duration[0]):
        raise CensusError(f"{path}: no TIMESCALE or DURATION")
    duration = float(duration[0]) * float(timescale.group(1)) * NANOSECONDS[timescale.group(2)]
    if scope:
        scopes = [(name, nets) for name, nets in instances(root[1:]) if name == scope]
        if len(scopes) != 1 or clock not in scopes[0][1]:
            raise CensusError(f"{path}: no instance {scope} with the net {clock}")
    else:
        scopes = [(name, nets) for name, nets in instances(root[1:]) if clock in nets]
        if len(scopes) != 1:
            raise CensusError(f"{path}: {len(scopes)} instances hold the net {clock}, expected one")
    return duration, scopes[0][0], scopes[0][1]


# -----------------------------------------------------------------------------
# Census
# -----------------------------------------------------------------------------

def rising_edges(counts, net):
    """Clocks rest low at the start, so a net rises on every other toggle."""
    if CONSTANT.match(net):
        return 0
    return (counts[net] + 1) // 2


def driver_of(net, buffers):
    """The net before the buffers and inverters that drive this one."""
    seen = set()
    while net in buffers and net not in seen:
        seen.add(net)
        net = buffers[net][0]
    return net


def gate_labels(gates, buffers, prefix):
    """Unit path of each gate; a clone takes that of the gate whose enable it shares."""
    labels, by_enable = {}, {}
    for name, (_, _, _, enable) in gates.items():
        if "." in name:
            labels[name] = short_path(name, prefix)
            by_enable[driver_of(enable, buffers)] = labels[name]
    for name, (_, _, _, enable) in gates.items():
        if name not in labels:
            labels[name] = by_enable.get(driver_of(enable, buffers), name)
    return labels


def clock_source(net, gates_by_output, buffers, ports):
    net = driver_of(net, buffers)
    if net in gates_by_output:
        return gates_by_output[net]
    return net if net in ports else "other"


class Tally:
    def __init__(self):
        self.registers = 0
        self.edges = 0
        self.changes = 0

    def add(self, edges, changes):
        self.registers += 1
        self.edges += edges
        self.changes += changes


def rate(total, clocks):
    return 1000.0 * total / clocks if clocks else 0.0


def row(kind, name, tally, clocks, all_edges):
    each = max(tally.registers, 1)
    share = 100.0 * tally.edges / all_edges if all_edges else 0.0
    load = 100.0 * tally.changes / tally.edges if tally.edges else 0.0
    return (f"{LABEL} {kind:<5} {name:<{WIDTH}} registers {tally.registers:>6}"
            f"  edges/kclk {rate(tally.edges / each, clocks):7.1f}"
            f"  changes/kclk {rate(tally.changes / each, clocks):7.1f}"
            f"  share {share:5.1f}%  load {load:5.1f}%")


def per_sample(tally, channels, clocks):
    """Registers and clock edges of one channel in one sample's clocks."""
    return (tally.registers / channels, CLOCKS_PER_SAMPLE * tally.edges / channels / clocks)


def main():
    parser = argparse.ArgumentParser(description="clock edges and loads of every register by unit")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized or final netlist")
    parser.add_argument("--activity", type=Path, required=True, help="SAIF of the workload run")
    parser.add_argument("--clock", default="core_clk", help="core clock port")
    parser.add_argument("--ports", nargs="*", default=["core_clk", "pclk"], help="clock ports")
    parser.add_argument("--prefix", default="u_core.", help="instance path of the core")
    parser.add_argument("--scope", help="SAIF instance of the netlist's top, such as bench/dut")
    args = parser.parse_args()

    try:
        registers, gates, macros, buffers, latches = read_netlist(args.netlist)
        duration, scope, counts = read_activity(args.activity, args.clock, args.scope)
        needed = [net for _, clock, output in registers.values() for net in (clock, output)]
        needed += [net for _, clock, output, _ in gates.values() for net in (clock, output)]
        needed += [net for pins in macros.values() for net in pins]
        missing = sorted({net for net in needed if net not in counts and not CONSTANT.match(net)})
        if missing:
            raise CensusError(f"{args.activity} has no toggle count for {len(missing)} of the nets of "
                              f"registers, gates and SRAMs, such as {missing[0]}")
        clocks = rising_edges(counts, args.clock)
        if clocks == 0:
            raise CensusError(f"{args.clock} never rises in {args.activity}")
    except (CensusError, OSError, UnicodeDecodeError) as error:
        print(f"{LABEL} FAIL: {error}")
        return 1

    groups = defaultdict(Tally)
    sources = defaultdict(Tally)
    per_channel = defaultdict(Tally)
    total = Tally()
    labels = gate_labels(gates, buffers, args.prefix)
    gates_by_output = {output: labels[name] for name, (_, _, output, _) in gates.items()}
    channels = set()
    for name, (_, clock, output) in registers.items():
        edges, changes = rising_edges(counts, clock), counts.get(output, 0)
        group = group_of(name, args.prefix)
        channel, unit = unit_of(name, args.prefix)
        groups[group].add(edges, changes)
        sources[clock_source(clock, gates_by_output, buffers, args.ports)].add(edges, changes)
        total.add(edges, changes)
        per_channel["all"].add(edges, changes)
        if channel is None:
            continue
        channels.add(channel)
        per_channel["channel"].add(edges, changes)
        if group != "channel.u_taps/dump":
            per_channel["outside_dump_bank"].add(edges, changes)
        if group == "channel.u_regs/settings":
            per_channel["settings"].add(edges, changes)
        if leaf_of(name) in STEPPED.get(unit, ()):
            per_channel["stepped"].add(edges, changes)

    print(f"{LABEL} netlist {args.netlist}")
    print(f"{LABEL} activity {args.activity}, scope {scope}, {duration:.1f} ns, {clocks} core clocks")
    print(f"{LABEL} registers {total.registers}, clock gates {len(gates)}, latches {latches} (left out), "
          f"SRAMs {len(macros)}")
    for name in sorted(groups):
        print(row("group", name, groups[name], clocks, total.edges))
    print(row("group", "total", total, clocks, total.edges))
    for name in sorted(sources, key=lambda source: -sources[source].edges):
        print(row("clock", name, sources[name], clocks, total.edges))

    gate_edges = defaultdict(list)
    for name, (_, _, output, _) in gates.items():
        gate_edges[labels[name]].append(rising_edges(counts, output))
    for name in sorted(gate_edges):
        edges = gate_edges[name]
        print(f"{LABEL} gate  {name:<{WIDTH}} count     {len(edges):>6}"
              f"  edges/kclk {rate(sum(edges) / len(edges), clocks):7.1f}")

    for port in (0, 1) if macros else ():
        edges = sum(rising_edges(counts, pins[port]) for pins in macros.values()) / len(macros)
        print(f"{LABEL} sram  {'port ' + str(port):<{WIDTH}} count     {len(macros):>6}"
              f"  edges/kclk {rate(edges, clocks):7.1f}")

    if channels:
        for name in ("outside_dump_bank", "settings", "stepped", "channel", "all"):
            registers_each, edges_each = per_sample(per_channel[name], len(channels), clocks)
            print(f"{LABEL} sample {name:<{WIDTH - 1}} registers/channel {registers_each:7.1f}"
                  f"  edges/channel/sample {edges_each:7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
