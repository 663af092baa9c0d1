# =============================================================================
# test_power_by_unit.py
# Power by unit and kind on a small sign-off instance table
# =============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "power"


def run_power(report, *options):
    command = [sys.executable, str(ROOT / "scripts" / "power_by_unit.py"), str(report), *options]
    return subprocess.run(command, capture_output=True, text=True)


def row(result, name):
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:2] == ["power", name]:
            return words[2:]
    raise AssertionError(f"no row {name} in\n{result.stdout}")


def test_report_folder_by_clock_network():
    result = run_power(CASES / "report")
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert lines[0] == f"power table {CASES / 'report' / 'power' / 'instances.tsv'}, 15 instances, 12.500 mW"
    assert lines[1].startswith("power clock kind by network: 4 buffers, inverters and gates behind core_clk, pclk")
    assert row(result, "group") == ["clock", "registers", "logic", "sram", "total", "channel", "share"]
    assert row(result, "total") == ["4.800", "1.300", "0.500", "5.900", "12.500", "100.0%"]
    assert row(result, "(top)") == ["4.700", "0.000", "0.100", "0.000", "4.800", "38.4%"]
    assert row(result, "channel.u_gate") == ["0.100", "0.000", "0.000", "0.000", "0.100", "0.050", "0.8%"]
    assert row(result, "channel.u_regs/settings") == ["0.000", "0.600", "0.000", "0.000", "0.600", "0.300", "4.8%"]
    assert row(result, "channel.u_taps/rest") == ["0.000", "0.000", "0.300", "0.000", "0.300", "0.150", "2.4%"]
    assert "power report power_mw exceeds the instances' sum by 6.000 mW" in lines


def test_table_alone_by_cell():
    result = run_power(CASES / "over.tsv")
    assert result.returncode == 0, result.stdout
    assert "power clock kind by cell: clock buffers, clock inverters and clock gates" in result.stdout
    assert row(result, "total") == ["4.900", "1.300", "0.400", "6.000", "12.600", "100.0%"]
    assert "power report none, instance figures only" in result.stdout


@pytest.mark.parametrize("report, options, message", [
    (CASES / "absent.tsv", [], "missing instance table"),
    (CASES / "no_total.tsv", [], "no column total_w in the header"),
    (CASES / "bad_line.tsv", [], "bad_line.tsv:14: unread line"),
    (CASES / "report", ["--netlist", str(CASES / "absent.v")], "missing netlist"),
    (CASES / "report", ["--netlist", str(ROOT / "tests" / "cases" / "census" / "netlist.v")],
     "2 clock cells of"),
])
def test_bad_input_fails(report, options, message):
    result = run_power(report, *options)
    assert result.returncode == 1, result.stdout
    assert result.stdout.startswith("power FAIL: ")
    assert message in result.stdout
