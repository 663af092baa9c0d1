#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan rules of a level held against its DEFs
# ============================================================================

import argparse
import fnmatch
import json
import math
import re
import subprocess
import sys
from pathlib import Path

METALS           = ("met1", "met2", "met3", "met4")
SCAN_SPREAD_MAX  = 0.05
TOLERANCE        = 0.01


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    """Evaluate the settings file in tclsh and return its variables."""
    # tclsh reads a script on its input command by command and goes on after
    # an error, so the source is caught to make a broken file fail.
    script = (f"if {{[catch {{source {{{path}}}}} message]}} {{ puts stderr $message; exit 1 }}\n"
              "foreach name [lsort [info vars]] {\n"
              "    if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive"
              " tcl_library tcl_patchLevel tcl_version tcl_pkgPath auto_path errorCode errorInfo}} continue\n"
              "    puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"settings {path}: {result.stderr.strip() or 'tclsh failed'}")
    settings = {}
    for line in result.stdout.splitlines():
        name, tab, value = line.partition("\t")
        if not tab:
            raise InputError(f"settings {path}: unparsed line '{line}'")
        settings[name] = value
    return settings


def read_lef(paths):
    """Macro and site sizes, classes and pins, and routing layers in order."""
    macros = {}
    layers = []
    for path in paths:
        name = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                macros[name] = {"class": words[0], "size": (0.0, 0.0), "pins": set()}
            elif words[0] == "LAYER" and len(words) == 2 and name is None:
                layer = {"name": words[1], "type": None, "direction": None, "pitch": None}
            elif layer and words[0] == "TYPE":
                layer["type"] = words[1]
            elif layer and words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif layer and words[0] == "PITCH":
                layer["pitch"] = float(words[1])
            elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer["name"]:
                if layer["type"] == "ROUTING" and all(layer.values()):
                    layers.append(layer)
                layer = None
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN" and len(words) == 2:
                macros[name]["pins"].add(words[1])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros, layers


def section(text, title, path, required=True):
    found = re.search(rf"^{title} \d+ ;(.*?)^END {title}", text, re.S | re.M)
    if not found and required:
        raise InputError(f"{path}: no complete {title} section")
    return found.group(1) if found else ""


def read_def(path):
    """Design, die, rows, components, pins, blockages and nets."""
    text = Path(path).read_text()
    if not re.search(r"^END DESIGN", text, re.M):
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not (design and units and die):
        raise InputError(f"{path}: no DESIGN, UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [float(v) / scale for v in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y = float(match.group(2)) / scale, float(match.group(3)) / scale
        count, step = int(match.group(5)), float(match.group(7)) / scale
        rows.append((x, y, x + count * step))
    if not rows:
        raise InputError(f"{path}: no ROW")

    components = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[name] = (master, status, float(x) / scale, float(y) / scale, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components[name] = (master, "UNPLACED", None, None, None)
        elif entry.strip():
            raise InputError(f"{path}: unparsed component '{entry.strip()[:60]}'")

    pins = {}
    for entry in section(text, "PINS", path).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and "USE SIGNAL" in entry and layer and place:
            pins[name.group(1).replace("\\", "")] = (
                layer.group(1), float(place.group(1)) / scale, float(place.group(2)) / scale)
        elif name and "USE SIGNAL" in entry:
            pins[name.group(1).replace("\\", "")] = (None, None, None)

    blockages = []
    for entry in section(text, "BLOCKAGES", path, required=False).split(";"):
        if "PLACEMENT" in entry and "SOFT" in entry:
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if box:
                blockages.append([float(v) / scale for v in box.groups()])

    nets = section(text, "NETS", path)
    wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets))
    return {"design": design.group(1), "die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets, "wire_layers": wire_layers}


def signal_nets(nets):
    """Instance ends of every signal net, without the port ends."""
    for entry in nets.split(";"):
        if not entry.strip():
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) != "SIGNAL":
            continue
        yield [inst for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry) if inst != "PIN"]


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


