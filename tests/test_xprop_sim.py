# The four-state simulation must refuse a control output that no reset reaches
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def test_unreset_ready_fails(tmp_path):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "xprop_sim.py"), "--work", str(tmp_path),
         "--sources", str(CASES / "xprop_unreset_ready.sv"), "--models"],
        cwd=ROOT, capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    assert result.returncode == 1, output
    assert "unknown req_ready" in output, output
    assert "XPROP FAIL" in output, output
    assert "unknown rsp_valid" not in output, output
