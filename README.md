# Kiens-SMC

Kiens-SMC is an eight-lane serial memory controller for a network processor, implemented on ASAP7 with an
800 MHz core clock. It sends reads, read-modify-writes and atomics (fetch-and-add, compare-and-swap) to a
low-latency DRAM over eight 50 Gb/s SerDes lanes and receives the responses on eight more. Eight hardened
lane partitions (`smc_lane`: word lock, scrambling, lane CRC, elastic buffer, deskew FIFO, TX FIFO) sit in a
row under the top level (`smc_top`: 512-bit frames with CRC and go-back-N replay, 256 tags in four register
files, in-order retirement through a two-macro reorder buffer with an arrival queue per bank, a 16-entry
in-flight table that folds same-address fetch-and-adds, and AHB-Lite control registers).

![smc_top after detailed routing](runs/smc_top_final.png)

**Status: not signed off.** The lane partition `smc_lane` is signed off: `signoff run signoff/smc_lane.toml
--record` printed SIGNOFF PASS (26 checks pass, 8 not applicable), recorded in commit 21659f4 from the flow as
committed in c0e72d2. The top level `smc_top` is
routed with no violation, has a GDS with the eight lanes' layouts inside, and has had a whole sign-off run in
both modes: `signoff run signoff/smc_top.toml --record` on commit 1d712dd printed SIGNOFF OPEN, with 24 checks
passing (drc, lvs, routing, crossings, equiv, rtl, gatesim, power, sdc and levels among them) and mutants, ir,
slack, clocks and electrical open on the rows of `signoff/pending`. A first run on commit de472b5 had printed
FAIL, since the IR-drop and clock-slew rows were written from its findings. The RTL is frozen at commit d20cdb1 (see below). Figures come from the runs named in the
table, on the commits given there; `runs/README.rst` lists every run that decided something.

## Targets and measured results

