# =============================================================================
# test_eco_checks.py
# ECO layout checks on small frozen and ECO DEFs
# =============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco"
CHECKS = ("banned", "share", "macros", "clock_root")


def run_checks(eco, dont_use="dont_use.txt"):
    command = [sys.executable, str(ROOT / "scripts" / "eco_checks.py"),
               "--frozen", str(CASES / "frozen.def"), "--eco", str(CASES / eco),
               "--dont-use", str(CASES / dont_use)]
    return subprocess.run(command, capture_output=True, text=True)


def test_small_change_passes():
    result = run_checks("eco_pass.def")
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert "ECO changed 1 3.846%  limit 4.0%" in lines
    for check in CHECKS:
        assert f"ECO {check} PASS" in lines
    assert lines[-1] == "ECO PASS"


@pytest.mark.parametrize("case, failing, figure", [
    ("banned_cell.def", "banned", "ECO banned_instances 1"),
    ("big_change.def", "share", "ECO changed 2 7.692%  limit 4.0%"),
    ("moved_macro.def", "macros", "ECO macros 1 changed 1"),
    ("moved_root.def", "clock_root", "ECO clock clock_root at (4760, 5440) N"),
    ("root_family.def", "clock_root",
     "ECO clock clock_root is sky130_fd_sc_hd__buf_16, not of the sky130_fd_sc_hd__clkbuf family"),
    ("moved_clock_pin.def", "clock_root", "ECO clock pin core_clk moved or reshaped"),
])
def test_bad_layout_fails_its_check_alone(case, failing, figure):
    result = run_checks(case)
    assert result.returncode == 1, result.stdout
    lines = result.stdout.splitlines()
    assert figure in lines
    for check in CHECKS:
        verdict = "FAIL" if check == failing else "PASS"
        assert f"ECO {check} {verdict}" in lines
    assert lines[-1] == "ECO FAIL"


def test_unreadable_def_fails():
    result = run_checks("no_components.def")
    assert result.returncode == 1
    assert result.stdout.strip() == "ECO FAIL: no COMPONENTS section"


def test_missing_banned_list_fails():
    result = run_checks("eco_pass.def", dont_use="absent.txt")
    assert result.returncode == 1
    assert result.stdout.startswith("ECO FAIL: missing banned-cell list")
