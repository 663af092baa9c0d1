#!/usr/bin/env python3
# ============================================================================
# clock_picture.py
# Clock nets of a routed DEF drawn to PNG
# ============================================================================

import argparse
import fnmatch
import hashlib
import struct
import sys
import zlib
from pathlib import Path

LAYER_COLOURS = {
    "li1":  (150, 150, 150),
    "met1": (40, 90, 230),
    "met2": (210, 40, 170),
    "met3": (20, 160, 70),
    "met4": (240, 130, 0),
    "met5": (120, 60, 190),
}
BACKGROUND = (255, 255, 255)
DIE_COLOUR = (0, 0, 0)
MACRO_COLOUR = (110, 110, 110)
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
MARGIN = 6
LEAF_LIGHTENING = 0.5


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Routing layers, via layers and block macro sizes."""
    routing = set()
    vias = {}
    macros = {}
    for path in paths:
        section = None
        name = None
        layer_type = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            top_level = not line[0].isspace()
            if top_level and words[0] in ("LAYER", "VIA", "MACRO") and section is None and len(words) >= 2:
                section, name = words[0], words[1]
                if section == "VIA":
                    vias[name] = []
                if section == "MACRO":
                    macros[name] = {"class": "", "size": None}
            elif section and words[0] == "END" and len(words) == 2 and words[1] == name:
                if section == "LAYER" and layer_type == "ROUTING":
                    routing.add(name)
                section, name, layer_type = None, None, None
            elif section == "LAYER" and words[0] == "TYPE":
                layer_type = words[1]
            elif section == "VIA" and words[0] == "LAYER":
                vias[name].append(words[1])
            elif section == "MACRO" and words[0] == "CLASS":
                macros[name]["class"] = words[1]
            elif section == "MACRO" and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
    blocks = {name: entry["size"] for name, entry in macros.items()
              if entry["class"] == "BLOCK" and entry["size"]}
    return routing, vias, blocks


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def statements(lines, first_line, section):
    """Yield (line number, text) of each '- ...;' statement up to END."""
    text = None
    start = first_line
    for number, line in lines:
        stripped = line.strip()
        if text is None:
            if not stripped:
                continue
            if stripped == f"END {section}":
                return
            if not stripped.startswith("- "):
                raise DefError(f"line {number}: expected a {section} statement, found '{stripped[:60]}'")
            text = [stripped]
            start = number
        else:
            text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)
            text = None
    raise DefError(f"line {start}: {section} section has no END {section}")


def read_def(path, block_sizes, routing, vias):
    design = {"units": None, "die": None, "macros": [], "clock_nets": {},
              "net_count": 0, "special_clock": [], "via_layers": dict(vias)}
    with open(path, encoding="utf-8", errors="replace") as handle:
        lines = enumerate(handle, 1)
        seen_nets = False
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif head == "DIEAREA":
                values = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(values) != 4:
                    raise DefError(f"line {number}: only rectangular die areas are drawn")
                design["die"] = tuple(values)
            elif head == "VIAS":
                read_vias(lines, number, design["via_layers"])
            elif head == "COMPONENTS":
                read_components(lines, number, block_sizes, design["macros"])
            elif head == "SPECIALNETS":
                for start, text in statements(lines, number, "SPECIALNETS"):
                    if "+ USE CLOCK" in text:
                        design["special_clock"].append(text.split()[1])
            elif head == "NETS":
                seen_nets = True
                declared = int(words[1])
                for start, text in statements(lines, number, "NETS"):
                    design["net_count"] += 1
                    tokens = text.split()
                    if not is_clock(tokens):
                        continue
                    try:
                        design["clock_nets"][tokens[1]] = parse_routes(tokens, routing, design["via_layers"])
                    except (DefError, ValueError, IndexError) as error:
                        raise DefError(f"line {start}: net {tokens[1]}: {error}")
                if design["net_count"] != declared:
                    raise DefError(f"NETS declares {declared} nets, the section holds {design['net_count']}")
    if design["units"] is None or design["die"] is None:
        raise DefError("no UNITS or DIEAREA")
    if not seen_nets:
        raise DefError("no NETS section")
    if design["special_clock"]:
        raise DefError(f"special clock nets are not drawn: {' '.join(design['special_clock'])}")
    return design


def read_vias(lines, first_line, via_layers):
    for start, text in statements(lines, first_line, "VIAS"):
        tokens = text.split()
        if "LAYERS" in tokens:
            index = tokens.index("LAYERS")
            via_layers[tokens[1]] = tokens[index + 1:index + 4]


def read_components(lines, first_line, block_sizes, macros):
    for start, text in statements(lines, first_line, "COMPONENTS"):
        tokens = text.split()
        if tokens[2] not in block_sizes:
            continue
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in tokens:
                index = tokens.index(keyword)
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                break
        else:
            raise DefError(f"line {start}: macro {tokens[1]} is not placed")
        width, height = block_sizes[tokens[2]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((tokens[1], x, y, width, height))


def is_clock(tokens):
    for index in range(len(tokens) - 2):
        if tokens[index] == "+" and tokens[index + 1] == "USE":
            return tokens[index + 2] == "CLOCK"
    return False


def parse_routes(tokens, routing, via_layers):
    """Wire segments (layer, x0, y0, x1, y1) and rectangles of one net."""
    segments = []
    index = 2
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        index += 1
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise DefError(f"unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "SHIELD":
            index += 1
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            index = parse_wiring(tokens, index, routing, via_layers, segments)
        else:
            while tokens[index] not in ("+", ";"):
                index += 1
    if index != len(tokens) - 1:
        raise DefError("text after the closing ';'")
    return segments


def parse_wiring(tokens, index, routing, via_layers, segments):
    layer = None
    point = None
    starting = True
    while True:
        token = tokens[index]
        if starting:
            if token not in routing:
                raise DefError(f"unknown routing layer '{token}'")
            layer, point, starting = token, None, False
            index += 1
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if tokens[index] == "TAPER" else 2
            continue
        if token in ("+", ";"):
            return index
        if token == "NEW":
            starting = True
            index += 1
        elif token == "MASK":
            int(tokens[index + 1])
            index += 2
        elif token == "(":
            x, y, index = read_point(tokens, index, point)
            if point is not None and (x, y) != point:
                if x != point[0] and y != point[1]:
                    raise DefError(f"diagonal wire on {layer}")
                segments.append((layer, point[0], point[1], x, y))
            point = (x, y)
        elif token == "VIRTUAL":
            x, y, index = read_point(tokens, index + 1, point)
            point = (x, y)
        elif token == "RECT":
            if point is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise DefError("RECT without a point before it")
            left, bottom, right, top = (int(word) for word in tokens[index + 2:index + 6])
            segments.append((layer + "/rect", point[0] + left, point[1] + bottom,
                             point[0] + right, point[1] + top))
            index += 7
        else:
            if token not in via_layers:
                raise DefError(f"unknown via or keyword '{token}'")
            if point is None:
                raise DefError(f"via {token} without a point")
            metals = [name for name in via_layers[token] if name in routing]
            if layer in metals and len(metals) == 2:
                layer = metals[1] if metals[0] == layer else metals[0]
            index += 1
            if tokens[index] in ORIENTS:
                index += 1


def read_point(tokens, index, point):
    if tokens[index] != "(":
        raise DefError(f"expected '(' at '{tokens[index]}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"bad point ( {' '.join(values)} )")
    if "*" in values[:2] and point is None:
        raise DefError("'*' in the first point of a path")
    x = point[0] if values[0] == "*" else int(values[0])
    y = point[1] if values[1] == "*" else int(values[1])
    return x, y, end + 1


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

class Canvas:
    def __init__(self, die, width):
        self.left, self.bottom, right, top = die
        inner = width - 2 * MARGIN
        self.scale = inner / (right - self.left)
        self.width = width
        self.height = round((top - self.bottom) * self.scale) + 2 * MARGIN
        self.top = top
        self.pixels = bytearray(bytes(BACKGROUND) * (self.width * self.height))

    def to_pixel(self, x, y):
        return (MARGIN + (x - self.left) * self.scale, MARGIN + (self.top - y) * self.scale)

    def fill(self, x0, y0, x1, y1, colour):
        """Fill pixel columns x0..x1 and rows y0..y1, inclusive."""
        x0, x1 = max(0, x0), min(self.width - 1, x1)
        y0, y1 = max(0, y0), min(self.height - 1, y1)
        if x0 > x1 or y0 > y1:
            return False
        run = bytes(colour) * (x1 - x0 + 1)
        for row in range(y0, y1 + 1):
            start = 3 * (row * self.width + x0)
            self.pixels[start:start + len(run)] = run
        return True

    def line(self, x0, y0, x1, y1, thickness, colour):
        """Rectilinear line in layout units, at least one pixel wide."""
        px0, py0 = self.to_pixel(min(x0, x1), max(y0, y1))
        px1, py1 = self.to_pixel(max(x0, x1), min(y0, y1))
        low = (thickness - 1) // 2
        high = thickness - 1 - low
        if y0 == y1:
            row = round(py0)
            return self.fill(round(px0), row - low, round(px1), row + high, colour)
        column = round(px0)
        return self.fill(column - low, round(py0), column + high, round(py1), colour)

    def box(self, x0, y0, x1, y1, colour):
        edges = [self.line(x0, y0, x1, y0, 1, colour), self.line(x0, y1, x1, y1, 1, colour),
                 self.line(x0, y0, x0, y1, 1, colour), self.line(x1, y0, x1, y1, 1, colour)]
        return any(edges)

    def png(self, comment):
        rows = b"".join(b"\0" + bytes(self.pixels[3 * self.width * row:3 * self.width * (row + 1)])
                        for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                + chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1"))
                + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def lighten(colour):
    return tuple(round(value + (255 - value) * LEAF_LIGHTENING) for value in colour)


def draw(design, trunk, width, layer_order):
    canvas = Canvas(design["die"], width)
    units = design["units"]
    left, bottom, right, top = design["die"]
    canvas.box(left, bottom, right, top, DIE_COLOUR)
    for name, x, y, macro_width, macro_height in design["macros"]:
        canvas.box(x, y, x + round(macro_width * units), y + round(macro_height * units), MACRO_COLOUR)

    # Lower layers first, trunk last
    drawn = set()
    for on_trunk, thickness in ((False, 1), (True, 3)):
        for layer in layer_order:
            colour = LAYER_COLOURS[layer] if on_trunk else lighten(LAYER_COLOURS[layer])
            for name, segments in design["clock_nets"].items():
                if (name in trunk) != on_trunk:
                    continue
                for wire_layer, x0, y0, x1, y1 in segments:
                    if wire_layer == layer and canvas.line(x0, y0, x1, y1, thickness, colour):
                        drawn.add(name)
                    elif wire_layer == layer + "/rect" and canvas.box(x0, y0, x1, y1, colour):
                        drawn.add(name)
    return canvas, drawn


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw the routed clock nets of a DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and macro LEFs")
    parser.add_argument("--trunk", action="append", default=[], help="trunk net name pattern")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_path] + args.lef:
        if not Path(path).is_file():
            sys.exit(f"clock_picture: missing file {path}")
    routing, vias, block_sizes = read_lef(args.lef)
    unknown = sorted(routing - set(LAYER_COLOURS))
    if unknown:
        sys.exit(f"clock_picture: no colour for routing layers {' '.join(unknown)}")
    try:
        design = read_def(args.def_path, block_sizes, routing, vias)
    except (DefError, ValueError, IndexError) as error:
        sys.exit(f"clock_picture: {args.def_path}: {error}")

    # Net checks
    clock_nets = design["clock_nets"]
    if not clock_nets:
        sys.exit(f"clock_picture: {args.def_path}: no net has USE CLOCK")
    trunk = {name for name in clock_nets if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.trunk)}
    if not trunk:
        sys.exit(f"clock_picture: no clock net matches the trunk patterns {' '.join(args.trunk)}")

    layer_order = list(LAYER_COLOURS)
    canvas, drawn = draw(design, trunk, args.width, layer_order)
    if len(drawn) != len(clock_nets):
        missing = sorted(set(clock_nets) - drawn)
        sys.exit(f"clock_picture: {len(drawn)} of {len(clock_nets)} clock nets drawn, "
                 f"no wire drawn for {' '.join(missing[:10])}")
    digest = hashlib.sha256(Path(args.def_path).read_bytes()).hexdigest()[:16]
    comment = (f"Generated by scripts/clock_picture.py from {Path(args.def_path).name} "
               f"(SHA-256 {digest}), {len(clock_nets)} clock nets, {len(trunk)} of them trunk")
    data = canvas.png(comment)
    Path(args.out).write_bytes(data)

    # Wire length report
    units = design["units"]
    lengths = {}
    for name, segments in clock_nets.items():
        group = "trunk" if name in trunk else "other"
        for layer, x0, y0, x1, y1 in segments:
            if layer in LAYER_COLOURS:
                key = (group, layer)
                lengths[key] = lengths.get(key, 0) + abs(x1 - x0) + abs(y1 - y0)
    print(f"clock_picture: {len(clock_nets)} clock nets of {design['net_count']}, "
          f"{len(drawn)} drawn, {len(trunk)} trunk nets, {len(design['macros'])} macros")
    print(f"{'Layer':<8}{'Trunk um':>12}{'Other um':>12}{'Total um':>12}")
    totals = [0, 0]
    for layer in layer_order:
        trunk_length = lengths.get(("trunk", layer), 0) / units
        other_length = lengths.get(("other", layer), 0) / units
        totals[0] += trunk_length
        totals[1] += other_length
        print(f"{layer:<8}{trunk_length:>12.1f}{other_length:>12.1f}{trunk_length + other_length:>12.1f}")
    print(f"{'all':<8}{totals[0]:>12.1f}{totals[1]:>12.1f}{sum(totals):>12.1f}")
    for name in sorted(trunk):
        length = sum(abs(x1 - x0) + abs(y1 - y0) for layer, x0, y0, x1, y1 in clock_nets[name]
                     if layer in LAYER_COLOURS) / units
        print(f"trunk {name:<24}{length:>10.1f} um")
    print(f"clock_picture: wrote {args.out}, {canvas.width} x {canvas.height} pixels, {len(data)} bytes")


if __name__ == "__main__":
    main()