| Target (requirements) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, functional mode | 1.25 ns at SS 0.63 V 100 C, 5% OCV; hold at FF | lane: setup +158.1 ps, hold +0.6 ps (FF); top: setup +25.4 ps, hold -10.6 ps at FF on 5 paths from the scan inputs into their chains' first flops | lane and top sign-off runs | lane met; top hold open |
| Lane clocks | 1.279872 / 1.28 ns | lane: rx_clk and tx_clk setup and hold met in the sign-off run (worst slack above is over all clocks) | lane sign-off run | met |
| Scan shift mode | 10 ns, both levels | lane: met (setup +158.1 ps, hold +0.6 ps); top: `sd*_rx_data` into the lanes miss hold by up to 83 ps | lane and top sign-off runs | lane met; top open |
| SerDes ports | RX in 832 ps, TX out 832 ps, against the pin | lane: met in both modes; top: RX and TX clocks' paths met in func (setup +349.2 / +177.2 ps, SS) | lane and top sign-off runs | met in func; top shift-mode RX hold open |
| Packet-engine and AHB ports | 560 / 625 ps; 1.0 ns | setup met in both groups (clk_core +25.4 ps from `pe_rsp_ready`, clk_fab +1,181.8 ps); the reset path to `ahb_hreadyout` +268.5 ps | top sign-off run (`runs/excerpts/worst_paths.txt`) | met |
| Core clock insertion and skew, top and all partitions | 595 ps, 100 ps | 421.2 ps, 87.8 ps (SS, the top's registers on its extracted wires, the lanes from their routed timing views); flat on the sign-off netlists and parasitics: 508.1 ps, 139.9 ps (SS) and 317.3 ps, 91.8 ps (FF) | top final stage; `make flat-timing` | open: the two measurements disagree, and the flat one fails at SS |
| Lane clock insertion and skew | 350 ps, 80 ps | rx_clk 148.8 / 11.2 ps, tx_clk 92.2 / 5.1 ps (lane alone, routed, SS) | lane final stage | met |
| Gray pointers | 600 ps, bits within 150 ps | worst 154.3 ps, spread 56.1 ps (SS); 75.2 ps, 24.8 ps (FF); all 32 pointers, both modes, sign-off netlists and parasitics | `make flat-timing` | met |
| SLVT share | 25% of cells | lane 8.24%, top 3.89%, all eight lanes and the top 7.10% of 190,833 cells | `make vt-share` on the final databases | met |
| Partition utilization | 58% | 58% at the floorplan, 59.5% placed, 66.9% routed | `make check-floorplan-lane`; lane sign-off run | met at the floorplan |
| Top channels | 10 um | 7.884 um | `make check-floorplan-top` | met |
| Routing layers | lane M1-M6, top M1-M7, M8/M9 power | lane signals up to M6, supply pins on M6; top signals up to M7, M8/M9 supply mesh | floorplan checks; sign-off runs (routing) | met |
| Static IR drop | 3% per rail: 1% lane, 2% top | lane 0.26%; top 2.63% VDD, 2.68% VSS (limit 2%) | sign-off runs | top open |
| Throughput | 800 M transactions/s (995 per 1,000 cycles) | 1000 requests, 1000 responses per 1,000 cycles | top bench `test=workload` | met |
| Request port to TX pins | 13 cycles | 9 lane cycles | top bench `test=workload` | met |
| Deskew FIFO | 8 to 24 words | 24 words; rated skew tolerance (24 - 3) x 1.28 ns = 26.88 ns | trial synthesis; plan, section Deskew tolerance | chosen |
| 40,000-cycle run | no lost or duplicated transaction, every atomic right | 37,299 transactions, 12,990 atomics, TXN LOG PASS | `make long-run` on commit d20cdb1 | met |
| Coverage | 90% lines and branches | lane 100% / 100%; top 99.6% / 98.3% | sign-off runs (coverage) | met |
| Mutants | 85% of 30, 70% of 20 in control logic | lane 96.7% and 85%; top 25 of 30 (83.3%) and control passing | sign-off runs | top open |
| Size | about 187,000 instances | 8 x 15,566 + 43,282 = 167,810 cells at synthesis; 8 x 17,641 + 49,705 = 190,833 placed and routed | synthesis; `make vt-share` | met |

## What is closed and what is open

Closed:
- RTL of both levels at full size, frozen at commit d20cdb1: the lane bench (12 runs) and the top bench (10 runs)
  pass, with coverage above 90% of lines and branches at both levels (lane 100% and 100%, top 99.6% and 98.3%).
  Later RTL changes need a reason from a report, a review or a failing test, named in the commit message.
- The four cases of the second review of the plan (design review rows D1 to D4): a metaframe count so that
  deskew never pairs different metaframes, arrival queues so that a response frame may carry three responses
  of any tag parity, a restart handshake after a core reset, and the duplicate-frame rule for both sides.
  Each has a bench case that failed or was run on the old RTL (`runs/review_cases.rst`).
- The Murphi models of the link and of the in-flight table (`make model`); the reference model and its
  tests; the 40,000-cycle run.
- `smc_lane`: synthesis to GDS and views, a hold ECO by RVT swap, and SIGNOFF PASS.
- `smc_top`: synthesis, floorplan, placement, 32 scan chains (the top's own ordered by clock leaf), clock tree,
  global and detailed routing with no violation, a hold ECO by RVT swap, GDS with the lanes' layouts, and a
  whole sign-off run in both modes.
- The `ahb_hresetn` to `ahb_hreadyout` path: HREADYOUT now comes from flops (+268.5 ps on its bound).
- Scan shift through all 32 chains of the routed top with the lanes inside, and the lane's three alone
  (`make scan-flush`, `runs/excerpts/scan_flush.txt`).

Open (each stands in `signoff/pending` with its cause):
- Top, from its whole sign-off run: 25 register clock pins on one long clock leaf
  see up to 193 ps of clock slew (limit 60 ps); 1,082 ports without a port buffer (the top's flow
  has no port-buffer stage); 24 to 28 pins over the 320 ps slew limit on one long net; hold at FF on the three
  scan inputs into their chains' first flops (-10.6 ps after the hold ECO) and on `scan_in[15]` into lane 5
  (-1.5 ps); shift-mode hold on the 512 `sd*_rx_data` inputs into the lanes (up to -83 ps), because the top has
  no register on the RX clocks and its shift budget falls back to the ideal clock edge; static IR drop 2.63%
  (VDD) and 2.68% (VSS) against the top's 2%. Each needs the top placed and routed again (port buffers, delay
  cells, a denser M8/M9 mesh), or the lane's RX hold repaired against its pin.
- Flat timing across both levels (`make flat-timing`): Gray pointers and lane clocks pass, but core clock skew
  reads 139.9 ps at SS against 87.8 ps from the top's own report, and its slack rows fail (setup -67.4 ps,
  hold -220.5 ps at FF) for a cause not yet found, where sign-off with the lanes' views reads +25.4 ps and
  -10.6 ps. The flat run takes the late arrival
  where the top's report takes the mean of early and late, and the latest registers sit on the slow clock leaf
  above; at FF the flat skew is 91.8 ps and passes.
- Top mutants: 25 of 30 caught, against 26; the five survivors change nothing seen at the ports.
- The design review's "rated skew plus one word must fail to align" is not met as written: the link still
  aligned one and two words beyond the rated skew on most seeds.
- A TX reset shorter than 8 core cycles flushes a lane without the link leaving UP (the interface states the
  minimum pulse).
- The catch-up of the metaframe-count alignment is not told apart from a realignment by any bench run, and no
  run puts a stale restart echo in flight (`runs/review_cases.rst`).

## Building and testing

The test command, run by `.ci/run` on every landing:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels,
synthesis and placement of `smc_lane`, synthesis of `smc_top`, `signoff run --early` on both, the
floorplan and scan check of the placed lane and the four-state reset check.

Other targets:

| target | what it does |
|---|---|
| `make lane-synth lane-place` | lane synthesis and placement stages (`flow/lane.mk`) |
| `make lane-cts lane-route lane-eco lane-final lane-views` | lane clock tree, routing, hold ECO, GDS and hand-off views (`flow/lane_backend.mk`) |
| `make top-synth` | top synthesis with the lanes and SRAMs as black boxes |
| `make top-floorplan top-pdn top-place` | top floorplan, power grid and placement (`flow/top.mk`) |
| `make top-cts top-route top-final` | top clock tree, routing, final stage, hold ECO and GDS |
| `make long-run` | the 40,000-cycle run, checked by the reference model |
| `make model` | the Murphi models of the link and the in-flight table (needs the Debian package `rumur`) |
| `make checks` | floorplan and scan targets of both levels, SLVT share, four-state reset check |
| `make flat-timing scan-flush` | flat timing across both levels, scan shift through every chain |

Every stage writes its database under `build/`, and make redoes it when one of its input files is newer (make compares dates, not contents).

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
