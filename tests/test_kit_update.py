# =============================================================================
# test_kit_update.py
# Kit-update outputs on the installed kit and bad inputs
# =============================================================================

import json
import os
import re
import shutil
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "kit_update.py"
COMPARE = ROOT / "scripts" / "kit_update_compare.py"
CASES = ROOT / "tests" / "cases" / "kit_update"

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/sky130hd"))
SETRC = PLATFORM_DIR / "setRC.tcl"
TECH_LEF = PLATFORM_DIR / "lef" / "sky130_fd_sc_hd.tlef"
LIB_DIR = Path("sky130A/libs.ref/sky130_fd_sc_hd/lib")
RULES_DIR = Path("sky130A/libs.tech/openlane")
CORNERS = ["tt_025C_1v80", "ss_100C_1v60", "ff_n40C_1v95"]

FACTORS = {2: Decimal("1.15"), 3: Decimal("1.15"), 4: Decimal("1.10"), 5: Decimal("1.10")}
LAYER_FACTORS = {"met1": Decimal("1.15"), "met2": Decimal("1.15"), "met3": Decimal("1.10"), "met4": Decimal("1.10")}


def run(pdk_root, out, setrc=SETRC, tech_lef=TECH_LEF):
    command = [sys.executable, str(SCRIPT), "--pdk-root", str(pdk_root), "--setrc", str(setrc),
               "--tech-lef", str(tech_lef), "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True)


def kit_file(relative):
    path = PDK_ROOT / relative
    if not path.is_file():
        pytest.fail(f"installed kit lacks {path}")
    return path


def make_pdk(root, liberty=None, rules=None):
    """A kit tree of links to the installed files, with some replaced."""
    liberty = liberty or {}
    rules = rules or {}
    for corner in CORNERS:
        name = f"sky130_fd_sc_hd__{corner}.lib"
        target = root / LIB_DIR / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.symlink_to(liberty.get(corner, kit_file(LIB_DIR / name)))
    for corner in ["max", "nom", "min"]:
        name = f"rules.openrcx.sky130A.{corner}.calibre"
        target = root / RULES_DIR / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if corner in rules:
            if isinstance(rules[corner], str):
                target.write_text(rules[corner])
            else:
                target.symlink_to(rules[corner])
        else:
            target.symlink_to(kit_file(RULES_DIR / name))
    return root


def table_rows(path):
    """Rows of every DIST table as (layer, kind, line number, tokens)."""
    rows = []
    kind = layer = None
    inside = False
    for number, line in enumerate(path.read_text().splitlines()):
        text = line.strip()
        if match := re.match(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$", text):
            layer, kind = int(match.group(1)), match.group(2)
        elif text.startswith("DIST count"):
            inside = True
        elif text == "END DIST":
            inside = False
        elif inside:
            rows.append((layer, kind, number, text.split()))
    return rows


# -----------------------------------------------------------------------------
# Installed kit
# -----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def kit_out(tmp_path_factory):
    out = tmp_path_factory.mktemp("kit")
    result = run(PDK_ROOT, out)
    assert result.returncode == 0, result.stderr
    return out


def test_families(kit_out):
    summary = json.loads((kit_out / "kit_update.json").read_text())
    families = summary["families"]
    assert set(families) == {"mux4", "a2111oi", "o2111ai", "dlygate", "dlymetal", "clkdlybuf4s"}
    assert all(count > 0 for count in families.values())
    names = (kit_out / "dont_use.txt").read_text().split()
    assert len(names) == summary["banned_cells"] == sum(families.values())
    assert "sky130_fd_sc_hd__mux4_1" in names
    assert "sky130_fd_sc_hd__dlygate4sd3_1" in names
    assert not [name for name in names if re.search(r"__(a2111o|o2111a|mux2)_", name)]


def test_dont_use_tcl(kit_out):
    tclsh = shutil.which("tclsh")
    if tclsh is None:
        pytest.fail("tclsh is missing")
    script = f"source {kit_out / 'dont_use.tcl'}; puts [join $kit_update_dont_use \\n]"
    result = subprocess.run([tclsh], input=script, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert result.stdout.split() == (kit_out / "dont_use.txt").read_text().split()


def test_summary_inputs(kit_out):
    summary = json.loads((kit_out / "kit_update.json").read_text())
    paths = [entry["path"] for entry in summary["inputs"]]
    assert str(SETRC) in paths and str(TECH_LEF) in paths
    assert all(re.fullmatch(r"[0-9a-f]{64}", entry["sha256"]) for entry in summary["inputs"])
    assert summary["rules_layer_numbers"] == {"met1": 2, "met2": 3, "met3": 4, "met4": 5}
    for name in summary["outputs"]:
        assert (kit_out / name).is_file()


@pytest.mark.parametrize("corner", ["max", "nom", "min"])
def test_rules_scaled(kit_out, corner):
    source = kit_file(RULES_DIR / f"rules.openrcx.sky130A.{corner}.calibre")
    scaled = kit_out / f"rules.{corner}.calibre"

    # Shape: same lines, and text outside the tables unchanged
    before = source.read_text().splitlines()
    after = scaled.read_text().splitlines()
    assert len(before) == len(after)
    old_rows = table_rows(source)
    new_rows = table_rows(scaled)
    numbers = {row[2] for row in old_rows}
    for index, (old, new) in enumerate(zip(before, after)):
        if index not in numbers:
            assert old == new, f"line {index + 1} changed"

    # Coupling and fringe scaled on met1 to met4, all else untouched
    counted = {layer: 0 for layer in FACTORS}
    for (layer, kind, number, old), (_, _, _, new) in zip(old_rows, new_rows):
        assert len(old) == len(new) == 4, f"line {number + 1}"
        factor = FACTORS.get(layer) if kind != "RESOVER" else None
        for column in range(4):
            expected = Decimal(old[column])
            if factor and column in (1, 2):
                expected *= factor
            assert Decimal(new[column]) == expected, f"line {number + 1} column {column}"
        if factor:
            counted[layer] += 1
    assert all(counted.values()), counted


def test_layer_rc(kit_out):
    def read(path):
        values = {}
        for line in path.read_text().splitlines():
            words = line.split()
            if words and words[0] == "set_layer_rc":
                options = dict(zip(words[1::2], words[2::2]))
                key = options.get("-layer") or "via " + options["-via"]
                values[key] = options
        return values

    before = read(SETRC)
    after = read(kit_out / "layer_rc.tcl")
    assert before.keys() == after.keys()
    for key, options in before.items():
        assert Decimal(after[key]["-resistance"]) == Decimal(options["-resistance"])
        if "-capacitance" in options:
            factor = LAYER_FACTORS.get(key, Decimal(1))
            assert Decimal(after[key]["-capacitance"]) == Decimal(options["-capacitance"]) * factor
    wire_rc = [line.strip() for line in SETRC.read_text().splitlines() if line.startswith("set_wire_rc")]
    assert wire_rc and all(line in (kit_out / "layer_rc.tcl").read_text() for line in wire_rc)


# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

def assert_fails(result, message):
    assert result.returncode != 0
    assert message in result.stderr, result.stderr


@pytest.mark.parametrize("case, message", [
    ("rules_truncated.calibre", "file cut short"),
    ("rules_extra_line.calibre", "unparsed line: 'CONDUCTOR met2 THICKNESS 0.36'"),
    ("rules_layer_count.calibre", "LayerCount 5, but the technology LEF has 6 routing layers"),
    ("rules_dist_count.calibre", "table has 2 rows, its DIST count is 3"),
    ("rules_no_met3.calibre", "layer met3 (Metal 4) is not in the rules"),
])
def test_bad_rules(tmp_path, case, message):
    pdk = make_pdk(tmp_path / "pdk", rules={"max": CASES / case})
    assert_fails(run(pdk, tmp_path / "out"), message)
    assert not (tmp_path / "out").exists()


def test_extra_line_case_is_otherwise_sound(tmp_path):
    text = (CASES / "rules_extra_line.calibre").read_text().replace("CONDUCTOR met2 THICKNESS 0.36\n", "")
    pdk = make_pdk(tmp_path / "pdk", rules={corner: text for corner in ["max", "nom", "min"]})
    result = run(pdk, tmp_path / "out")
    assert result.returncode == 0, result.stderr


def test_rules_extra_line_in_kit_file(tmp_path):
    source = kit_file(RULES_DIR / "rules.openrcx.sky130A.max.calibre").read_text()
    text = source.replace("END DIST\n", "END DIST\nEND DIST\n", 1)
    pdk = make_pdk(tmp_path / "pdk", rules={"max": text})
    assert_fails(run(pdk, tmp_path / "out"), "unparsed line: 'END DIST'")


def test_empty_family(tmp_path):
    case = CASES / "liberty_no_mux4.lib"
    pdk = make_pdk(tmp_path / "pdk", liberty={corner: case for corner in CORNERS})
    assert_fails(run(pdk, tmp_path / "out"), "family mux4 is empty")


def test_corner_cell_sets_differ(tmp_path):
    pdk = make_pdk(tmp_path / "pdk", liberty={"ss_100C_1v60": CASES / "liberty_no_mux4.lib"})
    assert_fails(run(pdk, tmp_path / "out"), "cell set differs")


def test_delay_cell_not_a_buffer(tmp_path):
    case = CASES / "liberty_inverting_delay.lib"
    pdk = make_pdk(tmp_path / "pdk", liberty={corner: case for corner in CORNERS})
    assert_fails(run(pdk, tmp_path / "out"), "sky130_fd_sc_hd__dlymetal6s2s_1 of family dlymetal is not a buffer")


def test_setrc_without_met2(tmp_path):
    result = run(PDK_ROOT, tmp_path / "out", setrc=CASES / "setrc_no_met2.tcl")
    assert_fails(result, "no set_layer_rc line for met2")


def test_missing_rules(tmp_path):
    pdk = make_pdk(tmp_path / "pdk")
    (pdk / RULES_DIR / "rules.openrcx.sky130A.nom.calibre").unlink()
    assert_fails(run(pdk, tmp_path / "out"), "missing extraction rules")


def test_missing_setrc(tmp_path):
    assert_fails(run(PDK_ROOT, tmp_path / "out", setrc=tmp_path / "setRC.tcl"), "missing layer RC script")


# -----------------------------------------------------------------------------
# Capacitance comparison
# -----------------------------------------------------------------------------

def compare(scaled):
    command = [sys.executable, str(COMPARE), "--nets", str(CASES / "nets.tsv"),
               "--kit", str(CASES / "kit.spef"), "--scaled", str(CASES / scaled)]
    return subprocess.run(command, capture_output=True, text=True)


def test_compare_passes_scaled():
    result = compare("scaled.spef")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS 2 nets" in result.stdout


def test_compare_fails_unscaled():
    result = compare("unscaled.spef")
    assert result.returncode == 1
    assert "FAIL u_ch[0]/net_a: ratio 1.0000" in result.stdout


def test_compare_fails_missing_net(tmp_path):
    text = (CASES / "scaled.spef").read_text().replace("*D_NET *2", "*D_NET *3")
    (tmp_path / "scaled.spef").write_text(text)
    command = [sys.executable, str(COMPARE), "--nets", str(CASES / "nets.tsv"),
               "--kit", str(CASES / "kit.spef"), "--scaled", str(tmp_path / "scaled.spef")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode != 0
    assert "no *D_NET for net_b" in result.stderr
