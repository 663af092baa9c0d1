# =============================================================================
# test_banned_cells.py
# Banned-cell check on small netlists and DEFs
# =============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "banned"
ECO_CASES = ROOT / "tests" / "cases" / "eco"


def run_check(layout, dont_use=CASES / "dont_use.txt"):
    command = [sys.executable, str(ROOT / "scripts" / "banned_cells.py"), str(layout),
               "--dont-use", str(dont_use)]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.mark.parametrize("layout, instances", [
    (CASES / "clean.v", 4),
    (ECO_CASES / "eco_pass.def", 30),
])
def test_clean_layout_passes(layout, instances):
    result = run_check(layout)
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert f"CELLS instances {instances} in {layout}" in lines
    assert "CELLS banned_instances 0" in lines
    assert lines[-1] == "CELLS PASS"


@pytest.mark.parametrize("layout, findings", [
    (CASES / "banned.v", [
        "CELLS banned sky130_fd_sc_hd__dlygate4sd3_1 1, such as hold1",
        "CELLS banned sky130_fd_sc_hd__mux4_1 1, such as \\u_core.g_channel[11].u_channel.u_taps._03869_",
        "CELLS banned_instances 2",
    ]),
    (ECO_CASES / "banned_cell.def", [
        "CELLS banned sky130_fd_sc_hd__mux4_1 1, such as u03",
        "CELLS banned_instances 1",
    ]),
])
def test_banned_cell_fails(layout, findings):
    result = run_check(layout)
    assert result.returncode == 1, result.stdout
    lines = result.stdout.splitlines()
    for finding in findings:
        assert finding in lines
    assert lines[-1] == "CELLS FAIL"


@pytest.mark.parametrize("layout, dont_use, message", [
    (CASES / "no_cells.v", CASES / "dont_use.txt", "no cell instance in"),
    (CASES / "absent.v", CASES / "dont_use.txt", "missing netlist"),
    (ECO_CASES / "no_components.def", CASES / "dont_use.txt", "no COMPONENTS section"),
    (CASES / "dont_use.txt", CASES / "dont_use.txt", "is neither a DEF nor a Verilog netlist"),
    (CASES / "clean.v", CASES / "absent.txt", "missing banned-cell list"),
    (CASES / "clean.v", CASES / "no_dlymetal.txt", "has no cell of the dlymetal family"),
])
def test_unreadable_input_fails(layout, dont_use, message):
    result = run_check(layout, dont_use)
    assert result.returncode == 1
    assert result.stdout.startswith("CELLS FAIL: ")
    assert message in result.stdout
