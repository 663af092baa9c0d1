#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan targets held against the placed DEF
# ============================================================================

import argparse
import fnmatch
import math
import re
import subprocess
import sys
from pathlib import Path

METALS = ("met1", "met2", "met3", "met4")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    """Evaluate the settings file in tclsh and return its variables."""
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info vars]] {\n"
              "    if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive"
              " tcl_library tcl_patchLevel tcl_version tcl_pkgPath auto_path errorCode errorInfo}} continue\n"
              "    puts \"$name\\t[set $name]\"\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef(paths):
    """Macro sizes and classes by name."""
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                macros[name] = {"class": words[0], "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    """Die, rows, components, pins, blockages and signal wire layers."""
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y = float(match.group(2)) / scale, float(match.group(3)) / scale
        count, step = int(match.group(5)), float(match.group(7)) / scale
        rows.append((x, y, x + count * step))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[name] = (master, status, float(x) / scale, float(y) / scale, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components[name] = (master, "UNPLACED", None, None, None)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and "USE SIGNAL" in entry and layer and place:
            pins[name.group(1).replace("\\", "")] = (
                layer.group(1), float(place.group(1)) / scale, float(place.group(2)) / scale)
        elif name and "USE SIGNAL" in entry:
            pins[name.group(1).replace("\\", "")] = (None, None, None)

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" in entry and "SOFT" in entry:
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if box:
                blockages.append([float(v) / scale for v in box.groups()])

    wire_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section.group(1)))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "wire_layers": wire_layers}


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def box_of(component, macros):
    master, _, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def covered(region, boxes, tolerance=1.0):
    area = (region[2] - region[0]) * (region[3] - region[1])
    return sum(overlap(region, box) for box in boxes) >= area - tolerance


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        self.failed += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<26} {detail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lef(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    report = Report()

    sram = settings["sram_master"]
    halo = float(settings["macro_halo"])
    rows = floorplan["rows"]
    row_height = macros[settings["site_name"]]["size"][1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    core_w, core_h = core[2] - core[0], core[3] - core[1]

    # Outline
    cell_area = 0.0
    for master, *_ in floorplan["components"].values():
        kind = macros.get(master, {}).get("class", "")
        if "WELLTAP" in kind or "ENDCAP" in kind:
            continue
        width, height = macros[master]["size"]
        cell_area += width * height
    utilization = cell_area / (core_w * core_h)
    target = float(settings["core_utilization"])
    report.check("utilization", abs(utilization - target) <= 0.01,
                 f"{utilization:.3f} at the floorplan, target {target:.2f}")
    aspect = core_w / core_h
    target = float(settings["aspect_ratio"])
    report.check("aspect ratio", abs(aspect / target - 1) <= 0.01,
                 f"{aspect:.3f} ({core_w:.1f} x {core_h:.1f} um), target {target}")

    # Macros
    components = placed["components"]
    srams = {name: c for name, c in components.items() if c[0] == sram}
    report.check("SRAMs placed", bool(srams) and all(c[1] in ("FIXED", "FIRM", "PLACED") for c in srams.values()),
                 f"{len(srams)} of {sram}")
    if not srams:
        sys.exit(1)
    bad = [n for n, c in srams.items() if c[4] != "N"]
    report.check("SRAM orientation R0", not bad, ", ".join(bad) or "all N")

    boxes = {name: box_of(c, macros) for name, c in srams.items()}
    tile_rows = int(settings["tile_rows"])
    columns = math.ceil(len(srams) / tile_rows)
    row_ys = sorted({round(b[1], 2) for b in boxes.values()})
    column_xs = sorted({round(b[0], 2) for b in boxes.values()})
    report.check("tile array", len(row_ys) == min(tile_rows, len(srams)) and len(column_xs) == columns,
                 f"{len(row_ys)} rows x {len(column_xs)} columns, planned {tile_rows} x {columns}")

    width = macros[sram]["size"][0]
    gaps = [b - a - width for a, b in zip(column_xs, column_xs[1:])]
    east_gap = core[2] - column_xs[-1] - width
    if east_gap > 0.01:
        gaps.append(east_gap)
    least = min(gaps) if gaps else float("inf")
    report.check("channels", least >= float(settings["channel_min"]),
                 f"narrowest {least:.1f} um, least {settings['channel_min']} um")

    inside = all(core[0] - 0.01 <= b[0] and b[2] <= core[2] + 0.01 and core[1] - 0.01 <= b[1]
                 and b[3] <= core[3] + 0.01 for b in boxes.values())
    clash = [(a, b) for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b]) > 0]
    report.check("macros inside, apart", inside and not clash, f"{len(clash)} overlaps")

    pitch, offset = float(settings["sram_top_pitch"]), float(settings["sram_top_offset"])
    off_grid = []
    for name, b in boxes.items():
        phase = (b[3] - offset) / pitch
        if abs(phase - round(phase)) * pitch > 0.01 and abs(b[3] - core[3]) > 0.01:
            off_grid.append(name)
    report.check("SRAM top edges", not off_grid,
                 f"{len(boxes) - len(off_grid)} of {len(boxes)} at {offset} um above a multiple of {pitch} um")

    # Keep-outs
    intruders = []
    for name, c in components.items():
        if c[0] == sram or c[1] == "UNPLACED" or c[0] not in macros:
            continue
        cell = box_of(c, macros)
        for b in boxes.values():
            keep_out = (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
            if overlap(cell, keep_out) > 1e-6:
                intruders.append(name)
                break
    report.check("halos", not intruders,
                 f"{len(intruders)} cells within {halo} um of an SRAM" + (f", first {intruders[0]}" if intruders else ""))

    channels = []
    for b in boxes.values():
        right = min([o[0] for o in boxes.values() if o[0] > b[2] and abs(o[1] - b[1]) < 1.0] + [core[2]])
        if right - b[2] > 2 * halo + 1.0:
            channels.append((b[2] + halo, b[1], right - halo, b[3]))
    open_channels = [c for c in channels if not covered(c, placed["blockages"])]
    report.check("channel blockages", not open_channels,
                 f"{len(channels) - len(open_channels)} of {len(channels)} channels under soft blockages")

    unplaced = [n for n, c in components.items() if c[1] == "UNPLACED"]
    report.check("cells placed", not unplaced, f"{len(unplaced)} unplaced")

    # Tile logic density
    limit = float(settings["logic_density_max"])
    worst = 0.0
    for b in boxes.values():
        below = [o[3] + halo for o in boxes.values() if o[3] <= b[1] and abs(o[0] - b[0]) < 1.0]
        lower = max(below) if below else core[1]
        right = min([o[0] for o in boxes.values() if o[0] > b[2] and abs(o[1] - b[1]) < 1.0] + [core[2]])
        region = (b[0], lower, right, b[1] - halo)
        area = 0.0
        for name, c in components.items():
            if c[1] == "UNPLACED" or c[0] == sram or c[0] not in macros:
                continue
            area += overlap(box_of(c, macros), region)
        worst = max(worst, area / ((region[2] - region[0]) * (region[3] - region[1])))
    report.check("tile logic density", worst <= limit, f"densest tile row {worst:.2f}, limit {limit}")

    # Pins
    die = placed["die"]
    span = float(settings["pin_corner_span"])
    edges = {"west": "pins_west", "north": "pins_north", "south": "pins_south", "east": "pins_east",
             "southwest": "pins_southwest", "south west end": "pins_south_west"}
    for edge, key in edges.items():
        patterns = settings[key].split()
        names = [p for p in placed["pins"] if any(fnmatch.fnmatchcase(p, pattern) for pattern in patterns)]
        wrong = []
        for name in names:
            layer, x, y = placed["pins"][name]
            if x is None:
                wrong.append(name)
                continue
            on = {"west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0,
                  "south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0}
            if edge == "southwest":
                ok = on["south"] and x <= core[0] + span or on["west"] and y <= core[1] + span
            elif edge == "south west end":
                ok = on["south"] and x <= core[0] + 2 * span
            else:
                ok = on[edge]
            if not ok:
                wrong.append(name)
        report.check(f"pins {edge}", names and not wrong,
                     f"{len(names) - len(wrong)} of {len(names)} on their edge" + (f", first off {wrong[0]}" if wrong else ""))

    # Layers
    low, high = settings["signal_layers"].split("-")
    allowed = METALS[METALS.index(low):METALS.index(high) + 1] if high in METALS else ()
    pin_layers = {p[0] for p in placed["pins"].values() if p[0]}
    metal = {layer for layer in placed["wire_layers"] if layer.startswith("met")}
    report.check("signal layers", settings["signal_layers"] == "met1-met4" and pin_layers <= set(allowed)
                 and metal <= set(allowed),
                 f"setting {settings['signal_layers']}, pins on {', '.join(sorted(pin_layers))}")

    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
