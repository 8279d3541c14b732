# The port register check must refuse clock pins that switch too slowly at the slow corner
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def test_slow_clock_pins_fail(tmp_path):
    settings = [f"FLOW_DIR={tmp_path}", "DESIGN_NAME=port_case",
                f"PORT_SKEW_INPUT={CASES / 'port_skew_slow_clock.v'}", f"PORT_SKEW_SDC={CASES / 'port_skew_slow_clock.sdc'}"]
    subprocess.run(["make", "--no-print-directory", "lib"] + settings, cwd=ROOT, check=True, capture_output=True,
                   timeout=300)
    result = subprocess.run(["make", "--no-print-directory", "do-check-port-skew"] + settings,
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert "west_in    slow       24" in output, output
    assert "FAIL west_in: clock pin transition 67.9 ps at the slow corner, over 45 ps" in output, output
