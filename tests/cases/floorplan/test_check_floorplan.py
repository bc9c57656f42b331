import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CHECK = ROOT / "scripts" / "check_floorplan.py"
CASES = Path(__file__).resolve().parent


def run_check(path):
    result = subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True, timeout=300)
    rules = {}
    for line in result.stdout.splitlines():
        verdict, _, rest = line.partition("  ")
        if verdict in ("PASS", "FAIL"):
            name, _, figure = rest.strip().partition("  ")
            rules[name.strip()] = (verdict, figure.strip())
    return result.returncode, rules


def test_pin_on_wrong_side_fails():
    code, rules = run_check(CASES / "pin_wrong_side.def")
    assert code == 1
    verdict, figure = rules["pin sides and layers"]
    assert verdict == "FAIL"
    assert "tx_data[0] on west M4, expected east M4" in figure
    assert "rx_data[0]" not in figure
    assert rules["pin slices"][0] == "PASS"


def test_pin_moved_to_its_side_passes(tmp_path):
    # The same case with tx_data[0] moved to the east die edge.
    text = (CASES / "pin_wrong_side.def").read_text()
    fixed = text.replace("+ PLACED ( 120 360300 ) N ;", "+ PLACED ( 267666 360300 ) N ;")
    assert fixed != text
    case = tmp_path / "pin_on_its_side.def"
    case.write_text(fixed)
    _, rules = run_check(case)
    assert rules["pin sides and layers"] == ("PASS", "2 of 2 pins on their side and layer")


def test_unreadable_settings_fail():
    result = subprocess.run([sys.executable, str(CHECK), str(CASES / "pin_wrong_side.def"),
                             "--settings", str(CASES / "settings_unreadable.tcl")],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 1
    assert "FAIL  read" in result.stdout
    assert "cannot read 'set aspect_ratio [expr {7.0 / 5.0}]'" in result.stdout


def test_utilization_rule_bounds(tmp_path):
    # The rule alone, run under OpenROAD's Python, where the check's module imports.
    probe = tmp_path / "probe.py"
    probe.write_text(
        "import sys\n"
        f"sys.path.insert(0, {str(ROOT / 'scripts')!r})\n"
        "import check_floorplan\n"
        "class Floorplan:\n"
        "    def __init__(self, figure):\n"
        "        self.figure = figure\n"
        "    def utilization(self, with_taps):\n"
        "        return self.figure\n"
        "for figure in (46.38, 45.6, 46.6, 45.4):\n"
        "    text, passed = check_floorplan.rule_floorplan_utilization({'target_utilization': 0.46}, Floorplan(figure))\n"
        "    print('RULE', figure, 'PASS' if passed else 'FAIL', text)\n")
    openroad = shutil.which("openroad")
    assert openroad is not None
    result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "-python", str(probe)],
                            capture_output=True, text=True, timeout=300)
    verdicts = {line.split()[1]: line.split()[2] for line in result.stdout.splitlines() if line.startswith("RULE ")}
    assert verdicts == {"46.38": "PASS", "45.6": "PASS", "46.6": "FAIL", "45.4": "FAIL"}
