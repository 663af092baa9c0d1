#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Writes the floorplan check's small layout and faults
# ============================================================================

import json, math, sys
from pathlib import Path
sys.path.insert(0, "scripts")
import check_floorplan as cf

CASES = Path("tests/cases/floorplan")
settings = cf.read_settings(CASES / "settings.tcl")
macros, layers = cf.read_lef([CASES / "kit.lef"])
S = lambda k: float(settings[k])
site_w, row_h = macros["unithd"]["size"]
sram_w, sram_h = macros["case_sram"]["size"]
halo, pitch, offset = S("macro_halo"), S("sram_top_pitch"), S("sram_top_offset")
mx, my = S("core_margin_x"), S("core_margin_y")
E = lambda name: name.replace("[", "\\[").replace("]", "\\]")
dbu = lambda v: int(round(v * 1000))

# netlist
cells = {}   # name -> (master, unit)
nets = []    # (name, [(inst, pin)], pins)
for k in range(4):
    base = f"u_core.g_channel[{k}].u_channel"
    for i in range(8):
        cells[f"{base}.logic_{i}"] = ("case_logic", ("tile", k))
    for j in range(2):
        cells[f"{base}.state_q[{j}]"] = ("case_flop", ("tile", k))
    cells[f"{base}.u_sram.u_macro"] = ("case_sram", ("sram", k))
    for i in range(6):
        nets.append((f"{base}.n{i}", [(f"{base}.logic_{i}", "X"), (f"{base}.logic_{i+1}", "A")], []))
    nets.append((f"{base}.rdata", [(f"{base}.u_sram.u_macro", "dout0"), (f"{base}.state_q[0]", "D")], []))
    nets.append((f"{base}.state", [(f"{base}.state_q[0]", "Q"), (f"{base}.state_q[1]", "D")], []))
for i in range(12):
    cells[f"u_core.u_regfile.logic_{i}"] = ("case_logic", ("west",))
for j in range(2):
    cells[f"u_core.u_regfile.word_q[{j}]"] = ("case_flop", ("west",))
cells["u_core.u_reset_sync.stage1"] = ("case_flop", ("west",))
cells["u_core.u_reset_sync.stage2"] = ("case_flop", ("west",))
for i in range(5):
    cells[f"u_core.u_stream.logic_{i}"] = ("case_logic", ("north",))
for j in range(2):
    cells[f"u_core.u_stream.word_q[{j}]"] = ("case_flop", ("north",))
cells["u_core.glue_0"] = ("case_logic", ("west",))
cells["u_core.glue_1"] = ("case_logic", ("west",))
core_flops = ["u_core.u_reset_sync.stage1", "u_core.u_reset_sync.stage2"] + \
    [f"u_core.g_channel[{k}].u_channel.state_q[{j}]" for k in range(4) for j in range(2)] + \
    [f"u_core.u_stream.word_q[{j}]" for j in range(2)]
pclk_flops = [f"u_core.u_regfile.word_q[{j}]" for j in range(2)]
nets.append(("core_clk", [(f, "CLK") for f in core_flops], ["core_clk"]))
nets.append(("pclk", [(f, "CLK") for f in pclk_flops], ["pclk"]))
nets.append(("u_core.record_data[0]", [("u_core.g_channel[0].u_channel.logic_7", "X"), ("u_core.u_stream.logic_0", "A")], []))
nets.append(("u_core.record_data[1]", [("u_core.g_channel[1].u_channel.logic_7", "X"), ("u_core.u_stream.logic_1", "A")], []))
nets.append(("u_core.reg_rdata[0]", [("u_core.g_channel[2].u_channel.logic_7", "X"), ("u_core.u_regfile.logic_0", "A")], []))
nets.append(("smp_valid", [(f"u_core.g_channel[{k}].u_channel.logic_0", "A") for k in range(4)], ["smp_valid"]))
nets.append(("dump_valid", [("u_core.u_stream.logic_4", "X")], ["dump_valid"]))
nets.append(("core_rst_n", [("u_core.u_reset_sync.stage1", "D")], ["core_rst_n"]))
nets.append(("u_core.u_reset_sync.stage1_q", [("u_core.u_reset_sync.stage1", "Q"), ("u_core.u_reset_sync.stage2", "D")], []))
nets.append(("u_core.core_rst", [("u_core.u_reset_sync.stage2", "Q"), ("u_core.glue_0", "A")], []))
for i in range(11):
    nets.append((f"u_core.u_regfile.n{i}", [(f"u_core.u_regfile.logic_{i}", "X"), (f"u_core.u_regfile.logic_{i+1}", "A")], []))
