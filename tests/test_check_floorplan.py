# =============================================================================
# test_check_floorplan.py
# Floorplan check on a small layout and its faults
# =============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"

CHECKS = (
    "level", "unit patterns",
    "core size", "die size", "aspect ratio", "utilization", "utilization of the outline", "placed utilization",
    "SRAMs placed", "SRAM orientation R0", "tile array", "tile order", "channels", "macros inside, apart",
    "SRAM top edges",
    "west column", "channel widths", "north strip", "logic rows", "row heights",
    "halos", "channel blockages", "cells placed",
    "tile logic, planned", "tile logic density", "west column density", "north strip density",
    "pins west", "pins north", "pins south", "pins east", "pins southwest", "pins south west end",
    "pins by interface", "pin layers",
    "signal layers", "clock layers",
    "scan chains", "scan balance", "scan flops", "scan chain ends",
)


def run_check(settings="settings.tcl", floorplan="floorplan.def", placed="placed.def", scan=None):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--settings", str(CASES / settings), "--floorplan", str(CASES / floorplan),
               "--placed", str(CASES / placed), "--lef", str(CASES / "kit.lef")]
    if scan:
        command += ["--scan", str(CASES / scan)]
    return subprocess.run(command, capture_output=True, text=True)


def verdicts(result):
    lines = [line for line in result.stdout.splitlines() if line[:4] in ("PASS", "FAIL")]
    return {line[6:32].rstrip(): line for line in lines}


def failed(result):
    return {name for name, line in verdicts(result).items() if line.startswith("FAIL")}


# ----------------------------------------------------------------------------
# Good layout
# ----------------------------------------------------------------------------

def test_good_case_passes_every_check():
    result = run_check()
    assert result.returncode == 0, result.stdout + result.stderr
    found = verdicts(result)
    assert tuple(found) == CHECKS
    assert not failed(result)
    assert result.stdout.splitlines()[-1] == "0 failed"


def test_good_case_figures():
    found = verdicts(run_check())
    assert "153.18 x 108.80 um, rule 153.18 x 108.80 um" in found["core size"]
    assert "24.38 um, rule 24.38 um by cells" in found["west column"]
    assert "rule 17.00 um by buses" in found["north strip"]
    assert "3 buses 17.0" in found["north strip"]
    assert "rule 14.26 um" in found["channel widths"]
    assert "rule 17.90 um" in found["logic rows"]
    assert "core_clk chains 6 to 6 flops" in found["scan balance"]


# ----------------------------------------------------------------------------
# One fault each
# ----------------------------------------------------------------------------

