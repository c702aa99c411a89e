# Kiens-SMC

Kiens-SMC is an eight-lane serial memory controller for a network processor, implemented on ASAP7 with an
800 MHz core clock. It sends reads, read-modify-writes and atomics (fetch-and-add, compare-and-swap) to a
low-latency DRAM over eight 50 Gb/s SerDes lanes and receives the responses on eight more. Eight hardened
lane partitions (`smc_lane`: word lock, scrambling, lane CRC, elastic buffer, deskew FIFO, TX FIFO) sit in a
row under the top level (`smc_top`: 512-bit frames with CRC and go-back-N replay, 256 tags in four register
files, in-order retirement through a two-macro reorder buffer, a 16-entry in-flight table that folds
same-address fetch-and-adds, and AHB-Lite control registers).

![smc_top after global route](runs/smc_top_grt.png)

**Status: not signed off.** The lane partition is routed, streamed to GDS and has had a whole sign-off run
(`signoff run signoff/smc_lane.toml --record`): 24 checks pass, and slack and electrical are open on three
listed items (scan-output port buffers, a shift-mode hold miss of 24 ps on `rx_data`, one scan hold miss of
7e-06 ns). That run's verdict was FAIL only because the open-items list still held a row for the record
check, which the run itself satisfied; the row was removed after it, and no run has been made since. The top level is globally routed with no overflow; its detailed routing,
GDS and sign-off run are not done. Figures come from commit a982aa6 (lane sign-off run) and commit 16cdcbb (top clock tree and global route) and the runs named in the table; `runs/README.rst`
lists every run that decided something.

## Targets and measured results

