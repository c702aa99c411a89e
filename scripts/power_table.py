#!/usr/bin/env python3
"""Power tables of one level from scripts/power_split.tcl's instance table, as reStructuredText."""
import argparse
import collections
import csv
import re
import sys

# Yosys names a register after its flip-flop type; the types with an enable hold through a feedback mux
ENABLE_HELD = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|ADFFE)_")


def read_rows(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no instances")
    for row in rows:
        for key in ("internal_w", "switching_w", "leakage_w", "total_w", "clock_pin_w"):
            row[key] = float(row[key])
    return rows


def unit_of(name, depth):
    parts = re.sub(r"\[\d+\]", "", name.split("$")[0]).split(".")
    if len(parts) == 1:
        return "(top level)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def bank_of(name):
    return re.sub(r"\[\d+\]", "[*]", name.split("$")[0])


def table(headers, rows):
    widths = [max(len(str(r[i])) for r in [headers] + rows) for i in range(len(headers))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("split", help="instance table of scripts/power_split.tcl")
    parser.add_argument("--level", required=True)
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power added to each instance of a macro, as the sign-off configuration gives it")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    rows = read_rows(args.split)
    added = {}
    for item in args.macro_mw:
        cell, value = item.split("=")
        added[cell] = float(value) * 1e-3

    # GROUPS
    groups = collections.OrderedDict((k, 0.0) for k in (
        "clock buffers", "clock gates", "register clock pins", "registers, other pins", "combinational logic",
        "macros (Liberty)", "macros (fixed figures)"))
    counts = collections.Counter()
    for row in rows:
        kind = row["kind"]
        if kind == "clock_buffer":
            groups["clock buffers"] += row["total_w"]
            counts["clock buffers"] += 1
        elif kind == "clock_gate":
            groups["clock gates"] += row["total_w"]
            counts["clock gates"] += 1
        elif kind == "register":
            groups["register clock pins"] += row["clock_pin_w"]
            groups["registers, other pins"] += row["total_w"] - row["clock_pin_w"]
            counts["register clock pins"] += 1
            counts["registers, other pins"] += 1
        elif kind == "macro":
            groups["macros (Liberty)"] += row["total_w"]
            counts["macros (Liberty)"] += 1
            if row["cell"] in added:
                groups["macros (fixed figures)"] += added[row["cell"]]
                counts["macros (fixed figures)"] += 1
        elif row["total_w"] > 0 or not re.match(r"(FILLER|TAPCELL|DECAP)", row["cell"]):
            groups["combinational logic"] += row["total_w"]
            counts["combinational logic"] += 1
    total = sum(groups.values())
    print(f"{args.level}: power by group\n")
    body = [[name, counts[name], mw(value), f"{100 * value / total:.1f}"] for name, value in groups.items()]
    body.append(["total", "", mw(total), "100.0"])
    print(table(["group", "instances", "mW", "%"], body))
    clock_network = groups["clock buffers"] + groups["clock gates"] + groups["register clock pins"]
    print(f"\nClock network (buffers, gates and register clock pins): {mw(clock_network)} mW, "
          f"{100 * clock_network / total:.1f}% of the level.\n")

    # UNITS
    # Synthesis names registers and clock gates after their unit; the combinational cells and the buffers
    # that the flow added carry no unit in the flat netlist and are summed apart
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    unnamed = [0, 0.0]
    for row in rows:
        if row["kind"] in ("register", "clock_gate"):
            unit = unit_of(row["instance"], args.depth)
            units[unit][0] += 1
            units[unit][1] += row["total_w"]
            units[unit][2] += row["clock_pin_w"]
        elif row["kind"] != "macro" and row["total_w"] > 0:
            unnamed[0] += 1
            unnamed[1] += row["total_w"]
    print(f"{args.level}: registers and clock gates by unit\n")
    ranked = sorted(units.items(), key=lambda item: -item[1][1])[:args.top]
    body = [[u, v[0], mw(v[1]), mw(v[2])] for u, v in ranked]
    body.append(["(other units)", sum(v[0] for u, v in units.items()) - sum(r[1] for r in body),
                 mw(sum(v[1] for v in units.values()) - sum(v[1] for u, v in ranked)), ""])
    body.append(["logic and flow buffers (no unit)", unnamed[0], mw(unnamed[1]), ""])
    print(table(["unit", "instances", "mW", "register clock pins, mW"], body))

    # LARGEST UNITS AND REGISTER BANKS
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0, False])
    for row in rows:
        if row["kind"] != "register":
            continue
        bank = bank_of(row["instance"])
        banks[bank][0] += 1
        banks[bank][1] += row["total_w"]
        banks[bank][2] += row["clock_pin_w"]
        banks[bank][3] = banks[bank][3] or bool(ENABLE_HELD.search(row["instance"]))
    entries = sorted(banks.items(), key=lambda item: -item[1][1])[:args.top]
    print(f"\n{args.level}: the {args.top} largest register banks\n")
    print(table(["register bank", "registers", "mW", "clock pins, mW", "enable"],
                [[b, v[0], mw(v[1]), mw(v[2]), "yes" if v[3] else ""] for b, v in entries]))

    # ENABLE-HELD REGISTERS
    held = [row for row in rows if row["kind"] == "register" and ENABLE_HELD.search(row["instance"])]
    registers = [row for row in rows if row["kind"] == "register"]
    held_clock = sum(row["clock_pin_w"] for row in held)
    held_total = sum(row["total_w"] for row in held)
    print(f"\n{args.level}: {len(held)} of {len(registers)} registers hold their value through an enable "
          f"(a feedback mux) on a free-running clock. Their clock pins draw {mw(held_clock)} mW, "
          f"{100 * held_clock / clock_network:.1f}% of the clock network's power; with their other pins, "
          f"{mw(held_total)} mW.\n")
    held_banks = collections.defaultdict(lambda: [0, 0.0])
    for row in held:
        bank = bank_of(row["instance"])
        held_banks[bank][0] += 1
        held_banks[bank][1] += row["clock_pin_w"]
    ranked = sorted(held_banks.items(), key=lambda item: -item[1][1])[:args.top]
    print(table(["enable-held bank", "registers", "clock pins, mW"], [[b, v[0], mw(v[1])] for b, v in ranked]))


if __name__ == "__main__":
    main()
