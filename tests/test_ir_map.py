import struct
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "ir_map"
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def run(tmp_path, text, *extra):
    report = tmp_path / "VDD.voltage.csv"
    report.write_text(text)
    png = tmp_path / "map.png"
    result = subprocess.run([sys.executable, str(SCRIPT), str(report), str(png), "--die", "10", "4", "--bin", "1", *extra],
                            capture_output=True, text=True)
    return result, png


def test_map_and_worst_drop(tmp_path):
    result, png = run(tmp_path, HEADER + "a,VDD,M1,1.5,0.5,0.699\nb,VDD,M1,8.2,3.1,0.686\n")
    assert result.returncode == 0, result.stderr
    assert "worst drop 2.00% at b (8.2, 3.1) um" in result.stdout
    data = png.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    width, height = struct.unpack(">II", data[16:24])
    assert (width, height) == (11, 5)


def test_ground_net(tmp_path):
    result, _ = run(tmp_path, HEADER + "a,VSS,M1,1.0,1.0,0.0035\n", "--ground")
    assert result.returncode == 0, result.stderr
    assert "worst drop 0.50% at a" in result.stdout


def test_not_a_voltage_report_fails(tmp_path):
    result, png = run(tmp_path, "Instance,Terminal,Layer,Current\na,VDD,M1,0.1\n")
    assert result.returncode != 0
    assert "is not a voltage report" in result.stderr
    assert not png.exists()


def test_unreadable_line_fails(tmp_path):
    result, _ = run(tmp_path, HEADER + "a,VDD,M1,1.0,one,0.69\n")
    assert result.returncode != 0
    assert "unreadable line" in result.stderr


def test_empty_report_fails(tmp_path):
    result, _ = run(tmp_path, HEADER)
    assert result.returncode != 0
    assert "no nodes" in result.stderr
