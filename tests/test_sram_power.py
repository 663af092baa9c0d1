# =============================================================================
# test_sram_power.py
# SRAM power against its budget on small sign-off instance tables
# =============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "power"


def run_check(report, *options):
    command = [sys.executable, str(ROOT / "scripts" / "sram_power.py"), str(report), *options]
    return subprocess.run(command, capture_output=True, text=True)


def test_within_budget_passes():
    result = run_check(CASES / "report")
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert lines[1].split() == ["SRAM", "u_core.g_channel[0].u_channel.u_sram.u_macro", "2.900", "mW"]
    assert lines[-1] == "SRAM PASS most 3.0000 mW (u_core.g_channel[1].u_channel.u_sram.u_macro), limit 3.000 mW"


def test_over_budget_fails():
    result = run_check(CASES / "over.tsv")
    assert result.returncode == 1, result.stdout
    assert "SRAM u_core.g_channel[1].u_channel.u_sram.u_macro       3.100 mW  over" in result.stdout
    assert result.stdout.splitlines()[-1] == (
        "SRAM FAIL 1 of 2 over 3.000 mW, most 3.1000 mW (u_core.g_channel[1].u_channel.u_sram.u_macro)")


def test_limit_from_the_command_line():
    result = run_check(CASES / "over.tsv", "--limit", "3.2")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1].endswith("limit 3.200 mW")


@pytest.mark.parametrize("report, message", [
    (CASES / "absent.tsv", "missing instance table"),
    (CASES / "no_total.tsv", "no column total_w in the header"),
    (CASES / "no_sram.tsv", "no sky130_sram_2kbyte_1rw1r_32x512_8 instance"),
    (CASES / "bad_line.tsv", "bad_line.tsv:14: unread line"),
])
def test_unreadable_table_is_an_error(report, message):
    result = run_check(report)
    assert result.returncode == 2, result.stdout
    assert result.stdout.startswith("SRAM ERROR: ")
    assert message in result.stdout
