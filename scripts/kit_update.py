#!/usr/bin/env python3
# ============================================================================
# kit_update.py
# Kit-update cell ban and wire capacitance rise
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

CELL_PREFIX = "sky130_fd_sc_hd__"
LIBERTY_CORNERS = ["tt_025C_1v80", "ss_100C_1v60", "ff_n40C_1v95"]
RULES_CORNERS = ["max", "nom", "min"]

# Banned families, matched on the cell name after the library prefix
FAMILIES = {
    "mux4":        r"mux4_\d+",
    "a2111oi":     r"a2111oi_\d+",
    "o2111ai":     r"o2111ai_\d+",
    "dlygate":     r"dlygate\w+",
    "dlymetal":    r"dlymetal\w+",
    "clkdlybuf4s": r"clkdlybuf4s\w+",
}
DELAY_FAMILIES = ["dlygate", "dlymetal", "clkdlybuf4s"]

FACTORS = {
    "met1": Decimal("1.15"),
    "met2": Decimal("1.15"),
    "met3": Decimal("1.10"),
    "met4": Decimal("1.10"),
}

# Rules tables whose rows are distance, coupling, fringe and resistance.
# The RESOVER rows hold distances and resistance only.
SCALED_KINDS = {"OVER", "UNDER", "DIAGUNDER", "OVERUNDER"}
SCALED_COLUMNS = (1, 2)


class KitError(Exception):
    pass


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def read_text(path, what):
    if not path.is_file():
        raise KitError(f"missing {what} {path}")
    return path.read_text()


def scale(token, factor):
    value = Decimal(token) * factor
    if value == 0:
        return token
    if "e" not in token.lower():
        return format(value.normalize(), "f")
    text = format(value.normalize(), "e")
    mantissa, exponent = text.split("e")
    sign = "-" if exponent.startswith("-") else "+"
    text = f"{mantissa}e{sign}{abs(int(exponent)):02d}"
    return text.upper() if "E" in token else text


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

GROUP_START = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*$')
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{};]')


def liberty_cells(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path, "Liberty"), flags=re.S)
    cells = {}
    depth = 0
    last = 0
    open_cell = None
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith('"'):
            continue
        if token == "{":
            head = GROUP_START.search(text, last, match.start())
            if depth == 1 and head and head.group(1) == "cell":
                open_cell = (head.group(2), match.end())
            depth += 1
        elif token == "}":
            depth -= 1
            if depth < 0:
                raise KitError(f"{path}: unbalanced braces")
            if depth == 1 and open_cell:
                cells[open_cell[0]] = text[open_cell[1]:match.start()]
                open_cell = None
        last = match.end()
    if depth != 0:
        raise KitError(f"{path}: unbalanced braces, file cut short")
    if not cells:
        raise KitError(f"{path}: no cell groups")
    return cells


def output_functions(body):
    return re.findall(r'\bfunction\s*:\s*"([^"]*)"', body)


def banned_cells(liberty_files):
    reference = liberty_files[0]
    cells = liberty_cells(reference)
    for other in liberty_files[1:]:
        names = set(liberty_cells(other))
        if names != set(cells):
            difference = sorted(names ^ set(cells))
            raise KitError(f"{other}: cell set differs from {reference.name} "
                           f"({len(difference)} cells, first {difference[0]})")

    families = {}
    for family, pattern in FAMILIES.items():
        rule = re.compile(re.escape(CELL_PREFIX) + pattern + "$")
        members = sorted(name for name in cells if rule.match(name))
        if not members:
            raise KitError(f"{reference}: family {family} is empty")
        families[family] = members

    # A delay cell must be a plain buffer, or the pattern caught another kind.
    for family in DELAY_FAMILIES:
        for name in families[family]:
            functions = [function.replace(" ", "").strip("()") for function in output_functions(cells[name])]
            if functions != ["A"]:
                raise KitError(f"{reference}: {name} of family {family} is not a buffer ({functions})")
    return families


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def routing_layers(path):
    layers = []
    name = None
    for line in read_text(path, "technology LEF").splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and words[1] == "ROUTING" and name:
            layers.append(name)
        elif len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    if not layers:
        raise KitError(f"{path}: no routing layers")
    return layers


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

