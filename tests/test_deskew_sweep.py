import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The lane's deskew FIFO at 16 entries: its rating is (16 - 3) x 1.28 ns, below the rated skew of the sweep
LANE_FILE = "smc_lane.sv"
DEPTH_LINE = "  parameter int DESKEW_DEPTH = 24\n"
SHALLOW_LINE = "  parameter int DESKEW_DEPTH = 16\n"


def test_deskew_sweep_fails_with_a_shallower_deskew_fifo(mutated_rtl):
    rtl, work = mutated_rtl("deskew_depth16", LANE_FILE, DEPTH_LINE, SHALLOW_LINE)
    result = subprocess.run([sys.executable, str(ROOT / "tests" / "deskew_sweep.py"), "--rtl", str(rtl),
                             "--build", str(work), "--seeds", "1"], capture_output=True, text=True,
                            timeout=1200)
    assert result.returncode != 0
    assert "skew=20 seed=1: " in result.stdout
    assert "aligns and stays up: MISS" in result.stdout
    assert "deskew sweep: FAILED" in result.stdout
