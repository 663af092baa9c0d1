# =============================================================================
# test_register_census.py
# Register census on a small netlist and activity file
# =============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "census"


def run_census(activity, *options, netlist=CASES / "netlist.v"):
    command = [sys.executable, str(ROOT / "scripts" / "register_census.py"),
               "--netlist", str(netlist), "--activity", str(activity), *options]
    return subprocess.run(command, capture_output=True, text=True)


def fields(result, *start):
    """Words of the line that begins with the given words."""
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:len(start)] == list(start):
            return words[len(start):]
    raise AssertionError(f"no line {' '.join(start)} in\n{result.stdout}")


def test_counts_by_group():
    result = run_census(CASES / "activity.saif")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[1].endswith("scope bench/dut, 1000.0 ns, 100 core clocks")
    assert fields(result, "census", "registers")[:5] == ["8,", "clock", "gates", "4,", "latches"]
    assert fields(result, "census", "group", "channel.u_taps/sums") == [
        "registers", "2", "edges/kclk", "800.0", "changes/kclk", "300.0", "share", "27.0%", "load", "37.5%"]
    assert fields(result, "census", "group", "channel.u_taps/dump")[:4] == ["registers", "1", "edges/kclk", "20.0"]
    assert fields(result, "census", "group", "channel.u_regs/settings")[:4] == [
        "registers", "1", "edges/kclk", "1000.0"]
    assert fields(result, "census", "group", "total")[:6] == [
        "registers", "8", "edges/kclk", "740.0", "changes/kclk", "127.5"]


def test_clock_sources_through_buffers():
    result = run_census(CASES / "activity.saif")
    assert fields(result, "census", "clock", "channel.u_gate")[:4] == ["registers", "3", "edges/kclk", "800.0"]
    assert fields(result, "census", "clock", "core_clk")[:2] == ["registers", "3"]
    assert fields(result, "census", "clock", "pclk")[:4] == ["registers", "1", "edges/kclk", "500.0"]
    assert fields(result, "census", "sram", "port", "1") == ["count", "1", "edges/kclk", "100.0"]


def test_clone_takes_its_gate_unit():
    result = run_census(CASES / "activity.saif")
    assert fields(result, "census", "gate", "channel.u_gate") == ["count", "2", "edges/kclk", "800.0"]
    assert "clock_gate_clone_0" not in result.stdout


@pytest.mark.parametrize("name, registers, edges", [
    ("outside_dump_bank", "5.0", "17.6"),
    ("settings", "1.0", "4.0"),
    ("stepped", "3.0", "9.6"),
    ("channel", "6.0", "17.7"),
    ("all", "8.0", "23.7"),
])
def test_edges_per_channel_and_sample(name, registers, edges):
    result = run_census(CASES / "activity.saif")
    assert fields(result, "census", "sample", name) == [
        "registers/channel", registers, "edges/channel/sample", edges]


@pytest.mark.parametrize("activity, options, message", [
    (CASES / "missing_net.saif", [], "has no toggle count for 1 of the nets"),
    (CASES / "truncated.saif", [], "groups not closed"),
    (CASES / "absent.saif", [], "missing activity file"),
    (CASES / "netlist.v", [], "not a SAIF file"),
    (CASES / "activity.saif", ["--scope", "bench"], "no instance bench with the net core_clk"),
])
def test_bad_activity_fails(activity, options, message):
    result = run_census(activity, *options)
    assert result.returncode == 1, result.stdout
    assert result.stdout.startswith("census FAIL: ")
    assert message in result.stdout
    assert "census group" not in result.stdout


def test_missing_netlist_fails():
    result = run_census(CASES / "activity.saif", netlist=CASES / "absent.v")
    assert result.returncode == 1
    assert result.stdout.startswith("census FAIL: missing netlist")
