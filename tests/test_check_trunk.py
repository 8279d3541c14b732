# The trunk check must refuse a clock trunk routed low
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def test_low_trunk_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_trunk.py"), str(CASES / "trunk_low_share.def"), "--clocks", "clk"],
        cwd=ROOT, capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    assert result.returncode == 1, output
    assert "FAIL clk: 28.5% of 69.9 um on M5-M7" in output, output
    assert "1 passed, 1 failed" in output, output


def test_share_list_written(tmp_path):
    listing = tmp_path / "trunk.txt"
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_trunk.py"), str(CASES / "trunk_low_share.def"), "--clocks", "clk",
         "--list", str(listing)],
        cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode == 1, result.stdout + result.stderr
    lines = listing.read_text().splitlines()
    assert lines[2].split() == ["clk", "69.9", "19.9", "28.5"], lines
    assert lines[3].split() == ["clknet_trunk", "60.0", "60.0", "100.0"], lines
    assert lines[-1] == "trunk check: 1 passed, 1 failed (at least 95% each)", lines
