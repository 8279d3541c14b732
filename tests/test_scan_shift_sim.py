# The scan shift simulation must refuse a netlist with a cut chain
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def test_cut_chain_fails(tmp_path):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "scan_shift_sim.py"), str(CASES / "scan_chain_cut.v"),
         str(CASES / "scan_chain_cut.txt"), "--top", "scan_case", "--work", str(tmp_path)],
        cwd=ROOT, capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    assert result.returncode == 1, output
    assert "chain  0 clk      4 flops" in output, output
    assert "FAIL chain 1: scan_out[1] never repeats scan_in[1]" in output, output
