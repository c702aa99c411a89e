import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import shutil

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent


@pytest.fixture
def mutated_rtl():
    """A copy of rtl/ under build/checks/NAME/rtl with one line of one file replaced; returns the copy's
    folder and the work folder beside it. The line must stand exactly once in the file."""
    def make(name, file_name, old_line, new_line):
        build = ROOT / "build" / "checks" / name
        shutil.rmtree(build, ignore_errors=True)
        shutil.copytree(ROOT / "rtl", build / "rtl")
        source = build / "rtl" / file_name
        text = source.read_text()
        assert text.count(old_line) == 1
        source.write_text(text.replace(old_line, new_line))
        return build / "rtl", build / "work"
    return make
