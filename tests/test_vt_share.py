import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "vt_share.py"


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True, timeout=60)


def test_slvt_heavy_lane_fails():
    result = run("--lane", str(CASES / "vt_share_lane_slvt_heavy.v"))
    assert result.returncode != 0
    assert "40.00" in result.stdout
    assert "FAIL" in result.stdout


def test_share_at_the_limit_passes_with_taps_left_out():
    result = run("--lane", str(CASES / "vt_share_lane_at_limit.v"), "--top", str(CASES / "vt_share_top_eight_lanes.v"))
    assert result.returncode == 0, result.stdout
    total = [line for line in result.stdout.splitlines() if line.startswith("total (8 lanes + top)")]
    assert len(total) == 1
    assert total[0].split()[5:7] == ["36", "9"]


def test_level_given_for_the_other_fails():
    result = run("--top", str(CASES / "vt_share_lane_at_limit.v"))
    assert result.returncode != 0
    assert "not smc_top" in result.stdout


def test_missing_input_fails():
    result = run("--lane", str(ROOT / "build" / "checks" / "no_such_netlist.v"))
    assert result.returncode != 0
    assert "FAILED" in result.stdout
