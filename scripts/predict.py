#!/usr/bin/env python3
# ============================================================================
# predict.py
# Placement against extracted slack of the worst paths
# ============================================================================
#
# Run from the repository root on a finished heze_sqm12 layout folder, with
# PNR_RUN set to the router's command line of tools/tools.mk (without it,
# OpenROAD times the DEFs):
#
#   python3 scripts/predict.py build/r12b --out build/predict_r51 --trial "met1 met1 1.33 1.1"
#
# Each stage keeps its folder under --out and is timed again only with --again.

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
# The flow's report at global route lists only ends with at most +0.5 ns of
# slack, so an end missing from it is marked as above that.
ABOVE_REPORT = math.inf

# Signal wire of the flow's placement estimate (met1 of the level's layer
# RC), in pF per um
ESTIMATE_CAP = 1.9823125e-04

REPEATER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|inv|clkinv)_\d+$")


# ----------------------------------------------------------------------------
# Stage runs
# ----------------------------------------------------------------------------

def stage_env(build, stage, layout, out, extra):
    kit = build / "kit"
    env = dict(os.environ)
    env.update({
        "PLATFORM_DIR": str(PLATFORM),
        "PDK_ROOT": str(PDK_ROOT),
        "LEVEL_SETTINGS": "flow/heze_sqm12.tcl",
        "KIT_UPDATE_DIR": str(kit),
        "TECH_LEF": str(PLATFORM / "lef/sky130_fd_sc_hd.tlef"),
        "SC_LEF": str(PLATFORM / "lef/sky130_fd_sc_hd_merged.lef"),
        "ADDITIONAL_LEFS": str(kit / f"{SRAM}.lef"),
        "LIB_FILES": f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib "
                     f"{kit}/{SRAM}_TT_1p8V_25C.lib",
        "SDC_FILE": "constraints/func.sdc",
        "RESULTS_DIR": str(build),
        "REPORTS_DIR": str(out),
        "PNR_HOOKS": "tools/pnr_hooks.tcl",
        "PREDICT_STAGE": stage,
        "PREDICT_LAYOUT": str(layout),
        "PREDICT_OUT": str(out),
    })
    env.update(extra)
    return env


def run_stage(build, stage, out, again, extra=None):
    if (out / "endpoints.txt").exists() and not again:
        return
    out.mkdir(parents=True, exist_ok=True)
    command = os.environ.get("PNR_RUN", "openroad -no_splash -exit").split()
    suffix = ".odb" if "openroad" not in command[0] else ".def"
    names = {"final": "5_final", "place": "2_place", "groute": "3_cts"}
    extra = dict(extra or {})
    layout = build / (extra.pop("layout", names[stage]) + suffix)
    if stage == "final":
        extra["PREDICT_SPEF"] = str(build / "5_final_slow.spef")
    log = out / "stage.log"
    print(f"predict: {stage} of {build} into {out}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.call(command + ["scripts/predict_paths.tcl"], stdout=handle, stderr=subprocess.STDOUT,
                                 env=stage_env(build, stage, layout, out, extra))
    if status != 0 or not (out / "endpoints.txt").exists():
        sys.exit(f"predict: {stage} failed, see {log}")


# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

def load_paths(folder, kind="path"):
    paths = {}
    for file in sorted(folder.glob(f"{kind}_*.json")):
        checks = json.load(open(file))["checks"]
        if checks:
            paths[checks[0]["endpoint"]] = checks[0]
    return paths


def groute_paths(report):
    paths = {}
    for check in json.load(open(report))["checks"]:
        if check["endpoint"] not in paths or check["slack"] < paths[check["endpoint"]]["slack"]:
            paths[check["endpoint"]] = check
    return paths


def load_nets(folder):
    nets = {}
    with open(folder / "nets.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            nets[row["net"]] = {"pins": int(row["pins"]), "hpwl": float(row["hpwl_um"]),
                                "wire_pf": float(row["wire_pf"]), "pin_pf": float(row["pin_pf"])}
    return nets


