"""Clock insertion by clock and corner, as reStructuredText list-table rows for the integration notes.

From a sign-off folder: the latency of every register clock pin ('sink' rows of timing/func/CORNER/sta.tsv),
as count, least, mean, most and spread. From hand-off Liberty views: each clock pin's min_clock_tree_path and
max_clock_tree_path arcs (rise). Times in ps. Exits 1 when an input is missing or holds no such figure.

    python3 scripts/clock_insertion.py --signoff DIR [DIR ...] --views LIB [LIB ...]
"""
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")


def sink_rows(signoff_dir):
    rows = []
    level = Path(signoff_dir).name
    for corner in CORNERS:
        table = Path(signoff_dir) / "timing" / "func" / corner / "sta.tsv"
        if not table.is_file():
            sys.exit(f"missing {table}")
        latencies = {}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "sink":
                if len(fields) != 4:
                    sys.exit(f"unparsed sink row in {table}: {line}")
                latencies.setdefault(fields[1], []).append(float(fields[3]) * 1000.0)
        if not latencies:
            sys.exit(f"{table} has no sink rows")
        for clock in sorted(latencies):
            values = latencies[clock]
            mean = sum(values) / len(values)
            rows.append([level, clock, corner, str(len(values)), f"{min(values):.1f}", f"{mean:.1f}",
                         f"{max(values):.1f}", f"{max(values) - min(values):.1f}"])
    return rows


PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(min_clock_tree_path|max_clock_tree_path)\s*;')
RISE = re.compile(r'^\s*cell_rise\(scalar\)\s*\{')
VALUE = re.compile(r'^\s*values\("([-0-9.]+)"\)')


def view_rows(liberty):
    path = Path(liberty)
    if not path.is_file():
        sys.exit(f"missing {path}")
    corner = path.stem.rsplit("_", 1)[-1]
    found = {}
    pin = kind = None
    rising = False
    for line in path.read_text().splitlines():
        if match := PIN.match(line):
            pin, kind, rising = match.group(1), None, False
        elif match := TYPE.match(line):
            kind = match.group(1)
        elif RISE.match(line):
            rising = True
        elif rising and kind and (match := VALUE.match(line)):
            found.setdefault(pin, {})[kind] = float(match.group(1))
            kind, rising = None, False
    if not found:
        sys.exit(f"{path} has no clock tree path arcs")
    level = path.stem.rsplit("_", 1)[0]
    return [[level, pin, corner, f"{arcs['min_clock_tree_path']:.1f}", f"{arcs['max_clock_tree_path']:.1f}"]
            for pin, arcs in sorted(found.items())]


def print_rows(rows):
    for row in rows:
        print(f"   * - {row[0]}")
        for field in row[1:]:
            print(f"     - {field}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", nargs="*", default=[])
    parser.add_argument("--views", nargs="*", default=[])
    arguments = parser.parse_args()
    if arguments.signoff:
        print("Register clock pins (level, clock, corner, registers, least, mean, most, spread):")
        print_rows([row for folder in arguments.signoff for row in sink_rows(folder)])
    if arguments.views:
        print("Liberty clock tree path, rise (level, clock pin, corner, min, max):")
        print_rows([row for liberty in arguments.views for row in view_rows(liberty)])


if __name__ == "__main__":
    main()