# Where a rule feeds several sizes, every check that it moves is listed.
FAULTS = [
    ("level", dict(settings="settings_level.tcl"), {"level"}),
    ("patterns", dict(settings="settings_patterns.tcl"), {"unit patterns"}),
    ("frozen area", dict(settings="settings_frozen.tcl"),
     {"core size", "utilization of the outline", "west column", "channel widths", "logic rows",
      "west column density"}),
    ("density margin", dict(settings="settings_margin.tcl"), {"placed utilization"}),
    ("channel minimum", dict(settings="settings_channel_min.tcl"), {"channels"}),
    ("row minimum", dict(settings="settings_row_min.tcl"), {"row heights"}),
    ("tile density", dict(settings="settings_tile_density.tcl"), {"tile logic, planned", "tile logic density"}),
    ("west density", dict(settings="settings_west_density.tcl"),
     {"west column", "channel widths", "west column density"}),
    ("north density", dict(settings="settings_north_density.tcl"),
     {"north strip", "logic rows", "north strip density"}),
    ("clock layers", dict(settings="settings_clock_layers.tcl"), {"clock layers"}),
    ("scan chain count", dict(settings="settings_scan_chains.tcl"), {"scan chains"}),
    ("core", dict(floorplan="floorplan_core.def", placed="placed_core.def"), {"core size"}),
    ("die", dict(floorplan="floorplan_die.def", placed="placed_die.def"), {"die size"}),
    ("north strip at minimum", dict(floorplan="floorplan_north_minimum.def", placed="placed_north_minimum.def"),
     {"north strip", "logic rows"}),
    ("SRAM missing", dict(placed="placed_sram_missing.def"), {"SRAMs placed", "channel blockages"}),
    ("orientation", dict(placed="placed_orientation.def"), {"SRAM orientation R0"}),
    ("tile order", dict(placed="placed_tile_order.def"), {"tile order"}),
    ("channel", dict(placed="placed_channel.def"), {"channel widths"}),
    ("west column", dict(placed="placed_west.def"), {"west column", "west column density"}),
    ("logic rows", dict(placed="placed_logic_rows.def"), {"logic rows"}),
    ("halo", dict(placed="placed_halo.def"), {"halos"}),
    ("blockage", dict(placed="placed_blockage.def"), {"channel blockages"}),
    ("unplaced", dict(placed="placed_unplaced.def"), {"cells placed"}),
    ("loose pin", dict(placed="placed_pin_loose.def"), {"pins by interface"}),
    ("pin layer", dict(placed="placed_pin_layer.def"), {"pin layers"}),
    ("pin side", dict(placed="placed_pin_side.def"), {"pins north"}),
    ("unswapped flop", dict(placed="placed_unswapped.def"), {"scan flops"}),
    ("scan ports", dict(scan="scan_ports.json"), {"scan chains"}),
    ("scan balance", dict(scan="scan_balance.json"), {"scan balance"}),
    ("scan flop left out", dict(scan="scan_missing.json"), {"scan flops"}),
    ("scan chain end", dict(scan="scan_ends.json"), {"scan chain ends"}),
    ("scan flop kept out but scanned", dict(settings="settings_scan_plain.tcl"), {"scan flops"}),
]


@pytest.mark.parametrize("inputs, expected", [(f[1], f[2]) for f in FAULTS], ids=[f[0] for f in FAULTS])
def test_fault_fails_its_checks(inputs, expected):
    result = run_check(**inputs)
    assert result.returncode == 1, result.stdout + result.stderr
    assert failed(result) == expected, result.stdout
    assert result.stdout.splitlines()[-1] == f"{len(expected)} failed"


# ----------------------------------------------------------------------------
# Inputs that cannot be checked
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("inputs, name, message", [
    (dict(placed="placed_truncated.def"), "inputs", "the file is cut short"),
    (dict(floorplan="absent.def"), "inputs", "absent.def"),
    (dict(settings="settings_error.tcl"), "inputs", "missing operand"),
    (dict(scan="absent.json"), "scan checks", "could not run"),
], ids=["truncated DEF", "missing DEF", "settings error", "missing chain list"])
def test_unreadable_input_fails(inputs, name, message):
    result = run_check(**inputs)
    assert result.returncode == 1
    line = verdicts(result)[name]
    assert line.startswith("FAIL") and message in line
    assert "Traceback" not in result.stderr


# ----------------------------------------------------------------------------
# Pending misses
# ----------------------------------------------------------------------------

def run_with_pending(tmp_path, rows, **inputs):
    pending = tmp_path / "pending"
    pending.write_text("".join(f"{row} a reason\n" for row in rows))
    result = run_check(**inputs)
    command = result.args + ["--pending", str(pending), "--level", "case"]
    return subprocess.run(command, capture_output=True, text=True)


def test_listed_miss_is_pending(tmp_path):
    result = run_with_pending(tmp_path, ["case_floorplan_halos"], placed="placed_halo.def")
    assert result.returncode == 0, result.stdout
    assert "PENDING halos" in result.stdout
    assert result.stdout.splitlines()[-1] == "0 failed"


def test_other_level_row_excuses_nothing(tmp_path):
    result = run_with_pending(tmp_path, ["other_floorplan_halos"], placed="placed_halo.def")
    assert result.returncode == 1
    assert failed(result) == {"halos"}


def test_listed_row_without_miss_fails(tmp_path):
    result = run_with_pending(tmp_path, ["case_floorplan_halos"])
    assert result.returncode == 1
    assert "FAIL  pending row case_floorplan_halos" in result.stdout
