"""Tests of the report digest and the report comparison, on small reports."""

import copy
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DIGEST = ROOT / "scripts" / "report_digest.py"
COMPARE = ROOT / "scripts" / "compare_reports.py"

REPORT = {
    "name": "heze_sqm",
    "verdict": "PASS",
    "figures": {"setup_slack_ns": 0.215453, "hold_slack_ns": 0.072771, "rtl_simulation_s": 18.1},
    "checks": {"timing": {"status": "PASS", "items": []}, "drc": {"status": "PASS"}},
    "inputs": {
        "build/r1/5_final.def": "a" * 64,
        "build/r1/6_final.gds": "b" * 64,
        "signoff/heze_sqm.toml": "c" * 64,
    },
}


def write(path, data):
    path.write_text(json.dumps(data))
    return path


def run(script, *args):
    return subprocess.run([sys.executable, str(script), *map(str, args)],
                          capture_output=True, text=True)


def digest_of(tmp_path, report, name="digest.json"):
    out = tmp_path / name
    result = run(DIGEST, write(tmp_path / ("report_" + name), report), out, "--run", 1)
    assert result.returncode == 0, result.stderr
    return out


def test_digest_names_layout_folder(tmp_path):
    digest = json.loads(digest_of(tmp_path, REPORT).read_text())
    assert "LAYOUT/5_final.def" in digest["inputs"]
    assert digest["checks"] == {"drc": {"status": "PASS"}, "timing": {"status": "PASS"}}
    assert digest["generated"].startswith("by scripts/report_digest.py")


def test_rebuild_in_other_folder_compares_equal(tmp_path):
    new = copy.deepcopy(REPORT)
    new["inputs"] = {p.replace("build/r1", "build/heze_sqm"): h for p, h in REPORT["inputs"].items()}
    new["inputs"]["build/heze_sqm/6_final.gds"] = "d" * 64
    new["figures"]["rtl_simulation_s"] = 19.2
    result = run(COMPARE, digest_of(tmp_path, REPORT), write(tmp_path / "new.json", new),
                 "--ignore-input", "*.gds")
    assert result.returncode == 0, result.stdout
    assert "REPORTS EQUAL" in result.stdout


def test_changed_figure_status_or_input_differs(tmp_path):
    recorded = digest_of(tmp_path, REPORT)
    for change in ("figure", "status", "input"):
        new = copy.deepcopy(REPORT)
        if change == "figure":
            new["figures"]["setup_slack_ns"] = 0.2155
        elif change == "status":
            new["checks"]["drc"]["status"] = "FAIL"
        else:
            new["inputs"]["build/r1/5_final.def"] = "e" * 64
        result = run(COMPARE, recorded, write(tmp_path / f"{change}.json", new), "--ignore-input", "*.gds")
        assert result.returncode == 1, (change, result.stdout)
        assert "REPORTS DIFFER" in result.stdout


def test_missing_section_is_not_a_pass(tmp_path):
    bad = {k: v for k, v in REPORT.items() if k != "inputs"}
    result = run(DIGEST, write(tmp_path / "bad.json", bad), tmp_path / "out.json", "--run", 1)
    assert result.returncode == 2
    assert not (tmp_path / "out.json").exists()
    result = run(COMPARE, digest_of(tmp_path, REPORT), tmp_path / "bad.json")
    assert result.returncode == 2
