# =============================================================================
# test_crossing_delay.py
# Delay-per-mm check on a small layout and path report
# =============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "crossing"


def run_check(*options, paths=CASES / "paths.rpt", layout=CASES / "layout.def"):
    command = [sys.executable, str(ROOT / "scripts" / "crossing_delay.py"),
               "--paths", str(paths), "--def", str(layout), *options]
    return subprocess.run(command, capture_output=True, text=True)


def test_wire_within_limit_passes():
    result = run_check("--limit", "0.6")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[2].split() == ["0.389", "0.700", "1800", "2", "gate_a", "->", "gate_b"]
    assert "CROSSING PASS worst 0.389 ns/mm" in result.stdout


def test_wire_over_limit_fails():
    result = run_check("--limit", "0.3")
    assert result.returncode == 1
    assert "CROSSING FAIL 1 wires over 0.300 ns/mm, worst 0.389 ns/mm" in result.stdout


def test_no_long_wire_fails():
    result = run_check("--limit", "0.6", "--min-length", "5000")
    assert result.returncode == 1
    assert "no wire of 5000 um or more" in result.stdout


def test_other_group_only_fails():
    result = run_check("--limit", "0.6", "--group", "pclk")
    assert result.returncode == 1
    assert "no paths" in result.stdout


def test_unread_point_line_fails(tmp_path):
    bad = tmp_path / "paths.rpt"
    text = (CASES / "paths.rpt").read_text()
    bad.write_text(text.replace("    0.10    5.60 ^ gate_b/A (sky130_fd_sc_hd__nand2_1)",
                                "    0.10    5.60 ^ gate_b/A lost cell"))
    result = run_check("--limit", "0.6", paths=bad)
    assert result.returncode == 1
    assert "unread point line" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run_check("--limit", "0.6", paths=tmp_path / "none.rpt")
    assert result.returncode == 1
    assert "missing path report" in result.stdout


def test_wire_inside_one_unit_is_no_crossing(tmp_path):
    layout = tmp_path / "layout.def"
    paths = tmp_path / "paths.rpt"
    layout.write_text((CASES / "layout.def").read_text().replace("gate_a", "u_core.u_stream.gate_a")
                      .replace("gate_b", "u_core.u_stream.gate_b"))
    paths.write_text((CASES / "paths.rpt").read_text().replace("gate_a", "u_core.u_stream.gate_a")
                     .replace("gate_b", "u_core.u_stream.gate_b"))
    result = run_check("--limit", "0.3", "--crossings", "--core-prefix", "u_core.", paths=paths, layout=layout)
    assert result.returncode == 1
    assert "no wire of 1000 um or more" in result.stdout
    result = run_check("--limit", "0.3", paths=paths, layout=layout)
    assert "CROSSING FAIL 1 wires over 0.300 ns/mm" in result.stdout


def test_wire_between_units_is_a_crossing(tmp_path):
    layout = tmp_path / "layout.def"
    paths = tmp_path / "paths.rpt"
    layout.write_text((CASES / "layout.def").read_text().replace("gate_a", "u_core.g_channel[0].gate_a")
                      .replace("gate_b", "u_core.u_stream.gate_b"))
    paths.write_text((CASES / "paths.rpt").read_text().replace("gate_a", "u_core.g_channel[0].gate_a")
                     .replace("gate_b", "u_core.u_stream.gate_b"))
    result = run_check("--limit", "0.3", "--crossings", "--core-prefix", "u_core.", paths=paths, layout=layout)
    assert "CROSSING FAIL 1 wires over 0.300 ns/mm, worst 0.389 ns/mm" in result.stdout
