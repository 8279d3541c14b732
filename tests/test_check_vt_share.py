# The Vt check must refuse a netlist with too many SLVT cells
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def test_slvt_heavy_netlist_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_vt_share.py"), str(CASES / "vt_share_high.v")],
        cwd=ROOT, capture_output=True, text=True, timeout=60)
    output = result.stdout + result.stderr
    assert result.returncode == 1, output
    assert "FAIL SLVT share 50.0% of 4 cells, over 32%" in output, output