pin_list = {  # name: edge
    "smp_valid": "west", "smp_i[0]": "west", "dump_valid": "north", "dump_data[0]": "north",
    "apb_psel": "south", "apb_prdata[0]": "south", "test_mode": "east", "scan_en": "east",
    **{f"scan_in[{i}]": "east" for i in range(3)}, **{f"scan_out[{i}]": "east" for i in range(3)},
    "core_clk": "corner", "core_rst_n": "corner", "pclk": "end", "presetn": "end"}


def nets_text():
    lines = [f"NETS {len(nets)} ;"]
    for name, ends, pins in nets:
        parts = [f"( PIN {E(p)} )" for p in pins] + [f"( {E(i)} {p} )" for i, p in ends]
        lines.append(f"    - {E(name)} {' '.join(parts)} + USE SIGNAL ;")
    lines.append("END NETS")
    return "\n".join(lines)


def plan(north_rule=True):
    floor = {"components": {E(n): (m, "PLACED", 0, 0, "N") for n, (m, _) in cells.items()}, "nets": nets_text()}
    p = cf.derive(settings, macros, layers, floor)
    if not north_rule:
        p["north_h"] = S("north_min_height")
        p["logic_h"] = (p["core_h"] - p["north_h"] - 2 * (sram_h + 2 * halo)) / 2
    return p


