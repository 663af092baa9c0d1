# =============================================================================
# test_clock_picture.py
# Clock picture script on small good and bad DEFs
# =============================================================================

import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "clock_picture"


def lefs():
    # The make target passes the kit's LEFs; without them the test fails.
    value = os.environ.get("CLOCK_PICTURE_LEFS", "")
    paths = value.split()
    assert paths, "CLOCK_PICTURE_LEFS is not set (run through make check-model)"
    for path in paths:
        assert pathlib.Path(path).is_file(), f"missing LEF {path}"
    return paths


def draw(case, tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "clock_picture.py"),
               "--def", str(CASES / f"{case}.def"), "--lef", *lefs(),
               "--trunk", "clock_root_clock", "--trunk", "clock_rib_*_clock",
               "--out", str(tmp_path / f"{case}.png")]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_case_draws_every_clock_net(tmp_path):
    result = draw("good", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    picture = tmp_path / "good.png"
    assert picture.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"
    assert "3 clock nets" in result.stdout + result.stderr


@pytest.mark.parametrize("case, message", [
    ("no_clock", "no net has USE CLOCK"),
    ("bad_point", "bad point ( 80000 )"),
    ("unrouted", "2 of 3 clock nets drawn"),
    ("truncated", "NETS section has no END NETS"),
    ("absent", "missing file"),
])
def test_bad_case_fails(case, message, tmp_path):
    result = draw(case, tmp_path)
    assert result.returncode != 0
    assert message in result.stdout + result.stderr
    assert not (tmp_path / f"{case}.png").exists()
