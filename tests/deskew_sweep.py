"""Deskew rating sweep of the top bench.

Builds the top bench once and runs ``+test=skew_ppm +dense_frames`` (opposing 100 ppm offsets, a
device frame whenever the lanes have room, so that every deskew FIFO entry is taken; the lanes
seeking between one marker's arrival on the leading and the lagging lane, a realignment, traffic)
on many seeds at the rated skew, where every seed must align and keep the link up, and with
``+expect_no_align`` at the deskew FIFO's depth, where every seed must lose alignment. Each run
prints the largest lane-to-lane skew it measured at the RX pins. Skews given with --probe are run
as at the rating and only reported.

    python3 tests/deskew_sweep.py --seeds 20 -j 4 --probe 21 22 23
    python3 tests/deskew_sweep.py --rtl build/checks/deskew_depth16/rtl --seeds 1

The exit status is 0 only when every run at the rating and at the FIFO's depth met its expectation.
"""

import argparse
import concurrent.futures
import glob
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Rated tolerance (DESKEW_DEPTH - 3) x 1.28 ns = 21 words; the deskew FIFO holds DESKEW_DEPTH = 24
RATED_SKEW = 20
FIFO_SKEW = 24

SKEW_LINE = re.compile(r"largest lane-to-lane skew at the RX pins: (\d+) ps")


def build(rtl_dir, work):
    design = json.loads((ROOT / "designs" / "smc_top.json").read_text())
    rtl = []
    for pattern in design["files"]:
        name = pathlib.Path(pattern).name
        rtl += sorted(glob.glob(str(pathlib.Path(rtl_dir) / name)))
    kit_seq = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    bench = [str(ROOT / name) for name in design["bench"]["files"]]
    macros = [str(ROOT / "macros" / "fakeram7_64x256.v"), str(ROOT / "macros" / "fakeregfile_128x64.v"),
              str(ROOT / "tb" / "xcheck" / "ICGx1_ASAP7_75t_L.v"), str(kit_seq)]
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-j", "4", "-O2", "--top-module", "smc_top_tb", "-Mdir", str(work / "obj"), "-o", "sim",
               "-I" + str(rtl_dir)] + rtl + macros + bench
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"deskew sweep: the bench did not build, see {work / 'build.log'}")
    return work / "obj" / "sim"


def run(binary, skew, seed, expect_no_align, work):
    plusargs = ["+test=skew_ppm", f"+skew={skew}", f"+seed={seed}", "+dense_frames", "+period_ns=1.25"]
    if expect_no_align:
        plusargs.append("+expect_no_align")
    log = work / f"skew{skew}_seed{seed}.log"
    with open(log, "w") as out:
        subprocess.run([str(binary)] + plusargs, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, timeout=300)
    text = log.read_text()
    lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    match = SKEW_LINE.search(text)
    measured = int(match.group(1)) if match else None
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    return passed, measured, failures[0] if failures else lines[-1] if lines else "no BENCH line"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--build", default=str(ROOT / "build" / "deskew_sweep"))
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("-j", type=int, default=4)
    parser.add_argument("--probe", type=int, nargs="*", default=[])
    args = parser.parse_args()

    work = pathlib.Path(args.build)
    binary = build(pathlib.Path(args.rtl).resolve(), work)
    cases = [(RATED_SKEW, seed, False) for seed in range(1, args.seeds + 1)]
    cases += [(FIFO_SKEW, seed, True) for seed in range(1, args.seeds + 1)]
    probes = [(skew, seed, False) for skew in args.probe for seed in range(1, args.seeds + 1)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.j) as pool:
        results = list(pool.map(lambda case: run(binary, case[0], case[1], case[2], work), cases + probes))
    probe_results = results[len(cases):]
    results = results[:len(cases)]

    misses = 0
    for (skew, seed, expect_no_align), (passed, measured, last) in zip(cases, results):
        words = f"{measured / 1280:.2f}" if measured is not None else "-"
        wanted = "loses alignment" if expect_no_align else "aligns and stays up"
        verdict = "as expected" if passed else "MISS"
        misses += 0 if passed else 1
        print(f"skew={skew} seed={seed}: largest skew {words} words, {wanted}: {verdict} ({last})")
    for skew, expect_no_align in ((RATED_SKEW, False), (FIFO_SKEW, True)):
        rows = [(c, r) for c, r in zip(cases, results) if c[0] == skew]
        good = sum(1 for _, r in rows if r[0])
        measured = [r[1] for _, r in rows if r[1] is not None]
        span = f"{min(measured) / 1280:.2f} to {max(measured) / 1280:.2f} words" if measured else "no skew measured"
        wanted = "lost alignment" if expect_no_align else "aligned and stayed up"
        print(f"+skew={skew}: {good} of {len(rows)} seeds {wanted} (largest skew {span})")
    for skew in args.probe:
        rows = [r for c, r in zip(probes, probe_results) if c[0] == skew]
        good = sum(1 for r in rows if r[0])
        measured = [r[1] for r in rows if r[1] is not None]
        span = f"{min(measured) / 1280:.2f} to {max(measured) / 1280:.2f} words" if measured else "no skew measured"
        print(f"probe +skew={skew}: {good} of {len(rows)} seeds aligned and stayed up (largest skew {span})")
    print("deskew sweep: PASSED" if misses == 0 else f"deskew sweep: FAILED ({misses} runs missed)")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