def summarize(check):
    """Clock, cell, repeater and wire time of one path, in ns."""
    launch = check["source_clock_path"][-1]["arrival"] * 1e9 if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] * 1e9 if check.get("target_clock_path") else 0.0
    points = check["source_path"]
    figures = {"slack": check["slack"] * 1e9, "launch": launch, "capture": capture,
               "crpr": (check.get("crpr") or 0.0) * 1e9, "start": check["startpoint"],
               "clock_to_q": points[0]["arrival"] * 1e9 - launch,
               "cells": 0.0, "wires": 0.0, "buffers": 0, "inverters": 0, "repeat_ns": 0.0,
               "manhattan": 0.0, "nets": []}
    # Pins alternate: an output pin (driver) then the input pin it reaches.
    for before, after in zip(points, points[1:]):
        delay = (after["arrival"] - before["arrival"]) * 1e9
        if before.get("instance") == after.get("instance") and before.get("instance"):
            figures["cells"] += delay
            if REPEATER.match(after.get("cell", "")):
                figures["repeat_ns"] += delay
                figures["inverters" if "inv" in after["cell"] else "buffers"] += 1
        else:
            figures["wires"] += delay
            distance = (abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])) * 1e6
            figures["manhattan"] += distance
            figures["nets"].append((after.get("net") or before.get("net"), distance))
    figures["data"] = points[-1]["arrival"] * 1e9 - launch
    return figures


# ----------------------------------------------------------------------------
# Routed nets
# ----------------------------------------------------------------------------

def def_unescape(name):
    return name.replace("\\", "")


def routed_nets(def_file, wanted):
    """Per-layer segments of the wanted nets and the SRAM outlines."""
    srams = []
    routes = {}
    units = 1000.0
    die = None
    section = None
    current = None
    layer = None
    last = None
    with open(def_file) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", text)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            if text.startswith("COMPONENTS"):
                section = "components"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if re.match(r"^NETS \d+", text):
                section = "nets"
                continue
            if section == "components" and SRAM in text and text.startswith("- "):
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                srams.append((float(match.group(1)) / units, float(match.group(2)) / units))
            if section != "nets":
                continue
            if text.startswith("- "):
                name = def_unescape(text.split()[1])
                current = name if name in wanted else None
                if current:
                    routes[current] = []
                layer = None
                continue
            if current is None:
                continue
            tokens = text.replace("(", " ( ").replace(")", " ) ").split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW"):
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                elif token == "RECT":
                    index += 7
                elif token == "(" and layer:
                    close = tokens.index(")", index)
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = last[0] if x == "*" else float(x) / units
                    y = last[1] if y == "*" else float(y) / units
                    if last is not None and layer.startswith("met"):
                        routes[current].append((layer, last[0], last[1], x, y))
                    last = (x, y)
                    index = close + 1
                else:
                    index += 1
            if text.endswith(";"):
                current = None
    return srams, routes, die


def sram_geometry(srams, lef, die):
    width = height = None
    for line in open(lef):
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
        if match:
            width, height = float(match.group(1)), float(match.group(2))
            break
    columns = sorted({round(x, 2) for x, _ in srams})
    rows = sorted({round(y, 2) for _, y in srams})
    # Channels between SRAM columns, over the height of each SRAM row
    channels = []
    for left, right in zip(columns, columns[1:]):
        for bottom in rows:
            channels.append((left + width, bottom, right, bottom + height))
    # Strips between the die edge and the outer SRAM columns
    edges = []
    for bottom in rows:
        edges.append((die[0], bottom, columns[0], bottom + height))
        edges.append((columns[-1] + width, bottom, die[2], bottom + height))
    return channels, edges, width, height


def clipped_length(segment, box):
    _, x0, y0, x1, y1 = segment
    left, bottom, right, top = box
    if x0 == x1:
        if not left <= x0 <= right:
            return 0.0
        low, high = sorted((y0, y1))
        return max(0.0, min(high, top) - max(low, bottom))
    if y0 == y1:
        if not bottom <= y0 <= top:
            return 0.0
        low, high = sorted((x0, x1))
        return max(0.0, min(high, right) - max(low, left))
    return 0.0