HEADER_LINES = [
    re.compile(r"Extraction Rules for OpenRCX$"),
    re.compile(r"DIAGMODEL (ON|OFF)$"),
    re.compile(r"LayerCount \d+$"),
    re.compile(r"DensityRate [\d.\s]+$"),
    re.compile(r"DensityModel \d+$"),
]
SECTION = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
CONTEXT = re.compile(r"Metal (\d+) (?:(RESOVER|OVER|UNDER|DIAGUNDER) \d+|OVER \d+ UNDER \d+)$")
WIDTHS = re.compile(r"WIDTH Table (\d+) entries:\s*(.*)$")
DIST = re.compile(r"DIST count (\d+) width ([\d.eE+-]+)$")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"{NUMBER}(?:\s+{NUMBER}){{3}}$")
END_MODEL = re.compile(r"END DensityModel \d+$")


def scale_rules(path, layers, factors):
    """Scaled copy of a rules file, line for line, and its row counts."""
    lines = read_text(path, "extraction rules").splitlines(keepends=True)
    numbers = {name: layers.index(name) + 1 for name in factors}
    factor_of = {numbers[name]: factors[name] for name in factors}
    layer_count = None
    seen_layers = set()
    section = None
    widths = []
    context = None
    tables_left = 0
    rows_left = None
    rows_count = 0
    ended = False
    scaled_rows = {name: 0 for name in factors}
    out = []

    def close_context(where):
        if context and tables_left:
            raise KitError(f"{where}: {tables_left} DIST tables short of the WIDTH table")

    for number, line in enumerate(lines, 1):
        text = line.strip()
        where = f"{path}:{number}"

        # Rows of one DIST table
        if rows_left is not None:
            if text == "END DIST":
                if rows_left:
                    raise KitError(f"{where}: table has {rows_count - rows_left} rows, its DIST count is {rows_count}")
                rows_left = None
                out.append(line)
                continue
            if not ROW.match(text):
                raise KitError(f"{where}: unparsed line in table: {text!r}")
            if rows_left == 0:
                raise KitError(f"{where}: table has more rows than its DIST count of {rows_count}")
            rows_left -= 1
            layer, kind = context
            if kind in SCALED_KINDS and layer in factor_of:
                parts = re.split(r"(\s+)", line)
                values = parts[0::2]
                for column in SCALED_COLUMNS:
                    values[column] = scale(values[column], factor_of[layer])
                parts[0::2] = values
                line = "".join(parts)
                scaled_rows[layers[layer - 1]] += 1
            out.append(line)
            continue

        if ended and text:
            raise KitError(f"{where}: text after END DensityModel: {text!r}")
        out.append(line)
        if not text:
            continue

        # Sections, contexts and the header
        if match := SECTION.match(text):
            close_context(where)
            layer = int(match.group(1))
            if layer_count is None or not 1 <= layer <= layer_count:
                raise KitError(f"{where}: layer {layer} outside LayerCount {layer_count}")
            section = (layer, match.group(2))
            seen_layers.add(layer)
            widths = None
            context = None
        elif match := CONTEXT.match(text):
            close_context(where)
            kind = match.group(2) or "OVERUNDER"
            if section != (int(match.group(1)), kind) or widths is None:
                raise KitError(f"{where}: table {text!r} outside its section")
            context = section
            tables_left = len(widths)
        elif match := WIDTHS.match(text):
            if section is None or context is not None:
                raise KitError(f"{where}: WIDTH table out of place")
            widths = match.group(2).split()
            if len(widths) != int(match.group(1)):
                raise KitError(f"{where}: WIDTH table lists {len(widths)} of {match.group(1)} widths")
        elif match := DIST.match(text):
            if context is None or tables_left == 0:
                raise KitError(f"{where}: DIST table without a context or width")
            if Decimal(match.group(2)) != Decimal(widths[len(widths) - tables_left]):
                raise KitError(f"{where}: DIST width {match.group(2)} is not the WIDTH table's")
            tables_left -= 1
            rows_count = rows_left = int(match.group(1))
        elif END_MODEL.match(text):
            close_context(where)
            ended = True
        elif any(rule.match(text) for rule in HEADER_LINES):
            if section is not None:
                raise KitError(f"{where}: header line among the tables: {text!r}")
            if text.startswith("LayerCount"):
                layer_count = int(text.split()[1])
                if layer_count != len(layers):
                    raise KitError(f"{where}: LayerCount {layer_count}, "
                                   f"but the technology LEF has {len(layers)} routing layers")
        else:
            raise KitError(f"{where}: unparsed line: {text!r}")

    if rows_left is not None or not ended:
        raise KitError(f"{path}: file cut short, no END DensityModel")
    for name, layer in numbers.items():
        if layer not in seen_layers:
            raise KitError(f"{path}: layer {name} (Metal {layer}) is not in the rules")
        if not scaled_rows[name]:
            raise KitError(f"{path}: layer {name} (Metal {layer}) has no capacitance table")
    return "".join(out), scaled_rows


