# The floorplan check must refuse a floorplan that breaks the plan
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def test_bad_floorplan_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(CASES / "floorplan_bad.def"),
         str(CASES / "floorplan_bad.mk"), "--synth-report", str(CASES / "floorplan_bad.mk")],
        cwd=ROOT, capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    assert result.returncode == 1, output
    for message in ("way 0 is R0", "not flush with the north edge",
                    "on the wrong edge, req_valid", "clk is not at the middle", "signal routing M2 to M8",
                    "CORE_UTILIZATION is 0.6", "scan: chain 0 has no ports", "no blockage over its halo"):
        assert message in output, f"missing '{message}' in:\n{output}"
