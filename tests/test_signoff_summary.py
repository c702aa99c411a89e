import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "signoff_summary"
CHECKS = ["flat-timing", "vt-share", "long-run"]


def write_step(steps, name, status, log="", mtime=1_000_000):
    (steps / f"{name}.log").write_text(log)
    if status is not None:
        (steps / f"{name}.status").write_text(f"{status}\n")
        os.utime(steps / f"{name}.status", (mtime, mtime))


def write_report(reports, level, ir_status):
    (reports / level).mkdir(parents=True)
    (reports / level / "report.json").write_text(json.dumps({"checks": {"ir": {"status": ir_status}}}))


def summary(tmp_path):
    arguments = [str(tmp_path / "steps"), "--level", "smc_lane", "--level", "smc_top", "--reports", str(tmp_path),
                 "--out", str(tmp_path / "summary.txt")]
    for check in CHECKS:
        arguments += ["--check", check]
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True, timeout=60)


def results(tmp_path, top_verdict, flat_status, long_run_status):
    steps = tmp_path / "steps"
    steps.mkdir()
    for level in ("smc_lane", "smc_top"):
        write_step(steps, f"{level}.build", 0)
    write_step(steps, "smc_lane.signoff", 0, "ir      pass\nSIGNOFF PASS\n")
    write_step(steps, "smc_top.signoff", 1 if top_verdict == "FAIL" else 0, f"SIGNOFF {top_verdict}\n")
    write_report(tmp_path, "smc_lane", "pass")
    write_report(tmp_path, "smc_top", "pass")
    write_step(steps, "flat-timing", flat_status)
    write_step(steps, "vt-share", 0)
    write_step(steps, "long-run", long_run_status)


def test_all_passing_exits_zero(tmp_path):
    results(tmp_path, "PASS", 0, 0)
    result = summary(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "smc_top signoff: SIGNOFF PASS" in result.stdout.splitlines()
    assert "signoff summary: 9 of 9 pass" in result.stdout
    assert (tmp_path / "summary.txt").read_text() == result.stdout


def test_failed_check_open_level_and_missing_step_fail(tmp_path):
    results(tmp_path, "OPEN", 2, None)
    result = summary(tmp_path)
    lines = result.stdout.splitlines()
    assert result.returncode != 0
    assert "smc_lane signoff: SIGNOFF PASS" in lines
    assert "smc_top signoff: SIGNOFF OPEN" in lines
    assert "flat-timing: FAIL (exit 2)" in lines
    assert "long-run: FAIL (did not run)" in lines
    assert "vt-share: pass" in lines
    assert lines[-1] == "signoff summary: 6 of 9 pass, 3 FAIL"


def test_stale_report_fails_the_ir_line(tmp_path):
    results(tmp_path, "PASS", 0, 0)
    os.utime(tmp_path / "smc_top" / "report.json", (10, 10))
    result = summary(tmp_path)
    assert result.returncode != 0
    assert "smc_top ir: FAIL (no report of this run)" in result.stdout.splitlines()