# ----------------------------------------------------------------------------
# Layer RC for estimates
# ----------------------------------------------------------------------------

def scale_layer_rc(path, factors):
    out = []
    found = set()
    for number, line in enumerate(read_text(path, "layer RC script").splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "set_wire_rc":
            out.append(line.strip())
            continue
        if words[0] != "set_layer_rc" or len(words) % 2 == 0:
            raise KitError(f"{path}:{number}: unparsed line: {line.strip()!r}")
        options = dict(zip(words[1::2], words[2::2]))
        layer = options.get("-layer")
        if layer in factors:
            if "-capacitance" not in options:
                raise KitError(f"{path}:{number}: {layer} has no capacitance")
            index = words.index("-capacitance") + 1
            words[index] = scale(words[index], factors[layer])
            found.add(layer)
        out.append(" ".join(words))
    missing = [name for name in factors if name not in found]
    if missing:
        raise KitError(f"{path}: no set_layer_rc line for {', '.join(missing)}")
    return out


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Apply the kit update to the installed kit")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--setrc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.pdk_root:
        raise KitError("no PDK root: give --pdk-root or set PDK_ROOT")

    kit = Path(args.pdk_root) / "sky130A"
    liberty = [kit / "libs.ref/sky130_fd_sc_hd/lib" / f"sky130_fd_sc_hd__{corner}.lib"
               for corner in LIBERTY_CORNERS]
    rules = {corner: kit / f"libs.tech/openlane/rules.openrcx.sky130A.{corner}.calibre"
             for corner in RULES_CORNERS}
    setrc = Path(args.setrc)
    tech_lef = Path(args.tech_lef)
    out = Path(args.out)

    layers = routing_layers(tech_lef)
    missing = [name for name in FACTORS if name not in layers]
    if missing:
        raise KitError(f"{tech_lef}: no routing layer {', '.join(missing)}")
    scaled = {corner: scale_rules(path, layers, FACTORS) for corner, path in rules.items()}
    layer_rc = scale_layer_rc(setrc, FACTORS)
    families = banned_cells(liberty)

    # Outputs
    out.mkdir(parents=True, exist_ok=True)
    names = sorted(name for members in families.values() for name in members)
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in names))
    (out / "dont_use.tcl").write_text(
        "# Generated by scripts/kit_update.py: cells the kit update bans\n"
        "set kit_update_dont_use {\n" + "".join(f"    {name}\n" for name in names) + "}\n")
    for corner, (text, _) in scaled.items():
        (out / f"rules.{corner}.calibre").write_text(text)
    (out / "layer_rc.tcl").write_text(
        "# Generated by scripts/kit_update.py from the platform's layer RC,\n"
        "# with the kit update's capacitance on met1 to met4\n"
        + "\n".join(layer_rc) + "\n")

    inputs = [*liberty, *rules.values(), setrc, tech_lef]
    outputs = ["dont_use.txt", "dont_use.tcl", "layer_rc.tcl",
               *(f"rules.{corner}.calibre" for corner in RULES_CORNERS)]
    summary = {
        "generator": "scripts/kit_update.py",
        "inputs": [{"path": str(path), "sha256": sha256(path)} for path in inputs],
        "factors": {name: str(factor) for name, factor in FACTORS.items()},
        "rules_layer_numbers": {name: layers.index(name) + 1 for name in FACTORS},
        "scaled_columns": {"tables": sorted(SCALED_KINDS), "columns": ["coupling", "fringe"]},
        "scaled_rows": {corner: rows for corner, (_, rows) in scaled.items()},
        "families": {family: len(members) for family, members in families.items()},
        "banned_cells": len(names),
        "outputs": outputs,
    }
    (out / "kit_update.json").write_text(json.dumps(summary, indent=2) + "\n")

    counts = ", ".join(f"{family} {len(members)}" for family, members in families.items())
    print(f"kit_update: {len(names)} banned cells ({counts})")
    for corner, (_, rows) in scaled.items():
        print(f"kit_update: rules.{corner}.calibre scaled rows "
              + ", ".join(f"{name} {count}" for name, count in rows.items()))
    print(f"kit_update: wrote {out}")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        sys.exit(f"kit_update: {error}")