def net_geometry(segments, channels, edges):
    layers = {}
    channel_um = 0.0
    edge_um = 0.0
    used = set()
    for segment in segments:
        length = abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])
        layers[segment[0]] = layers.get(segment[0], 0.0) + length
        for number, box in enumerate(channels):
            inside = clipped_length(segment, box)
            if inside > 0:
                channel_um += inside
                used.add(number)
        for box in edges:
            edge_um += clipped_length(segment, box)
    return {"length": sum(layers.values()), "layers": layers, "channel_um": channel_um, "channels": used,
            "edge_um": edge_um}


# ----------------------------------------------------------------------------
# Extracted resistance
# ----------------------------------------------------------------------------

def spef_resistance(spef, wanted):
    names = {}
    totals = {}
    current = None
    in_res = False
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                current = names.get(key, def_unescape(key))
                current = current if current in wanted else None
                if current:
                    totals[current] = 0.0
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                current = None
                in_res = False
            elif in_res and current:
                parts = line.split()
                if len(parts) >= 4:
                    totals[current] += float(parts[3])
            elif re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                value = def_unescape(value.strip())
                if value in wanted:
                    names[key] = value
    return totals


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def fmt(value, digits=2):
    if value == ABOVE_REPORT:
        return ">+0.50"
    return "--" if value is None else f"{value:+.{digits}f}" if digits == 2 else f"{value:.{digits}f}"


def short_pin(name):
    name = name.replace("u_core.", "").replace("u_channel.", "")
    return re.sub(r"\$_[A-Z0-9_]+", "", name)