| Target (requirements) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 1.25 ns at SS 0.63 V 100 C, 5% OCV | lane routed: setup WNS +219 ps, hold +13 ps (SS) / -0.0 ps (FF); top at global route: setup -74.3 ps on 4 endpoints, hold -5.6 ps on 14 (FF) | lane sign-off run; top global route | lane met; top open |
| Lane clocks | 1.279872 / 1.28 ns | lane routed: rx_clk +495 ps, tx_clk +199 ps | lane sign-off run | met at the lane |
| SerDes ports | RX in 832 ps, TX out 832 ps, against the pin | included in the lane's slack above | lane sign-off run | met (func); shift-mode hold on `rx_data` open |
| Packet-engine and AHB ports | 560 / 625 ps; 1.0 ns | placed top: `pe_*` paths +144 ps; `ahb_hresetn` to `ahb_hreadyout` -495 ps | top placement | open (RTL drives HREADYOUT from the reset pin) |
| Core clock insertion and skew, top and all partitions | 595 ps, 100 ps | 391.0 ps, 95.4 ps after the top's clock tree; 431.1 ps, 102.2 ps at global route (SS, lanes from their routed timing views) | top clock tree; top global route | skew 2 ps over at global route |
| Lane clock insertion and skew | 350 ps, 80 ps | rx_clk 149 / 42 ps, tx_clk 94 / 7 ps (lane alone, routed, SS); 174 / 45 ps flat from the top pins (lane after its tree, top placed, estimated parasitics) | lane sign-off run; `make flat-timing` | met |
| Gray pointers | 600 ps, bits within 150 ps | worst 119.4 ps, spread 24.5 ps (flat, SS, lane after its tree, estimated parasitics) | `make flat-timing` | met (estimate) |
| SLVT share | 25% of cells | lane 11.5% (routed), top 3.4% (placed), whole design 11.2% (placed) | sign-off run; `make vt-share` | met |
| Partition utilization | 58% | 58.0% at the floorplan, 60.0% placed, 65.2% routed with 892 hold buffers | `make check-floorplan-lane`; sign-off run | met at the floorplan |
| Top channels | 10 um | 7.884 um | `make check-floorplan-top` | met |
| Routing layers | lane M1-M6, top M1-M7, M8/M9 power | lane: signals up to M6, supply pins on M6; top: M7 straps, M8/M9 mesh | floorplan checks; lane sign-off run | met |
| Static IR drop | 3% per rail: 1% lane, 2% top | lane 0.25% (sign-off); top 1.71% VDD, 1.45% VSS (flow's estimate at placement, 10% toggle rate) | lane sign-off run; top placement | lane met; top estimate |
| Throughput | 800 M transactions/s (995 per 1,000 cycles) | 1000 requests, 1000 responses per 1,000 cycles | top bench `test=workload` | met |
| Request port to TX pins | 13 cycles | 9 lane cycles | top bench `test=workload` | met |
| Deskew FIFO | 8 to 24 words | 24 words; rated skew tolerance (24 - 3) x 1.28 ns = 26.88 ns | trial synthesis; plan, section Deskew tolerance | chosen |
| 40,000-cycle run | no lost or duplicated transaction, every atomic right | 37,297 transactions, 12,993 atomics, TXN LOG PASS | `make long-run` | met |
| Mutants | 26 of 30 overall, 14 of 20 in control logic | lane 29 of 30 and 17 of 20; top 24 of 30 and 17 of 20 | lane sign-off run; `signoff run --only mutants` on the top | top open |
| Size | about 187,000 instances | 161,078 cells at synthesis (8 x 15,680 + 35,638); 180,704 after the lanes' routing and the top's global route (8 x 16,820 + 46,144) | trial synthesis; lane sign-off run; top global route | top over its 38,000-cell plan by its hold buffers |

## What is closed and what is open

Closed:
- RTL of both levels, full size, with the lane bench (12 runs) and the top bench (10 runs) passing, 100% line
  and branch coverage at the lane and coverage passing at the top.
- The Murphi models of the link and of the in-flight table pass (`make model`); the link model's
  counterexample (a duplicate frame owed no header) was fixed in the RTL.
- Reference model and its tests; the 40,000-cycle run checked by it.
- Lane: synthesis, floorplan, placement, clock trees, routing, GDS, views, and a whole sign-off run with 24
  checks passing (drc, lvs, equiv, rtl, crossings, clocks, routing, ir, power among them).
- Top: synthesis, floorplan, placement, all 32 scan chains, clock tree, global route with no overflow.

Open (each stands in `signoff/pending` or below with its cause):
- Lane: scan outputs without port buffers, 64 `rx_data` hold misses of up to 24 ps in shift mode, one scan hold
  miss of 7e-06 ns. The ECO that fixes them crashed in incremental routing.
- Top: detailed routing, GDS and the sign-off run. At global route clk_core misses setup by 74 ps on 4
  endpoints and hold by 5.6 ps on 14, the core clock skew is 102.2 ps (limit 100), and 7,294 hold buffers on
  scan connections take the top to 46,144 cells. The `ahb_hresetn` to `ahb_hreadyout` path, which the RTL
  makes combinational from the reset pin, cannot meet the 600 ps reset bound less the 1.0 ns output budget.
- The top's layout (placement, clock tree, global route) was built from the top netlist synthesised at 18:23,
  before the RTL change that owes a header on a duplicate frame (commit 2bf3ac5). The next top synthesis
  takes it in; the top's figures above do not include it.
- Top mutants: 24 of 30 caught, against 26; the six survivors change nothing at the ports.
- The design review's "rating plus one word must fail to align" is not met as written: the link still aligned
  one and two words beyond the rated skew on most seeds.
- A TX reset shorter than 8 core cycles flushes a lane without the link leaving UP (the interface states the
  minimum pulse).
- Flat timing on routed parasitics of both levels and the scan shift of the top's own chains wait for the
  routed top.
- RTL freeze is not declared.

## Building and testing

The test command, run by `.ci/run` on every landing:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants` on both levels,
synthesis and placement of `smc_lane`, synthesis of `smc_top`, `signoff run --early` on both, the
floorplan and scan check of the placed lane and the four-state reset check.

Other targets:

| target | what it does |
|---|---|
| `make lane-synth lane-place` | lane synthesis and placement stages (`flow/lane.mk`) |
| `make lane-cts lane-route lane-final lane-views` | lane clock tree, routing, GDS and hand-off views (`flow/lane_backend.mk`) |
| `make top-synth` | top synthesis with the lanes and SRAMs as black boxes |
| `make top-floorplan top-pdn top-place` | top floorplan, power grid and placement (`flow/top.mk`) |
| `make top-cts top-route top-final` | top clock tree, routing and GDS |
| `make long-run` | the 40,000-cycle run, checked by the reference model |
| `make model` | the Murphi models of the link and the in-flight table (needs the Debian package `rumur`) |
| `make checks` | floorplan and scan targets of both levels, SLVT share, four-state reset check |
| `make flat-timing scan-flush` | flat timing across both levels, scan shift through every chain |

Every stage writes its database under `build/` and is redone only when its inputs change.

## Tools

The project needs the installed `signoff` command (the project's sign-off: only its SIGNOFF PASS is signed
off), OpenROAD and OpenSTA, Yosys with read_slang, OpenROAD-flow-scripts with its ASAP7 platform,
Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest, and for `make model` the Debian package
`rumur`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the two kit SRAM macros |
| `tb/` | top bench (`smc_top_tb`), lane bench (`tb/lane/`), four-state check bench (`tb/xcheck/`) |
| `model/` | Python reference model (`smc_model`) and the Murphi models (`model/murphi/`) |
| `tests/` | pytest tests of the model and of the project's own checks; `tests/cases/` holds generated vectors |
| `constraints/` | SDC of both levels in the `func` and `shift` modes |
| `flow/` | synthesis settings and the own OpenROAD stages of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's locked limits and the open items |
| `doc/` | specification (`plan.rst`), interface, integration notes, design-review table |
| `runs/` | run table, run records, layout pictures and report excerpts |
