import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "common" / "stamp"


def stamp(path, *arguments):
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *map(str, arguments)], capture_output=True, text=True,
                          timeout=60)


def inputs(tmp_path):
    script = tmp_path / "stage.tcl"
    script.write_text("read_db input.odb\n")
    constraints = tmp_path / "block.sdc"
    constraints.write_text("create_clock -period 1.25 clk\n")
    return script, constraints


def test_missing_input_fails_and_writes_no_stamp(tmp_path):
    script, _ = inputs(tmp_path)
    missing = tmp_path / "missing.sdc"
    result = stamp(tmp_path / "stage.stamp", script, missing, "--setting", "threads=8")
    assert result.returncode != 0
    assert f"missing input {missing}" in result.stderr
    assert not (tmp_path / "stage.stamp").exists()


def test_same_content_leaves_the_stamp_alone(tmp_path):
    script, constraints = inputs(tmp_path)
    target = tmp_path / "stage.stamp"
    assert stamp(target, script, constraints, "--setting", "threads=8").returncode == 0
    os.utime(target, (1_000_000, 1_000_000))
    os.utime(script, None)
    result = stamp(target, constraints, script, "--setting", "threads=8")
    assert result.returncode == 0
    assert result.stdout == ""
    assert target.stat().st_mtime == 1_000_000


def test_changed_script_or_setting_rewrites_the_stamp(tmp_path):
    script, constraints = inputs(tmp_path)
    target = tmp_path / "stage.stamp"
    assert stamp(target, script, constraints, "--setting", "threads=8").returncode == 0
    os.utime(target, (1_000_000, 1_000_000))
    script.write_text("# placement\nread_db input.odb\n")
    result = stamp(target, script, constraints, "--setting", "threads=8")
    assert result.returncode == 0
    assert f"changed: {script}" in result.stdout
    assert target.stat().st_mtime > 1_000_000
    os.utime(target, (1_000_000, 1_000_000))
    result = stamp(target, script, constraints, "--setting", "threads=2")
    assert "changed: settings" in result.stdout
    assert target.stat().st_mtime > 1_000_000