def area_in(region, cells):
    return sum(overlap(cell, region) for cell in cells)


def snap(value, step):
    return math.floor(value / step + 0.5) * step


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def layer_range(text, layers):
    """Routing layers from the low to the high end of a range such as met1-met4."""
    names = [layer["name"] for layer in layers]
    low, _, high = text.partition("-")
    if low not in names or high not in names or names.index(low) > names.index(high):
        raise InputError(f"layer range '{text}' is not one of the tech LEF's routing layers")
    return layers[names.index(low):names.index(high) + 1]


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def derive(settings, macros, layers, floorplan):
    """Outline, column, strip and row sizes by the rules of the floorplan script."""
    sram = settings["sram_master"]
    sram_w, sram_h = macros[sram]["size"]
    site_w, row_h = macros[settings["site_name"]]["size"]
    channel_pattern = settings["channel_pattern"]
    west_patterns = settings["west_patterns"].split()
    north_patterns = settings["north_patterns"].split()

    # Cell areas by unit. A cell that matches two west patterns counts once
    # here, where the floorplan script adds it twice; the difference is a
    # few synchronizer flops.
    srams = 0
    cell_area = west_area = north_area = tile_area = 0.0
    for name, (master, *_) in floorplan["components"].items():
        if master == sram:
            srams += 1
            continue
        if master == settings["tap_master"]:
            continue
        width, height = macros[master]["size"]
        area = width * height
        cell_area += area
        if matches(name, west_patterns):
            west_area += area
        if matches(name, north_patterns):
            north_area += area
        if fnmatch.fnmatchcase(name, channel_pattern):
            tile_area += area
    if srams == 0:
        raise InputError(f"no {sram} in the floorplan")
    tile_area /= srams
    netlist_area = cell_area

    # A frozen outline scales the unit areas with it
    if settings["frozen_cell_area"]:
        scale = float(settings["frozen_cell_area"]) / cell_area
        west_area *= scale
        north_area *= scale
        tile_area *= scale
        cell_area = float(settings["frozen_cell_area"])

    # Outline
    utilization = float(settings["core_utilization"])
    aspect = float(settings["aspect_ratio"])
    core_area = (cell_area + srams * sram_w * sram_h) / utilization
    core_w = snap(math.sqrt(core_area * aspect), site_w)
    core_h = snap(core_w / aspect, row_h)

    # Buses between the channels and the shared units
    west_buses = north_buses = 0
    for ends in signal_nets(floorplan["nets"]):
        kinds = set()
        for name in ends:
            kind = "west"
            if fnmatch.fnmatchcase(name, channel_pattern):
                kind = "channel"
            if matches(name, north_patterns):
                kind = "north"
            kinds.add(kind)
        north_buses += {"channel", "north"} <= kinds
        west_buses += {"channel", "west"} <= kinds
    signal = layer_range(settings["signal_layers"], layers)
    share = float(settings["route_share"])
    tracks = {direction: sum(1.0 / layer["pitch"] for layer in signal if layer["direction"] == direction)
              for direction in ("HORIZONTAL", "VERTICAL")}

    # Tile array
    rows = int(settings["tile_rows"])
    columns = math.ceil(srams / rows)
    west_terms = {"minimum": float(settings["west_min_width"]),
                  "cells": west_area / (float(settings["west_density"]) * core_h),
                  "buses": west_buses / 2.0 / (tracks["VERTICAL"] * share)}
    west_w = snap(max(west_terms.values()), site_w)
    channel_w = (core_w - west_w - columns * sram_w) / columns
    channel_w = math.floor(channel_w / site_w) * site_w
    north_terms = {"minimum": float(settings["north_min_height"]),
                   "cells": north_area / (float(settings["north_density"]) * (core_w - west_w)),
                   "buses": north_buses / 2.0 / (tracks["HORIZONTAL"] * share)}
    north_h = max(north_terms.values())
    band = sram_h + 2 * float(settings["macro_halo"])
    logic_h = (core_h - north_h - rows * band) / rows

    return {"srams": srams, "columns": columns, "netlist_area": netlist_area, "cell_area": cell_area,
            "west_area": west_area, "north_area": north_area, "tile_area": tile_area,
            "west_buses": west_buses, "north_buses": north_buses,
            "core_w": core_w, "core_h": core_h, "west_w": west_w, "west_terms": west_terms,
            "channel_w": channel_w, "north_h": north_h, "north_terms": north_terms, "logic_h": logic_h}