def rst_table(rows, title):
    """The paths as a reStructuredText table, for the run record."""
    columns = ["#", "Endpoint", "Start", "Place", "Global", "Final", "Routed", "Detour", "met3-4",
               "Channel", "Edge", "Repeaters", "Rep. ns"]
    lines = []
    for row in rows:
        layers = dict(item.split(":") for item in row["layers"].split())
        upper = sum(float(layers.get(layer, "0%")[:-1]) for layer in ("met3", "met4"))
        start = short_pin(row["start"]).split(".")[0].split("/")[0]
        lines.append([str(row["number"]), short_pin(row["endpoint"]), start, fmt(row["place"]),
                      fmt(row["groute"]), fmt(row["final"]), f"{row['routed'] / 1000:.2f}",
                      fmt(row["detour"], 2).lstrip("+"), f"{upper:.0f}%", f"{row['channel_um']:.0f}", f"{row['edge_um']:.0f}",
                      f"{row['place_repeaters']:g} / {row['repeaters']:g}" if row["place_repeaters"] is not None
                      else f"-- / {row['repeaters']:g}", f"{row['repeat_ns']:.2f}"])
    widths = [max(len(columns[index]), *(len(line[index]) for line in lines)) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    text = [f".. table:: {title}", "", "   " + rule,
            "   " + "  ".join(column.ljust(width) for column, width in zip(columns, widths)), "   " + rule]
    text += ["   " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)) for line in lines]
    text.append("   " + rule)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Placement, global-route and extracted slack of the worst paths")
    parser.add_argument("build", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--place", default="2_place", help="layout timed as placement (2_place or 3_cts)")
    parser.add_argument("--groute", action="store_true", help="route globally even where the report exists")
    parser.add_argument("--trial", action="append", default=[],
                        help="trial of the placement estimate: 'HLAYER VLAYER CAP_SCALE RES_SCALE [SKEW]'")
    parser.add_argument("--endpoints", type=Path, help="endpoints to follow, one a line, in place of the worst")
    parser.add_argument("--again", action="store_true")
    args = parser.parse_args()

    build, out = args.build, args.out
    final_dir = out / "final"
    chosen = {"PREDICT_ENDPOINTS": str(args.endpoints.resolve())} if args.endpoints else {}
    run_stage(build, "final", final_dir, args.again, {"PREDICT_COUNT": str(args.count), **chosen})
    endpoints = final_dir / "endpoints.txt"
    starts = final_dir / "starts.txt"
    run_stage(build, "place", out / "place", args.again,
              {"PREDICT_ENDPOINTS": str(endpoints), "PREDICT_STARTS": str(starts), "layout": args.place})
    report = build / "reports/4_groute_paths.json"
    if args.groute or not report.exists():
        run_stage(build, "groute", out / "groute", args.again, {"PREDICT_ENDPOINTS": str(endpoints)})
        groute = load_paths(out / "groute")
        groute_full = True
    else:
        groute = groute_paths(report)
        groute_full = False
    trials = {}
    for trial in args.trial:
        tag = "_".join(trial.split()).replace(".", "p")
        fields = trial.split()
        run_stage(build, "place", out / f"trial_{tag}", args.again,
                  {"PREDICT_ENDPOINTS": str(endpoints), "PREDICT_STARTS": str(starts),
                   "PREDICT_WIRE": " ".join(fields[:4]), "PREDICT_SKEW": " ".join(fields[4:]),
                   "layout": args.place})
        trials[trial] = load_paths(out / f"trial_{tag}")

    final = load_paths(final_dir)
    place = load_paths(out / "place")
    same = load_paths(out / "place", "same")
    final_nets = load_nets(final_dir)
    place_nets = load_nets(out / "place")
    order = [line.strip() for line in open(endpoints) if line.strip()]

    # Routed geometry and extracted resistance of the final paths' nets
    summaries = {name: summarize(final[name]) for name in order if name in final}
    wanted = {net for figures in summaries.values() for net, _ in figures["nets"] if net}
    srams, routes, die = routed_nets(build / "5_final.def", wanted)
    channels, edges, width, height = sram_geometry(srams, build / "kit" / f"{SRAM}.lef", die)
    resistance = spef_resistance(build / "5_final_slow.spef", wanted)

    rows = []
    for number, name in enumerate(order, 1):
        if name not in final:
            continue
        figures = summaries[name]
        placed = summarize(place[name]) if name in place else None
        alike = summarize(same[name]) if name in same else None
        worst_slack = placed["slack"] if placed else None
        placed = alike or placed
        routed_global = summarize(groute[name]) if name in groute else None
        length = hpwl = channel_um = edge_um = wire_pf = res_ohm = 0.0
        layers = {}
        used = set()
        for net, _ in figures["nets"]:
            geometry = net_geometry(routes.get(net, []), channels, edges)
            length += geometry["length"]
            channel_um += geometry["channel_um"]
            edge_um += geometry["edge_um"]
            used |= geometry["channels"]
            for layer, value in geometry["layers"].items():
                layers[layer] = layers.get(layer, 0.0) + value
            info = final_nets.get(net)
            if info:
                hpwl += info["hpwl"]
                wire_pf += info["wire_pf"]
            res_ohm += resistance.get(net, 0.0)
        estimate_um = None
        if placed:
            estimate_pf = sum(place_nets[net]["wire_pf"] for net, _ in placed["nets"] if net in place_nets)
            estimate_um = estimate_pf / ESTIMATE_CAP
        row = {
            "number": number, "endpoint": name, "start": figures["start"],
            "place": worst_slack,
            "place_same": placed["slack"] if placed else None,
            "groute": routed_global["slack"] if routed_global else (None if groute_full else ABOVE_REPORT),
            "final": figures["slack"],
            "skew": figures["capture"] - figures["launch"] + figures["crpr"],
            "place_skew": (placed["capture"] - placed["launch"] + placed["crpr"]) if placed else None,
            "data": figures["data"], "place_data": placed["data"] if placed else None,
            "wires": figures["wires"], "place_wires": placed["wires"] if placed else None,
            "cells": figures["cells"], "place_cells": placed["cells"] if placed else None,
            "clock_to_q": figures["clock_to_q"], "place_clock_to_q": placed["clock_to_q"] if placed else None,
            "repeaters": figures["buffers"] + figures["inverters"] / 2.0,
            "buffers": figures["buffers"], "inverters": figures["inverters"], "repeat_ns": figures["repeat_ns"],
            "place_repeaters": (placed["buffers"] + placed["inverters"] / 2.0) if placed else None,
            "place_repeat_ns": placed["repeat_ns"] if placed else None,
            "manhattan": figures["manhattan"], "hpwl": hpwl, "routed": length,
            "detour": length / hpwl if hpwl else None,
            "estimate_um": estimate_um, "place_manhattan": placed["manhattan"] if placed else None,
            "layers": " ".join(f"{layer}:{value / max(length, 1):.0%}" for layer, value in sorted(layers.items())),
            "channel_um": channel_um, "channels": len(used), "edge_um": edge_um,
            "cap_per_um": wire_pf / length * 1e3 if length else None,
            "res_per_um": res_ohm / length if length else None,
        }
        for trial, paths in trials.items():
            row[f"trial {trial}"] = paths[name]["slack"] * 1e9 if name in paths else None
        rows.append(row)

    (out / "table.rst").write_text(rst_table(rows, f"Worst setup endpoints of {build.name}"))
    with open(out / "paths.tsv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()), delimiter="\t")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in row.items()})

    print(f"SRAM columns at {sorted({round(x, 1) for x, _ in srams})}, {width} x {height} um, "
          f"{len(channels)} channel boxes")
    header = (f"{'#':>2} {'place':>6} {'groute':>6} {'final':>6} {'skew':>6} {'wire_p':>6} {'wire_f':>6} "
              f"{'rep_p':>5} {'rep_f':>5} {'rep_ns':>6} {'manh':>6} {'est':>6} {'routed':>6} {'detour':>6} "
              f"{'chan':>5} {'fF/um':>5} {'ohm/um':>6}  layers")
    print(header)
    for row in rows:
        print(f"{row['number']:>2} {fmt(row['place']):>6} {fmt(row['groute']):>6} {fmt(row['final']):>6} "
              f"{fmt(row['skew']):>6} {fmt(row['place_wires'], 3):>6} {fmt(row['wires'], 3):>6} "
              f"{fmt(row['place_repeaters'], 1):>5} {fmt(row['repeaters'], 1):>5} {fmt(row['repeat_ns'], 2):>6} "
              f"{row['manhattan']:6.0f} {fmt(row['estimate_um'], 0):>6} {row['routed']:6.0f} "
              f"{fmt(row['detour'], 2):>6} {row['channel_um']:5.0f} {fmt(row['cap_per_um'], 3):>5} "
              f"{fmt(row['res_per_um'], 3):>6}  {row['layers']}")
        print(f"   {row['endpoint']}  from {row['start']}")
        for trial in trials:
            print(f"   trial {trial}: {fmt(row[f'trial {trial}'])}")

    # Where the slack went between placement and extraction, in ns
    print("\n #  same-start  change   skew  clock-q  repeat  wires  other cells  setup")
    for row in rows:
        if row["place"] is None:
            continue
        change = row["final"] - row["place_same"]
        skew = row["skew"] - row["place_skew"]
        repeat = -(row["repeat_ns"] - row["place_repeat_ns"])
        wires = -(row["wires"] - row["place_wires"])
        cells = -((row["cells"] - row["repeat_ns"]) - (row["place_cells"] - row["place_repeat_ns"]))
        clock_q = -(row["clock_to_q"] - row["place_clock_to_q"])
        rest = change - skew - clock_q - repeat - wires - cells
        print(f"{row['number']:>2} {row['place_same']:+11.2f} {change:+7.2f} {skew:+6.2f} {clock_q:+8.2f} {repeat:+7.2f} "
              f"{wires:+6.2f} {cells:+12.2f} {rest:+6.2f}")


if __name__ == "__main__":
    main()
