# =============================================================================
# test_ci_gate.py
# Gate verdicts on the stored stage summaries
# =============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "ci_gate"


def run_gate(reports, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "ci_gate.py"),
               "--reports", str(CASES / reports), "--pending", str(CASES / "pending"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_listed_setup_miss_passes():
    result = run_gate("pass")
    assert result.returncode == 0, result.stdout
    assert "GATE pending place: setup_wns_ns -0.214" in result.stdout
    assert result.stdout.rstrip().endswith("GATE PASS stages place, 1 pending")


def test_bad_summary_fails():
    result = run_gate("fail")
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    for expected in ["GATE FAIL route: unrouted_nets 2",
                     "GATE FAIL route: setup_wns_ns -0.052, not pending",
                     "GATE FAIL route: hold_wns_ns is null, not a number",
                     "GATE FAIL route: router_drc 4, not pending"]:
        assert expected in lines


def test_missing_stage_fails():
    result = run_gate("pass", "--stages", "place", "route")
    assert result.returncode == 1
    assert "GATE FAIL route: summary missing" in result.stdout


def test_no_summary_fails():
    result = run_gate("missing")
    assert result.returncode == 1
    assert "no stage summary to judge" in result.stdout