def governing(terms):
    return max(terms, key=terms.get)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    # A miss counts unless signoff/pending lists it as LEVEL_floorplan_NAME,
    # with the check's name in words joined by underscores.
    def __init__(self, pending=(), level=""):
        self.failed = 0
        self.pending = set(pending)
        self.level = level
        self.used = set()

    def key(self, name):
        return f"{self.level}_floorplan_{name.replace(' ', '_').replace('-', '_')}"

    def check(self, name, passed, detail):
        key = self.key(name)
        if not passed and key in self.pending:
            self.used.add(key)
            print(f"PENDING {name:<24} {detail} (listed as {key})")
            return
        self.failed += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<26} {detail}")

    def finish(self):
        prefix = f"{self.level}_floorplan_"
        for key in sorted(self.pending - self.used):
            if key.startswith(prefix):
                self.check(f"pending row {key}", False, "listed in signoff/pending, but no check misses")


class Layout:
    """Inputs and the measures that several checks share."""

    def __init__(self, settings, macros, layers, floorplan, placed, chains):
        self.settings = settings
        self.macros = macros
        self.layers = layers
        self.floorplan = floorplan
        self.placed = placed
        self.chains = chains

        self.sram = settings["sram_master"]
        self.halo = float(settings["macro_halo"])
        rows = floorplan["rows"]
        row_height = macros[settings["site_name"]]["size"][1]
        self.core = (min(r[0] for r in rows), min(r[1] for r in rows),
                     max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
        self.core_w = self.core[2] - self.core[0]
        self.core_h = self.core[3] - self.core[1]

        components = placed["components"]
        self.srams = {name: c for name, c in components.items() if c[0] == self.sram}
        self.boxes = {name: box_of(c, macros) for name, c in self.srams.items()
                      if c[1] != "UNPLACED" and c[4] is not None}
        self.cells = [box_of(c, macros) for c in components.values()
                      if c[1] != "UNPLACED" and c[0] != self.sram and c[0] in macros]
        self.column_xs = sorted({round(b[0], 2) for b in self.boxes.values()})
        self.row_ys = sorted({round(b[1], 2) for b in self.boxes.values()})
        self._plan = None

    @property
    def plan(self):
        if self._plan is None:
            self._plan = derive(self.settings, self.macros, self.layers, self.floorplan)
        return self._plan

    def right_of(self, box):
        return min([o[0] for o in self.boxes.values() if o[0] > box[2] and abs(o[1] - box[1]) < 1.0]
                   + [self.core[2]])

    def west_w(self):
        return min(self.column_xs) - self.core[0]

    def top_row_top(self):
        return max(b[3] for b in self.boxes.values())

    def tile_regions(self):
        regions = []
        for b in self.boxes.values():
            below = [o[3] + self.halo for o in self.boxes.values() if o[3] <= b[1] and abs(o[0] - b[0]) < 1.0]
            lower = max(below) if below else self.core[1]
            regions.append((b[0], lower, self.right_of(b), b[1] - self.halo))
        return regions


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_level(layout, report):
    settings = layout.settings
    top = settings["design_top"]
    designs = {layout.floorplan["design"], layout.placed["design"]}
    report.check("level", designs == {top}, f"DEFs of {', '.join(sorted(designs))}, settings of {top}")

    names = [n for n, c in layout.floorplan["components"].items() if c[0] != settings["tap_master"]]
    patterns = [settings["channel_pattern"]] + settings["west_patterns"].split() + settings["north_patterns"].split()
    idle = [p for p in patterns if not any(fnmatch.fnmatchcase(n, p) for n in names)]
    outside = [n for n in layout.srams if not fnmatch.fnmatchcase(n, settings["channel_pattern"])]
    report.check("unit patterns", not idle and not outside,
                 f"{len(patterns) - len(idle)} of {len(patterns)} match cells"
                 + (f", none for {idle[0]}" if idle else "")
                 + (f", SRAM {outside[0]} outside {settings['channel_pattern']}" if outside else ""))


def check_outline(layout, report):
    settings, macros, plan = layout.settings, layout.macros, layout.plan
    core, core_w, core_h = layout.core, layout.core_w, layout.core_h

    report.check("core size", abs(core_w - plan["core_w"]) <= TOLERANCE and abs(core_h - plan["core_h"]) <= TOLERANCE,
                 f"{core_w:.2f} x {core_h:.2f} um, rule {plan['core_w']:.2f} x {plan['core_h']:.2f} um")

    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    die = layout.floorplan["die"]
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    report.check("die size", all(abs(m - t) <= TOLERANCE for m, t in zip(margins, (margin_x, margin_y) * 2))
                 and layout.placed["die"] == die,
                 f"{die_w:.2f} x {die_h:.2f} um ({die_w * die_h / 1e6:.3f} mm2), margins "
                 f"{', '.join(f'{m:.2f}' for m in margins)} um (west, south, east, north), "
                 f"rule {margin_x} and {margin_y} um")

    aspect = core_w / core_h
    target = float(settings["aspect_ratio"])
    report.check("aspect ratio", abs(aspect / target - 1) <= 0.01,
                 f"{aspect:.3f} ({core_w:.1f} x {core_h:.1f} um), target {target}")

    cell_area = 0.0
    for master, *_ in layout.floorplan["components"].values():
        kind = macros.get(master, {}).get("class", "")
        if "WELLTAP" in kind or "ENDCAP" in kind:
            continue
        width, height = macros[master]["size"]
        cell_area += width * height
    utilization = cell_area / (core_w * core_h)
    target = float(settings["core_utilization"])
    report.check("utilization", abs(utilization - target) <= 0.01,
                 f"{utilization:.3f} at the floorplan, target {target:.2f}")

    sram_w, sram_h = macros[layout.sram]["size"]
    macro_area = plan["srams"] * sram_w * sram_h
    frozen = (plan["cell_area"] + macro_area) / (core_w * core_h)
    source = "frozen" if settings["frozen_cell_area"] else "netlist"
    report.check("utilization of the outline", abs(frozen - target) <= 0.005,
                 f"{frozen:.4f} of {plan['cell_area']:.0f} um2 cells ({source}) and {plan['srams']} SRAMs, "
                 f"target {target:.2f}")

    placed_area = 0.0
    for master, status, *_ in layout.placed["components"].values():
        kind = macros.get(master, {}).get("class", "")
        if status == "UNPLACED" or master == layout.sram or "WELLTAP" in kind or "ENDCAP" in kind:
            continue
        width, height = macros[master]["size"]
        placed_area += width * height
    placed = (placed_area + macro_area) / (core_w * core_h)
    growth = placed_area / plan["netlist_area"] - 1
    limit = target + float(settings["density_margin"])
    report.check("placed utilization", placed <= limit,
                 f"{placed:.3f} with {placed_area:.0f} um2 of cells ({growth:+.1%} against the netlist), "
                 f"limit {limit:.2f}")


def check_macros(layout, report):
    settings, macros, boxes, core = layout.settings, layout.macros, layout.boxes, layout.core
    srams = layout.srams
    planned = sum(c[0] == layout.sram for c in layout.floorplan["components"].values())
    report.check("SRAMs placed", bool(srams) and all(c[1] in ("FIXED", "FIRM", "PLACED") for c in srams.values())
                 and len(srams) == planned,
                 f"{len(srams)} of {layout.sram}, {planned} in the floorplan")
    if not boxes:
        raise InputError("no placed SRAM")
    bad = [n for n, c in srams.items() if c[4] != "N"]
    report.check("SRAM orientation R0", not bad, ", ".join(bad) or "all N")

    tile_rows = int(settings["tile_rows"])
    columns = math.ceil(len(srams) / tile_rows)
    row_ys, column_xs = layout.row_ys, layout.column_xs
    report.check("tile array", len(row_ys) == min(tile_rows, len(srams)) and len(column_xs) == columns,
                 f"{len(row_ys)} rows x {len(column_xs)} columns, planned {tile_rows} x {columns}")

    core_path = settings["core_path"]
    misplaced = []
    for name, b in boxes.items():
        unit = name.replace("\\", "")
        if core_path and unit.startswith(core_path):
            unit = unit[len(core_path):]
        number = re.search(r"\d+", unit.split(".")[0])
        if not number:
            misplaced.append(name)
            continue
        channel = int(number.group())
        row, column = divmod(channel, columns)
        if row >= len(row_ys) or column >= len(column_xs) \
                or abs(b[1] - row_ys[row]) > 1.0 or abs(b[0] - column_xs[column]) > 1.0:
            misplaced.append(name)
    report.check("tile order", not misplaced,
                 f"{len(boxes) - len(misplaced)} of {len(boxes)} channels in row k / {columns}, column k mod {columns}"
                 + (f", first off {misplaced[0]}" if misplaced else ""))

    width = macros[layout.sram]["size"][0]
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


def check_sizes(layout, report):
    settings, plan, core, boxes = layout.settings, layout.plan, layout.core, layout.boxes
    halo = layout.halo
    sram_w = layout.macros[layout.sram]["size"][0]

    west_w = layout.west_w()
    terms = plan["west_terms"]
    report.check("west column", abs(west_w - plan["west_w"]) <= TOLERANCE,
                 f"{west_w:.2f} um, rule {plan['west_w']:.2f} um by {governing(terms)} "
                 f"(minimum {terms['minimum']:.1f}, cells {terms['cells']:.1f}, "
                 f"{plan['west_buses']} buses {terms['buses']:.1f})")

    column_xs = layout.column_xs
    inner = [b - a - sram_w for a, b in zip(column_xs, column_xs[1:])]
    east = core[2] - column_xs[-1] - sram_w
    wrong = [g for g in inner if abs(g - plan["channel_w"]) > TOLERANCE]
    east_ok = east <= TOLERANCE or east >= plan["channel_w"] - TOLERANCE
    report.check("channel widths", not wrong and east_ok,
                 f"{', '.join(f'{g:.2f}' for g in inner) or 'no inner'} um, east {east:.2f} um, "
                 f"rule {plan['channel_w']:.2f} um")

    # SRAM tops are moved to the pin grid, by half its pitch at most, so
    # each measured height may differ from the rule by that much per end.
    pitch = float(settings["sram_top_pitch"])
    north_h = core[3] - layout.top_row_top() - halo
    terms = plan["north_terms"]
    report.check("north strip", abs(north_h - plan["north_h"]) <= pitch / 2 + TOLERANCE,
                 f"{north_h:.2f} um, rule {plan['north_h']:.2f} um by {governing(terms)} "
                 f"(minimum {terms['minimum']:.1f}, cells {terms['cells']:.1f}, "
                 f"{plan['north_buses']} buses {terms['buses']:.1f})")

    heights = []
    lower = core[1]
    for y in layout.row_ys:
        heights.append(y - halo - lower)
        tops = [b[3] for b in boxes.values() if abs(b[1] - y) < 1.0]
        lower = max(tops) + halo
    off = [h for h in heights if abs(h - plan["logic_h"]) > pitch + TOLERANCE]
    report.check("logic rows", not off,
                 f"{', '.join(f'{h:.2f}' for h in heights)} um from the south, rule {plan['logic_h']:.2f} um")

    # Every band of rows between a keep-out and the core edge or the next
    # keep-out must hold a tap cell, or the SRAM sits flush with the edge.
    least_height = float(settings["row_min_height"])
    bands = []
    for name, b in boxes.items():
        keep = (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
        sides = {
            "north": (core[3] - b[3], min([o[1] - halo for o in boxes.values()
                                          if o[1] >= b[3] and o[0] < b[2] and o[2] > b[0]] + [core[3]]) - keep[3]),
            "south": (b[1] - core[1], keep[1] - max([o[3] + halo for o in boxes.values()
                                                    if o[3] <= b[1] and o[0] < b[2] and o[2] > b[0]] + [core[1]])),
            "east": (core[2] - b[2], min([o[0] - halo for o in boxes.values()
                                         if o[0] >= b[2] and o[1] < b[3] and o[3] > b[1]] + [core[2]]) - keep[2]),
            "west": (b[0] - core[0], keep[0] - max([o[2] + halo for o in boxes.values()
                                                   if o[2] <= b[0] and o[1] < b[3] and o[3] > b[1]] + [core[0]])),
        }
        for side, (to_edge, room) in sides.items():
            if to_edge > TOLERANCE and room > TOLERANCE:
                bands.append((room, f"{side} of {name}"))
    low = [band for band in bands if band[0] < least_height - TOLERANCE]
    narrowest = min(bands) if bands else (float("inf"), "none")
    report.check("row heights", not low,
                 f"lowest band {narrowest[0]:.2f} um ({narrowest[1]}), least {least_height} um")


def check_keep_outs(layout, report):
    halo, boxes, core = layout.halo, layout.boxes, layout.core
    components = layout.placed["components"]

    intruders = []
    for name, c in components.items():
        if c[0] == layout.sram or c[1] == "UNPLACED" or c[0] not in layout.macros:
            continue
        cell = box_of(c, layout.macros)
        for b in boxes.values():
            keep_out = (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
            if overlap(cell, keep_out) > 1e-6:
                intruders.append(name)
                break
    report.check("halos", not intruders,
                 f"{len(intruders)} cells within {halo} um of an SRAM" + (f", first {intruders[0]}" if intruders else ""))

    channels = []
    for b in boxes.values():
        right = layout.right_of(b)
        if right - b[2] > 2 * halo + 1.0:
            channels.append((b[2] + halo, b[1], right - halo, b[3]))
    open_channels = [c for c in channels if not covered(c, layout.placed["blockages"])]
    report.check("channel blockages", not open_channels,
                 f"{len(channels) - len(open_channels)} of {len(channels)} channels under soft blockages")

    unplaced = [n for n, c in components.items() if c[1] == "UNPLACED"]
    report.check("cells placed", not unplaced, f"{len(unplaced)} unplaced")


def check_density(layout, report):
    settings, plan, core = layout.settings, layout.plan, layout.core

    limit = float(settings["logic_density_max"])
    regions = layout.tile_regions()
    planned = max(plan["tile_area"] / ((r[2] - r[0]) * (r[3] - r[1])) for r in regions)
    report.check("tile logic, planned", planned <= limit,
                 f"{planned:.2f} in the smallest tile row by {plan['tile_area']:.0f} um2 a channel, limit {limit}")

    worst = 0.0
    for region in regions:
        worst = max(worst, area_in(region, layout.cells) / ((region[2] - region[0]) * (region[3] - region[1])))
    report.check("tile logic density", worst <= limit, f"densest tile row {worst:.2f}, limit {limit}")

    # The rule sizes the west column and the north strip from the unit
    # areas. Cells that placement adds are shown but not judged, since the
    # rule keeps no room for them. The column width is rounded to the site
    # and the strip moves with the SRAM tops, so each may fall short by half
    # a step.
    pitch = float(settings["sram_top_pitch"])
    site_w = layout.macros[settings["site_name"]]["size"][0]
    west_w = layout.west_w()
    north_h = core[3] - layout.top_row_top() - layout.halo
    west = (core[0], core[1], core[0] + west_w, core[3])
    north = (west[2], core[3] - north_h, core[2], core[3])
    for name, region, key, size, allowance in (
            ("west column density", west, "west", west_w, site_w / 2),
            ("north strip density", north, "north", north_h, pitch / 2)):
        limit = float(settings[f"{key}_density"])
        width, height = region[2] - region[0], region[3] - region[1]
        length = height if key == "west" else width
        needed = plan[f"{key}_area"] / (limit * length)
        planned = plan[f"{key}_area"] / (width * height)
        placed = area_in(region, layout.cells) / (width * height)
        report.check(name, needed <= size + allowance + TOLERANCE,
                     f"{planned:.2f} planned, {placed:.2f} placed, limit {limit}, "
                     f"cells need {needed:.1f} of {size:.1f} um")


def check_pins(layout, report):
    settings, core = layout.settings, layout.core
    pins = layout.placed["pins"]
    die = layout.placed["die"]
    span = float(settings["pin_corner_span"])
    edges = {"west": "pins_west", "north": "pins_north", "south": "pins_south", "east": "pins_east",
             "southwest": "pins_southwest", "south west end": "pins_south_west"}
    grouped = set()
    for edge, key in edges.items():
        patterns = settings[key].split()
        names = [p for p in pins if matches(p, patterns)]
        grouped.update(names)
        wrong = []
        for name in names:
            layer, x, y = pins[name]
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

    loose = sorted(set(pins) - grouped)
    report.check("pins by interface", not loose,
                 f"{len(pins) - len(loose)} of {len(pins)} signal pins in an edge group"
                 + (f", first outside {loose[0]}" if loose else ""))

    wrong = []
    for name, (layer, x, y) in pins.items():
        if x is None:
            continue
        side_edge = abs(x - die[0]) < 1.0 or abs(x - die[2]) < 1.0
        wanted = settings["pin_layer_hor"] if side_edge else settings["pin_layer_ver"]
        if layer != wanted:
            wrong.append(name)
    report.check("pin layers", not wrong,
                 f"west and east on {settings['pin_layer_hor']}, north and south on {settings['pin_layer_ver']}"
                 + (f", {len(wrong)} off, first {wrong[0]}" if wrong else ""))


def check_layers(layout, report):
    settings = layout.settings
    low, _, high = settings["signal_layers"].partition("-")
    allowed = METALS[METALS.index(low):METALS.index(high) + 1] if low in METALS and high in METALS else ()
    pin_layers = {p[0] for p in layout.placed["pins"].values() if p[0]}
    metal = {layer for layer in layout.placed["wire_layers"] if layer.startswith("met")}
    report.check("signal layers", settings["signal_layers"] == "met1-met4" and pin_layers <= set(allowed)
                 and metal <= set(allowed),
                 f"setting {settings['signal_layers']}, pins on {', '.join(sorted(pin_layers))}")

    signal = [layer["name"] for layer in layer_range(settings["signal_layers"], layout.layers)]
    clock = [layer["name"] for layer in layer_range(settings["clock_layers"], layout.layers)]
    report.check("clock layers", set(clock) <= set(signal),
                 f"setting {settings['clock_layers']}, within {settings['signal_layers']}")


def check_scan(layout, report):
    settings, chains = layout.settings, layout.chains
    if isinstance(chains, Exception):
        raise InputError(f"chain list: {chains}")
    core_chains = int(settings["scan_core_chains"])
    pins = layout.placed["pins"]

    clocks = [chain["clock"] for chain in chains]
    wanted = ["core_clk"] * core_chains + ["pclk"]
    off = [index for index, chain in enumerate(chains)
           if chain["index"] != index or chain["scan_in"] not in pins or chain["scan_out"] not in pins
           or chain["length"] != len(chain["flops"])]
    report.check("scan chains", clocks == wanted and not off,
                 f"{len(chains)} chains, {clocks.count('core_clk')} on core_clk and {clocks.count('pclk')} on pclk, "
                 f"planned {core_chains} and 1" + (f", ports or length of chain {off[0]} off" if off else ""))

    lengths = [len(chain["flops"]) for chain in chains if chain["clock"] == "core_clk"]
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else float("inf")
    pclk = [len(chain["flops"]) for chain in chains if chain["clock"] == "pclk"]
    report.check("scan balance", spread <= SCAN_SPREAD_MAX,
                 f"core_clk chains {min(lengths, default=0)} to {max(lengths, default=0)} flops, spread {spread:.2%}, "
                 f"limit {SCAN_SPREAD_MAX:.0%}, pclk chain {', '.join(map(str, pclk)) or 'none'}")

    flops = {}
    for name, (master, *_) in layout.placed["components"].items():
        pins_of = layout.macros.get(master, {}).get("pins", set())
        if {"Q", "CLK"} <= pins_of:
            flops[name.replace("\\", "")] = "SCD" in pins_of
    # Flops that the settings keep out of the chains must be plain and
    # unstitched; every other flop must be a scan flop in one chain.
    kept_out = {name for name in flops
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["scan_plain_patterns"].split())}
    stitched = [flop for chain in chains for flop in chain["flops"]]
    twice = len(stitched) - len(set(stitched))
    missing = sorted(set(flops) - set(stitched) - kept_out)
    stranger = sorted(set(stitched) - set(flops))
    plain = sorted(name for name, scan in flops.items() if not scan and name not in kept_out)
    kept_in = sorted(name for name in kept_out if flops[name] or name in stitched)
    report.check("scan flops", not (twice or missing or stranger or plain or kept_in),
                 f"{len(set(stitched))} of {len(flops)} flops in one chain each, {len(kept_out)} kept out by the settings, "
                 f"{len(plain)} other without scan input"
                 + (f", {twice} twice" if twice else "")
                 + (f", first left out {missing[0]}" if missing else "")
                 + (f", first not in the DEF {stranger[0]}" if stranger else "")
                 + (f", first kept out but scanned {kept_in[0]}" if kept_in else ""))

    pattern = settings["scan_sync_first_stage"]
    ends = [chain["index"] for chain in chains if chain["flops"] and fnmatch.fnmatchcase(chain["flops"][-1], pattern)]
    report.check("scan chain ends", not ends,
                 "no chain ends on a synchronizer's first stage" if not ends
                 else f"a first stage ({pattern}) ends chain {', '.join(map(str, ends))}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan", help="chain list of the scan stitch, by default beside the placed DEF")
    parser.add_argument("--pending", help="pending list whose LEVEL_floorplan_* rows excuse a miss")
    parser.add_argument("--level", default="", help="level name that prefixes the pending keys")
    args = parser.parse_args()

    pending = []
    if args.pending:
        for line in Path(args.pending).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                pending.append(line.split()[0])

    scan = Path(args.scan) if args.scan else Path(args.placed).with_name("scan_chains.json")
    try:
        chains = json.loads(scan.read_text())["chains"]
    except (OSError, ValueError, KeyError) as error:
        chains = error

    report = Report(pending, args.level)
    try:
        settings = read_settings(args.settings)
        macros, layers = read_lef(args.lef)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        layout = Layout(settings, macros, layers, floorplan, placed, chains)
    except (InputError, OSError, ValueError, KeyError) as error:
        report.check("inputs", False, f"{type(error).__name__} {error}")
        print(f"{report.failed} failed")
        return 1

    groups = [("level", check_level), ("outline", check_outline), ("macros", check_macros),
              ("sizes", check_sizes), ("keep-outs", check_keep_outs), ("density", check_density),
              ("pins", check_pins), ("layers", check_layers), ("scan", check_scan)]
    for name, group in groups:
        try:
            group(layout, report)
        except Exception as error:
            report.check(f"{name} checks", False, f"could not run: {type(error).__name__} {error}")

    report.finish()
    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
