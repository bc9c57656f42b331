import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
SCRIPT = ROOT / "scripts" / "check_views.py"
VIEWS = ROOT / "build" / "flow" / "handoff"
NEEDED = ["nilgiri_xc.v", "nilgiri_xc.lef", "nilgiri_xc_func_a_SS.lib", "nilgiri_xc_func_a_FF.lib"]

# The bad views are edited copies of the hand-off views that make handoff
# wrote, so these tests need a routed database's views and are not run in CI.


@pytest.fixture
def views(tmp_path):
    missing = [name for name in NEEDED if not (VIEWS / name).is_file()]
    if missing:
        reason = "no hand-off views in %s (missing %s); run make handoff first" % (VIEWS, ", ".join(missing))
        print(reason)
        pytest.skip(reason)
    folder = tmp_path / "views"
    folder.mkdir()
    for path in VIEWS.iterdir():
        if path.suffix in (".v", ".lef", ".lib"):
            (folder / path.name).symlink_to(path)
    return folder


def edit(folder, name, pattern, replacement, count=1):
    """Replace a symlinked view by an edited copy, count None for every match."""
    path = folder / name
    text = path.read_text()
    text, made = re.subn(pattern, replacement, text, flags=re.S)
    assert made == count or (count is None and made > 0), "the edit of %s matched %d times" % (name, made)
    path.unlink()
    path.write_text(text)


def check(folder, tmp_path, corners="SS"):
    result = subprocess.run([sys.executable, str(SCRIPT), "--views", str(folder), "--modes", "func_a",
                             "--corners", corners, "--work", str(tmp_path / "work")],
                            capture_output=True, text=True, timeout=1800)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def test_good_views_pass(views, tmp_path):
    code, output = check(views, tmp_path, "SS,FF")
    assert code == 0
    assert re.search(r"func_a  SS     port to register path rx_\S+ to u_west, setup slack -?\d+\.\d+ ps", output)
    assert re.search(r"func_a  FF     transmit +-?\d+\.\d+ +-?\d+\.\d+ 1064/1064  tx_", output)
    assert "check_views: PASS, 2 views of nilgiri_xc in func_a" in output


def test_liberty_without_a_setup_arc_fails(views, tmp_path):
    edit(views, "nilgiri_xc_func_a_SS.lib",
         r'(pin\("rx_data\[5\]"\) \{.*?)      timing\(\) \{\n        related_pin : "clk_pll_a";\n'
         r'        timing_type : setup_rising;\n(?:[^\n]*\n)*?      \}\n', r"\1")
    code, output = check(views, tmp_path)
    assert code == 1
    assert "func_a SS: receive has 1063 of 1064 pins timed, first untimed u_west/rx_data[5]" in output
    assert "func_a SS: link has 1063 of 1064 pins timed, first untimed u_east/rx_data[5]" in output


def test_liberty_without_any_arc_fails(views, tmp_path):
    edit(views, "nilgiri_xc_func_a_SS.lib", r"\n      timing\(\) \{\n(?:[^\n]*\n)*?      \}(?=\n)", "", count=None)
    code, output = check(views, tmp_path)
    assert code == 1
    assert "func_a SS: receive has 0 of 1064 pins timed" in output
    assert "func_a SS: no port to register path was reported" in output


def test_lef_without_a_pin_fails(views, tmp_path):
    edit(views, "nilgiri_xc.lef", r"\n  PIN tx_pull\[3\]\n.*?\n  END tx_pull\[3\]\n", "\n")
    code, output = check(views, tmp_path)
    assert code == 1
    assert "no pin tx_pull[3]" in output


def test_lef_without_supply_pin_fails(views, tmp_path):
    edit(views, "nilgiri_xc.lef", r"\n  PIN VSS\n.*?\n  END VSS\n", "\n")
    code, output = check(views, tmp_path)
    assert code == 1
    assert "no supply pin VSS" in output


def test_liberty_with_supply_as_signal_fails(views, tmp_path):
    edit(views, "nilgiri_xc_func_a_SS.lib", r'pg_pin\("VDD"\) \{\n[^}]*\}',
         'pin("VDD") {\n      direction : input;\n      capacitance : 0.0000;\n    }')
    code, output = check(views, tmp_path)
    assert code == 1
    assert "pin VDD is not a port of the netlist" in output


def test_fast_model_with_slow_arcs_fails(views, tmp_path):
    # The fast view is the slow one under the fast corner's name and
    # conditions, as written with both corners loaded.
    fast = (VIEWS / "nilgiri_xc_func_a_FF.lib").read_text()
    conditions = {name: re.search(r"\n  %s\s*:\s*([-0-9.]+);" % name, fast).group(1)
                  for name in ("nom_voltage", "nom_temperature")}
    slow = (VIEWS / "nilgiri_xc_func_a_SS.lib").read_text()
    slow = slow.replace("library (nilgiri_xc_func_a_SS)", "library (nilgiri_xc_func_a_FF)", 1)
    for name, value in conditions.items():
        slow = re.sub(r"(\n  %s\s*:\s*)[-0-9.]+;" % name, r"\g<1>%s;" % value, slow, count=1)
    (views / "nilgiri_xc_func_a_FF.lib").unlink()
    (views / "nilgiri_xc_func_a_FF.lib").write_text(slow)
    code, output = check(views, tmp_path, "SS,FF")
    assert code == 1
    assert re.search(r"func_a: transmit setup slack is -?\d+\.\d ps at SS and -?\d+\.\d ps at FF, "
                     r"so the FF model is no faster", output)