def build(p, west_shift=0.0, column_shift=0.0, row0_shift=0.0, core_sites=0, die_top=0.0, swap_flops=True):
    core_w = p["core_w"] - core_sites * site_w
    core_h = p["core_h"]
    die = (0.0, 0.0, core_w + 2 * mx, core_h + 2 * my + die_top)
    cx, cy = mx, my
    core_right, core_top = cx + core_w, cy + core_h
    columns = 2
    tile_w = sram_w + p["channel_w"]
    srams = {}
    for k in range(4):
        row, column = divmod(k, columns)
        x = cx + p["west_w"] + column * tile_w
        if core_right - (x + sram_w + halo) < S("row_min_height"):
            x = core_right - sram_w
        bottom = cy + row * (p["logic_h"] + sram_h + 2 * halo) + p["logic_h"] + halo
        top = bottom + sram_h
        top = round((top - offset) / pitch) * pitch + offset
        if core_top - (top + halo) < S("row_min_height"):
            top = core_top
        y = round((top - sram_h) / 0.005) * 0.005
        x += west_shift + (column_shift if column == 1 else 0.0)
        y += row0_shift if row == 0 else 0.0
        srams[k] = (x, y)
    boxes = {k: (x, y, x + sram_w, y + sram_h) for k, (x, y) in srams.items()}
    blockages = []
    for k, b in boxes.items():
        left, lower, upper = b[2] + halo, b[1] - halo, b[3] + halo
        right = core_right
        for o in boxes.values():
            if o[0] > left and abs(o[1] - b[1]) < 1.0:
                right = min(right, o[0] - halo)
        if right - left > site_w:
            blockages.append((left, lower, right, min(upper, core_top)))

    rows = []
    count = int(round(core_w / site_w))
    nrows = int(round(core_h / row_h))
    for r in range(nrows):
        rows.append(f"ROW ROW_{r} unithd {dbu(cx)} {dbu(cy + r * row_h)} {'N' if r % 2 == 0 else 'FS'} DO {count} BY 1 STEP 460 0 ;")

    taps = {f"TAP_TAPCELL_ROW_{r}_0": (cx, cy + r * row_h) for r in range(nrows)}

    # regions
    west_w = p["west_w"] + west_shift
    place = {}
    lower_of = {}
    for k, b in boxes.items():
        below = [o[3] + halo for o in boxes.values() if o[3] <= b[1] and abs(o[0] - b[0]) < 1.0]
        lower_of[k] = max(below) if below else cy

    def row_y(y):
        return cy + math.ceil((y - cy) / row_h - 1e-9) * row_h

    # tiles: three logic cells to a row from the bottom of the logic row
    for k, b in boxes.items():
        names = [n for n, (m, u) in cells.items() if u == ("tile", k)]
        y0 = row_y(lower_of[k])
        x, y = b[0], y0
        for name in names:
            width = macros["case_scan_flop" if swap_flops and cells[name][0] == "case_flop" else cells[name][0]]["size"][0]
            if x + width > b[0] + sram_w + p["channel_w"] - 1.0:
                x, y = b[0], y + row_h
            place[name] = (x, y)
            x += width + 0.46
    # west column: one cell to a row beside the tap
    names = [n for n, (m, u) in cells.items() if u == ("west",)] + ["rebuffer1"]
    for index, name in enumerate(names):
        place[name] = (cx + 0.46, cy + (index + 1) * row_h)
    # north strip
    top_row_top = max(b[3] for b in boxes.values())
    y = row_y(top_row_top + halo)
    x = cx + west_w + 2.0
    for name in [n for n, (m, u) in cells.items() if u == ("north",)]:
        width = macros["case_scan_flop" if swap_flops and cells[name][0] == "case_flop" else cells[name][0]]["size"][0]
        if x + width > core_right - 2.0:
            x, y = cx + west_w + 2.0, y + row_h
        place[name] = (x, y)
        x += width + 0.46
    place["wire2"] = (boxes[0][0] + 40.0, row_y(lower_of[0]) + 2 * row_h)

    def pin_entries():
        out = []
        for index, (name, edge) in enumerate(pin_list.items()):
            if edge == "west":
                layer, x, y, rect = "met3", die[0] + 0.4, cy + 30 + 10 * index, "( -400 -150 ) ( 400 150 )"
            elif edge == "east":
                layer, x, y, rect = "met3", die[2] - 0.4, cy + 5 + 5 * index, "( -400 -150 ) ( 400 150 )"
            elif edge == "north":
                layer, x, y, rect = "met2", cx + 40 + 10 * index, die[3] - 0.4, "( -150 -400 ) ( 150 400 )"
            else:
                layer, y, rect = "met2", die[1] + 0.4, "( -150 -400 ) ( 150 400 )"
                span = S("pin_corner_span")
                x = {"corner": cx + 1.0 + 2.0 * (name == "core_rst_n"),
                     "end": cx + span + 1.0 + 2.0 * (name == "presetn"),
                     "south": cx + 2 * span + 10.0 + 5.0 * (name == "apb_prdata[0]")}[edge]
            direction = "OUTPUT" if name.startswith(("dump", "scan_out", "apb_prdata")) else "INPUT"
            out.append(f"    - {E(name)} + NET {E(name)} + DIRECTION {direction} + USE SIGNAL\n"
                       f"      + PORT\n        + LAYER {layer} {rect}\n        + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
        out.append("    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND ;")
        out.append("    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER ;")
        return out

    def write(stage):
        head = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {settings['design_top']} ;",
                "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( {dbu(die[0])} {dbu(die[1])} ) ( {dbu(die[2])} {dbu(die[3])} ) ;"]
        comps = []
        for name, (tx, ty) in taps.items():
            comps.append(f"    - {name} case_tap + SOURCE DIST + FIXED ( {dbu(tx)} {dbu(ty)} ) N ;")
        for name, (master, unit) in cells.items():
            if unit[0] == "sram":
                x, y = srams[unit[1]]
                comps.append(f"    - {E(name)} {master} + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
            elif stage == "floorplan":
                comps.append(f"    - {E(name)} {master} ;")
            else:
                if swap_flops and master == "case_flop":
                    master = "case_scan_flop"
                x, y = place[name]
                orient = "N" if round((y - cy) / row_h) % 2 == 0 else "FS"
                comps.append(f"    - {E(name)} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;")
        if stage == "placed":
            for name in ("rebuffer1", "wire2"):
                x, y = place[name]
                orient = "N" if round((y - cy) / row_h) % 2 == 0 else "FS"
                comps.append(f"    - {name} case_logic + SOURCE TIMING + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;")
        pins = pin_entries()
        block = [f"    - PLACEMENT + SOFT RECT ( {dbu(a)} {dbu(b)} ) ( {dbu(c)} {dbu(d)} ) ;" for a, b, c, d in blockages]
        text = head + rows + [f"COMPONENTS {len(comps)} ;"] + comps + ["END COMPONENTS", f"PINS {len(pins)} ;"] + pins + \
            ["END PINS", f"BLOCKAGES {len(block)} ;"] + block + ["END BLOCKAGES", nets_text(), "END DESIGN"]
        return "\n".join(text) + "\n"

    return write("floorplan"), write("placed")


def chains():
    c0 = core_flops[:6]
    c1 = core_flops[6:]
    out = []
    for index, (clock, flops) in enumerate((("core_clk", c0), ("core_clk", c1), ("pclk", pclk_flops))):
        out.append({"index": index, "clock": clock, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                    "length": len(flops), "flops": flops})
    return {"chains": out}


if __name__ == "__main__":
    p = plan()
    for k, v in p.items():
        print(k, v)
    floor, placed = build(p)
    (CASES / "floorplan.def").write_text(floor)
    (CASES / "placed.def").write_text(placed)
    (CASES / "scan_chains.json").write_text(json.dumps(chains(), indent=1) + "\n")


def sub(text, old, new, count=1):
    assert text.count(old) >= 1, old
    return text.replace(old, new, count)


def cases():
    p = plan()
    floor, placed = build(p)
    out = {}
    # placed DEF, one fault each
    out["placed_orientation.def"] = sub(placed, "case_sram + FIXED", "case_sram + FIXED", 1)
    line = [l for l in placed.splitlines() if "g_channel\\[1\\].u_channel.u_sram.u_macro" in l][0]
    out["placed_orientation.def"] = placed.replace(line, line[:-3] + "FS ;")
    lines0 = [l for l in placed.splitlines() if "g_channel\\[0\\].u_channel.u_sram.u_macro" in l][0]
    out["placed_tile_order.def"] = placed.replace(lines0, "@0").replace(line, lines0.replace("channel\\[0\\]", "channel\\[1\\]")) \
        .replace("@0", line.replace("channel\\[1\\]", "channel\\[0\\]"))
    out["placed_channel.def"] = build(p, column_shift=-site_w)[1]
    out["placed_west.def"] = build(p, west_shift=-site_w)[1]
    out["placed_logic_rows.def"] = build(p, row0_shift=-2 * pitch)[1]
    floor_min, placed_min = build(plan(north_rule=False))
    out["floorplan_north_minimum.def"], out["placed_north_minimum.def"] = floor_min, placed_min
    out["floorplan_core.def"], out["placed_core.def"] = build(p, core_sites=-1)
    out["floorplan_die.def"], out["placed_die.def"] = build(p, die_top=1.0)
    cell = [l for l in placed.splitlines() if "g_channel\\[0\\].u_channel.logic_7 " in l][0]
    sram0 = [l for l in placed.splitlines() if "g_channel\\[0\\].u_channel.u_sram.u_macro" in l][0]
    x, y = sram0.split("(")[1].split(")")[0].split()
    out["placed_halo.def"] = placed.replace(cell, cell.split("+ PLACED")[0] + f"+ PLACED ( {int(x) + 10000} {int(y) - 1500} ) N ;")
    block = [l for l in placed.splitlines() if "PLACEMENT + SOFT" in l]
    out["placed_blockage.def"] = placed.replace(block[1] + "\n", "").replace(f"BLOCKAGES {len(block)} ;", f"BLOCKAGES {len(block) - 1} ;")
    glue = [l for l in placed.splitlines() if "u_core.glue_1 " in l][0]
    out["placed_unplaced.def"] = placed.replace(glue, "    - u_core.glue_1 case_logic ;")
    pins_count = int(placed.split("\nPINS ")[1].split()[0])
    spare = ("    - spare_out + NET spare_out + DIRECTION OUTPUT + USE SIGNAL\n      + PORT\n"
             "        + LAYER met3 ( -400 -150 ) ( 400 150 )\n        + PLACED ( 163820 100000 ) N ;\n")
    out["placed_pin_loose.def"] = placed.replace(f"PINS {pins_count} ;\n", f"PINS {pins_count + 1} ;\n" + spare)
    smp = placed.split("    - smp_valid ")[1].split(";")[0]
    out["placed_pin_layer.def"] = placed.replace(smp, smp.replace("LAYER met3 ( -400 -150 ) ( 400 150 )", "LAYER met2 ( -150 -400 ) ( 150 400 )"))
    dump = placed.split("    - dump_valid ")[1].split(";")[0]
    y_top = dump.split("PLACED ( ")[1].split()[1]
    out["placed_pin_side.def"] = placed.replace(dump, dump.replace(f" {y_top} ) N", " 400 ) N"))
    flop = [l for l in placed.splitlines() if "u_stream.word_q\\[1\\] " in l][0]
    out["placed_unswapped.def"] = placed.replace(flop, flop.replace("case_scan_flop", "case_flop"))
    sram3 = [l for l in placed.splitlines() if "g_channel\\[3\\].u_channel.u_sram.u_macro case_sram" in l][0]
    count = int(placed.split("\nCOMPONENTS ")[1].split()[0])
    out["placed_sram_missing.def"] = placed.replace(sram3 + "\n", "").replace(f"COMPONENTS {count} ;", f"COMPONENTS {count - 1} ;")
    out["placed_truncated.def"] = placed[:placed.index("    - u_core.u_regfile.logic_3 ")]

    # chain lists
    good = chains()
    bad = json.loads(json.dumps(good)); bad["chains"][1]["scan_in"] = "scan_in[7]"
    out["scan_ports.json"] = bad
    bad = json.loads(json.dumps(good)); moved = bad["chains"][1]["flops"].pop(0); bad["chains"][0]["flops"].append(moved)
    for c in bad["chains"]:
        c["length"] = len(c["flops"])
    out["scan_balance.json"] = bad
    bad = json.loads(json.dumps(good)); bad["chains"][2]["flops"].pop(); bad["chains"][2]["length"] = 1
    out["scan_missing.json"] = bad
    bad = json.loads(json.dumps(good)); f = bad["chains"][0]["flops"]; f[0], f[1] = f[1], f[0]; f.append(f.pop(1))
    out["scan_ends.json"] = bad
    for name, value in out.items():
        text = value if isinstance(value, str) else json.dumps(value, indent=1) + "\n"
        (CASES / name).write_text(text)
        print(name, len(text))


if "cases" in sys.argv:
    cases()
