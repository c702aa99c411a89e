#!/usr/bin/env python3
import argparse
import collections
import re
import subprocess
import sys

# The threshold voltage of an ASAP7 cell is the suffix of its name
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Taps, fill and decap are physical cells with no logic, so they are left out of the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Master names, their counts and whether each is a block, from a database, one line a master
MASTER_DUMP = """
read_db {path}
puts "BLOCK [[ord::get_db_block] getName]"
set counts {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master isBlock] [$master getType]"
}}
dict for {{key count}} $counts {{
  puts "MASTER $key $count"
}}
"""


def masters_from_database(path, timeout):
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"], input=MASTER_DUMP.format(path=path),
                            capture_output=True, text=True, timeout=timeout)
    name = None
    counts = collections.Counter()
    blocks = collections.Counter()
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["BLOCK"] and len(fields) == 2:
            name = fields[1]
        elif fields[:1] == ["MASTER"] and len(fields) == 5:
            _, master, is_block, master_type, count = fields
            if is_block == "1":
                blocks[master] += int(count)
            elif not master_type.startswith("CORE_WELLTAP") and not master_type.startswith("CORE_SPACER"):
                counts[master] += int(count)
    if result.returncode != 0 or name is None:
        raise RuntimeError(f"openroad could not read {path}: {result.stderr.strip()[-500:]}")
    return name, counts, blocks


def masters_from_netlist(path):
    modules = []
    counts = collections.Counter()
    blocks = collections.Counter()
    instance = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                modules.append(re.match(r"module\s+(\\?[\w$]+)", line).group(1))
                continue
            found = instance.match(line)
            if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            master = found.group(1)
            if VT_SUFFIX.search(master) or master.endswith("_ASAP7_75t_SRAM"):
                counts[master] += 1
            else:
                blocks[master] += 1
    if len(modules) != 1:
        raise RuntimeError(f"{path} holds {len(modules)} modules; a flat netlist of one level is expected")
    return modules[0], counts, blocks


def vt_counts(counts):
    shares = collections.Counter()
    for master, count in counts.items():
        if PHYSICAL.match(master):
            continue
        found = VT_SUFFIX.search(master)
        shares[VT_NAMES[found.group(1)] if found else "other"] += count
    return shares


def read_level(path, timeout):
    if path.endswith(".odb"):
        return masters_from_database(path, timeout)
    return masters_from_netlist(path)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells at each level and in total")
    parser.add_argument("--lane", help="smc_lane database (.odb) or flat netlist (.v)")
    parser.add_argument("--top", help="smc_top database (.odb) or flat netlist (.v)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each database")
    args = parser.parse_args()
    if not args.lane and not args.top:
        parser.error("give --lane, --top or both")

    # LEVELS
    levels = {}
    for expected, path in (("smc_lane", args.lane), ("smc_top", args.top)):
        if not path:
            continue
        try:
            name, counts, blocks = read_level(path, args.timeout)
        except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"vt_share: FAILED to read {path}: {error}")
            return 1
        if name != expected:
            print(f"vt_share: FAILED: {path} holds {name}, not {expected}")
            return 1
        levels[name] = (vt_counts(counts), blocks)

    # SHARES
    # Each level is held to the limit on its own, since each is signed off and handed over as a block, and the
    # whole design counts every lane copy placed at the top
    rows = []
    for name, (shares, _) in levels.items():
        rows.append((name, shares))
    if "smc_lane" in levels and "smc_top" in levels:
        copies = levels["smc_top"][1].get("smc_lane", 0)
        total = collections.Counter()
        for vt, count in levels["smc_lane"][0].items():
            total[vt] += copies * count
        total.update(levels["smc_top"][0])
        rows.append((f"total ({copies} lanes + top)", total))
        if copies != 8:
            rows.append(("lane copies at the top", None))

    failures = 0
    print(f"{'level':<24} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'other':>6} {'SLVT %':>8} {'limit':>8}  result")
    for name, shares in rows:
        if shares is None:
            print(f"{name:<24} {copies:>8} {'':>8} {'':>8} {'':>8} {'':>6} {'':>8} {'8':>8}  FAIL")
            failures += 1
            continue
        cells = sum(shares.values())
        share = 100.0 * shares["SLVT"] / cells if cells else float("nan")
        passed = cells > 0 and shares["other"] == 0 and share <= args.limit
        failures += not passed
        print(f"{name:<24} {cells:>8} {shares['SLVT']:>8} {shares['LVT']:>8} {shares['RVT']:>8} {shares['other']:>6} "
              f"{share:>8.2f} {args.limit:>8.2f}  {'pass' if passed else 'FAIL'}")
    if failures:
        print(f"vt_share: {failures} FAILED")
        return 1
    print("vt_share: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
