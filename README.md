# Kiens-SMC

Kiens-SMC is an eight-lane serial memory controller for a network processor, implemented on ASAP7 with an
800 MHz core clock. It sends reads, read-modify-writes and atomics (fetch-and-add, compare-and-swap) to a
low-latency DRAM over eight 50 Gb/s SerDes lanes and receives the responses on eight more. Eight hardened
lane partitions (`smc_lane`: word lock, scrambling, lane CRC, elastic buffer, deskew FIFO, TX FIFO) sit in a
row under the top level (`smc_top`: 512-bit frames with CRC and go-back-N replay, 256 tags in four register
files, in-order retirement through a two-macro reorder buffer with an arrival queue per bank, a 16-entry
in-flight table that folds same-address fetch-and-adds, and AHB-Lite control registers).

![smc_top of release 1.5 after release 1.2's clock and hold ECO and the slack ECO: the top's wires on M2 to M7 over its cells, the eight lanes and the SRAMs (`make adopt-picture` from the final GDS, on the files of commit f65a556)](runs/smc_top_release15_final.png)

**Status: release 1.5 (restart number after both resets). Figures from the steps of `make signoff` on the files of commit f65a556 (the steps after the top's build, 20:32 to 21:55 on 2026-12-24; the lane's stages and sign-off run, the four-state check and the 40,000-cycle run come from `make signoff` on daade43's files, with the same lane and RTL): `smc_lane_lp` SIGNOFF PASS (28 checks; release 1.2's lane, unchanged) and `smc_top_adopt` SIGNOFF OPEN, 29 checks passed, open only on `electrical` (the `port_buffers` `tool:` row of every earlier top). Setup +3.8 ps at SS and hold +1.5 ps at FF after a slack ECO on the routed top, 112.41 mW. **Flat timing fails**: core clock skew 101.5 ps at SS against 100, and a scan input 2.1 ps short of hold at FF; both are open (`runs/restart_adopt.rst`). Each case of both resets together, and of a core reset within two `clk_core` cycles of a fabric reset's release, fails on release 1.4 with another request's result and passes on release 1.5, and release 1.4's nested and header-loss cases pass (`make adopt-bench`); the restart model passes the new rule and finds release 1.4's fault (`make model`). `v1.0` (5e59405), `v1.1` (615bf40), `v1.2` (742d5c2), `v1.3` (a5d3b84) and `v1.4` (80fa0f2) stay as released.**


Release 1.5 mends the restart number after both resets (`runs/restart_adopt.rst`; specification, section
Link states). With `rst_core_n` and `ahb_hresetn` low together, or a core reset within two `clk_core` cycles
of a fabric reset's release, release 1.4 returned the number to 0 and could share it with an earlier restart
whose headers a late device had not yet acted on, so a new request could again take a dropped one's result.
Numbers now run from 1 to 127 and 0 means that the controller has none: both resets together set it to 0,
and the controller then takes the number after the one returned by the first device header that arrives
after the first 256 cycles of DOWN. The device leaves the number that it returns unchanged on a header with
number 0. Each reset may again be asserted alone or with the other at any phase; release 1.4's limit on
overlapping resets is gone from the integration notes. The RTL change is a patch on release 1.4's sources
(`eco/adopt/`, `smc_top_link` only), the lane is release 1.2's, and the top is built again with release
1.3's flow, release 1.2's clock and hold ECO and release 1.4's hold ECO at `scan_in[29]`
(`flow/adopt/adopt.mk`, configuration `signoff/smc_top_adopt.toml`, frozen against release 1.4's pins).

Release 1.4 gives the restart handshake a restart number (`runs/restart_number.rst`; specification, section
Link states). The controller keeps a 7-bit number across core resets and `LINK_ENABLE`, sends it in header
bits 7:1 of every frame and moves to the next one at a DOWN once a restart has left DOWN with it. The device
returns the number of the last header it acted on, and the link leaves DOWN and goes UP only on device
headers that carry the current number. However late the device acts, and after any number of restarts in a
row, a request then gets its own result; release 1.3 gave new requests the results of dropped commands after
three core resets in a row. Both resets asserted together, as at power-up, set the number to 0, and release
1.4's integration notes allowed that only while the device held no frame from the controller (release 1.5
mends it). The RTL and bench
changes are patches on release 1.3's sources (`eco/number/`), the lane is release 1.2's, and the top is
built again with release 1.3's flow and release 1.2's clock and hold ECO (`flow/number/number.mk`,
configuration `signoff/smc_top_number.toml`, frozen against release 1.3's pins). Release 1.3's clock slew
ECO is not needed on the new top and is not run.

Release 1.3 mends four faults that release 1.2 shows at the top's ports (`runs/restart_repairs.rst`): the link
goes UP only on a device header with the restart echo clear, so a device that acts on frames late cannot
hand new requests the results of old commands after one core reset (three in a row still could, which
release 1.4 mends); a core reset of any width brings back the configuration
last written; after a fabric reset neither register handshake starts until no acknowledgement from
before it is left; and the fabric keeps the values last written across a fabric reset alone, so a byte
write merges with what reads show. The RTL and bench changes are patches on release 1.2's sources
(`eco/restart/`), the lane is release 1.2's, and the top is built again with release 1.2's flow and ECO
(`flow/restart/restart.mk`, configuration `signoff/smc_top_restart.toml`, frozen against release 1.2's pins).
A clock slew ECO runs between the top's flow and release 1.2's ECO (`flow/restart/clock_slew_eco.tcl`):
each clock net whose clock pins see over 54 ps at TT gets a clone of its driver. The sinks are split
between the two, both move to their sinks, and only the changed nets are routed again.

Release 1.2 keeps release 1.1's function, ports, pins, pin order and outline at both levels
(`runs/power_recovery.rst`; the power table that chose its levers is `runs/power_release11.rst`). The
largest part of release 1.1's power that a design change can reach, 31.2 of 105.2 mW, was the SRAMs'
clock pins, which draw on every edge whether the macro is enabled or not, so the SRAM wrappers now gate each port clock with that port's enable (an RTL
patch, `eco/power/rtl.patch`, on release 1.1's sources) and the top is built again with its own flow,
followed by a scripted ECO on the routed top for clock skew, slew and hold. The lane is a
threshold-voltage ECO on release 1.1's routed lane: cells with setup slack become RVT twins, with no cell
moved and no wire changed. Its configurations are `signoff/smc_lane_lp.toml` (frozen against release
1.1's lane database) and `signoff/smc_top_lp.toml` (frozen against release 1.1's ports, pins, pin order
and outline, with the power goal). `make signoff` now builds and signs off release 1.2 (below); releases
1.0 and 1.1 rebuild and sign off from their own tags (`git checkout v1.0` or `git checkout v1.1`, then
`make signoff` in an empty build folder).

Release 1.0: `make signoff` ran on a clean clone of 5e59405 (`runs/release_signoff.rst`): it built both levels
to GDS with their ECOs and views, ran both sign-off runs with `--record` and every own check, and printed a
summary line for each. `smc_lane`: SIGNOFF PASS, 27 checks. `smc_top`: SIGNOFF OPEN, 28 checks passed; its
one open item is `electrical` `port_buffers`, which counts the 1,040 ports that run straight to lane pins
(the SerDes data and the lanes' resets) as unbuffered, since it reads each lane as its abstract; that row
starts with `tool:` in `signoff/pending`, and `make port-buffers`, which reads both levels' databases, stands
in for it and passes. Every own check passed, flat timing of the whole hierarchy among them. The top's stages,
run again from placement on commit 10a65f7, gave a database identical byte for byte to the release run's
(`runs/eco_tx_reset.rst`).

Release 1.1 changes only the lane: a TX reset of any length now holds the lane's credit at 0 long enough for
the top to see a stalled lane and retrain (interface specification, section Resets). It is an ECO on the
released lane's routed database (`runs/eco_tx_reset.rst`): the RTL and bench changes are patches in
`eco/tx_reset/`, the frozen RTL, bench and flow scripts still build release 1.0, and the lane keeps its pins,
outline and pin order (its abstract is the released one byte for byte), so the top's layout is the released
one with the new lane layout in its GDS. Its sign-off configurations are `signoff/smc_lane_tx_reset.toml` and
`signoff/smc_top_tx_reset.toml`, each with a `[frozen]` table against the release. The figures of release 1.1
come from `make signoff` on a clean clone of commit 80013f8 (05:39 to 09:17 on 2026-12-22), where the tables
name it, and otherwise from the ECO's stages, sign-off runs and checks run one by one on the files of commits
3d6cbf6 to bcf30c8 (named in each row). That run's report files were not kept (its build folder was on the
machine that ran it); `runs/eco_tx_reset.rst` gives its step lines, summary and verdicts as read when it
ended, and `runs/signoff.csv` the figures that its `--record` runs wrote. `make signoff` ran again on a clean
clone of f55d714 (records only after 80013f8) in a build folder filled from empty on the same stage inputs:
the same verdicts, every sign-off figure the same, and the top's final database identical byte for byte to
release 1.0's; its step lines, summary and the top ECO run's lines are in `runs/eco_tx_reset.rst` and
`runs/excerpts/`.

## Targets and measured results

Release 1.0 (the tables of releases 1.1 and 1.2 follow it):

| Target (requirements) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, functional mode | 1.25 ns at SS 0.63 V 100 C, 5% OCV; hold at FF | lane: setup +153.2 ps, hold +1.1 ps (FF); top: setup +24.5 ps, hold +2.0 ps (FF) | lane and top sign-off runs | met |
| Lane clocks | 1.279872 / 1.28 ns | rx_clk and tx_clk setup and hold met at both levels | lane and top sign-off runs | met |
| Scan shift mode | 10 ns, both levels | met at both levels; top hold +2.0 ps (FF) | lane and top sign-off runs | met |
| SerDes ports | RX in 832 ps, TX out 832 ps, against the pin, both modes | met at both levels in both modes | lane and top sign-off runs | met |
| Packet-engine and AHB ports | 560 / 625 ps; 1.0 ns | met in the top's slack check and in flat timing (clk_core +24.5 ps, clk_fab +293.5 ps flat at SS) | top sign-off run; `make flat-timing` | met |
| Core clock insertion and skew, top and all partitions | 595 ps, 100 ps | flat, every register: 449.1 / 81.4 ps (SS), 338.6 / 60.5 ps (TT), 277.9 / 50.7 ps (FF) | `make flat-timing` | met |
| Lane clock insertion and skew | 350 ps, 80 ps | worst over the 16 lane clocks, flat: 163.4 / 13.8 ps (SS) | `make flat-timing` | met |
| Gray pointers | 600 ps, bits within 150 ps | worst of 32 pointers: 161.7 / 64.1 ps (SS), 107.7 / 40.2 ps (TT), 77.7 / 27.4 ps (FF), both modes (`runs/excerpts/gray_pointers.txt`) | `make flat-timing` | met |
| Flat timing, slack | no negative slack in either mode at any corner | clk_core setup +24.5 ps (SS); hold +9.2 ps (SS), +5.2 ps (TT), +1.3 ps (FF); FLAT TIMING PASS in all six sessions | `make flat-timing` | met |
| SLVT share | 25% of cells | lane 8.32%, top 3.94%, all eight lanes and the top 7.17% of 189,209 cells | `make vt-share` | met |
| Partition utilization | 58% | 58% at the floorplan; 4,220.9 um2 die (goal 4,225) | `make check-floorplan-lane`; lane sign-off run (goals) | met |
| Top outline | 72,600 um2 | 72,587 um2 | top sign-off run (goals) | met |
| Top channels | 10 um | 7.884 um | `make check-floorplan-top` | met |
| Routing layers | lane M1-M6, top M1-M7, M8/M9 power | lane signals up to M6, supply pins on M6; top signals up to M7, M8/M9 supply mesh | floorplan checks; sign-off runs (routing) | met |
| Static IR drop | 3% per rail: 1% lane, 2% top | lane 0.23%; top 1.14% VDD, 1.42% VSS (maps in `runs/ir_smc_*_release.png`) | sign-off runs (ir); `make ir-maps` | met |
| Port buffers | a buffer at every port | top: 372 ports buffered at the top, 1,041 run only to lane pins that the lane buffers or registers | `make port-buffers`; sign-off's own check is a `tool:` row | open in sign-off |
| Throughput | 800 M transactions/s (995 per 1,000 cycles) | 1000 requests, 1000 responses per 1,000 cycles | top bench `test=workload` in the top sign-off run (goals) | met |
| Request port to TX pins | 13 cycles | 9 lane cycles | top bench `test=workload` in the top sign-off run (goals) | met |
| Deskew FIFO | 8 to 24 words | 24 words; rated skew tolerance (24 - 3) x 1.28 ns = 26.88 ns | trial synthesis; plan, section Deskew tolerance | chosen |
| 40,000-cycle run | no lost or duplicated transaction, every atomic right | 37,299 transactions, 12,990 atomics, TXN LOG PASS | `make long-run` (`runs/long_run.rst`) | met |
| Coverage | 90% lines and branches | lane 100% / 100%; top 99.6% / 98.3% by the design's own bench | sign-off runs (coverage) | met |
| Mutants | 85% of 30, 70% of 20 in control logic | lane 96.7% and 85%; top 86.7% (26 of 30) and 95% (19 of 20), by the design's own bench | sign-off runs (mutants; `runs/top_mutants.rst`) | met |
| Size | about 187,000 instances | 8 x 15,566 + 43,266 = 167,794 cells at synthesis; 8 x 17,471 + 49,441 = 189,209 placed and routed | synthesis; `make vt-share` | met |

### Release 1.1 (TX reset ECO)

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| TX reset of any length at the lane port | no TX word accepted from the fifth core edge after the fall; credit 0 up to the twelfth edge after the rise, at least 9 cycles (interface specification, Resets) | 24 pulses of 0.3 to 12.5 ns: shortest credit-0 run 10 cycles, 302 words offered at credit 0 all dropped; the release RTL fails at edge 5 | `make eco-tx-reset-bench` on 3d6cbf6 | met |
| Every TX reset pulse retrains the link | link leaves UP for TRAIN, IRQ_STATUS[0] set, every transaction once, in order | 8 of 8 pulses of 0.3 to 8.7 ns; 4,809 requests, responses and executions; the release RTL fails on the first pulse | `make eco-tx-reset-bench` on 3d6cbf6 | met |
| ECO lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +159.6 ps (SS), hold +1.1 ps (FF); IR 0.23%; 7.30 mW | `make signoff` on 80013f8 (the same figures on cef9647's files) | met |
| ECO lane frozen against release 1.0 | ports, pins, pin order, outline, placement of every start cell | 0 changes but the 42 cells of the old cone; 82 cells added (goal at most 90), 42 removed (at most 50), 7,763 nets rerouted | `signoff run signoff/smc_lane_tx_reset.toml` on cef9647's files | met |
| Top with the new lanes | only release 1.0's `tool:` row open | SIGNOFF OPEN, 29 checks passed, open only on `electrical` (`tool:` row); every top cell and wire frozen (25 of 25); setup +24.5 ps (SS), hold +2.0 ps (FF); `levels` 1 of 1; 139.24 mW | `make signoff` on 80013f8 | met |
| Mutants on the patched RTL | 85% and 70% | lane 96.7% / 85%; top 86.7% / 95% (`make signoff` on 80013f8 and on f55d714; CI on 3d6cbf6), 90% / 95% (run on 3bb4353's files) | the runs named | met |
| Own checks on release 1.1 | pass | flat timing PASS in all six sessions (clk_core setup +24.5 ps SS; hold +10.1 / +6.3 / +2.0 ps SS / TT / FF; core insertion and skew 449.1 / 81.4 ps SS; Gray worst 160.5 / 62.4 ps SS); scan shift through 35 chains; SLVT 7.24% of 189,529 cells; port buffers; hand-off views read back (lane 92, top 240 rows a corner); four-state check and 40,000-cycle run on the patched RTL | `make eco-tx-reset-*` targets on the files of 3d6cbf6 to bcf30c8 | met |

### Release 1.2 (power recovery)

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Hierarchy power on the workload (functional mode, TT, `test=workload`) | at most 125.3 mW (10% below release 1.1's 139.24) | 112.22 mW: lanes 8 x 6.81, SRAMs 41.95 (Liberty 7.95, fixed 34), top cells 15.64 | `smc_top_lp` sign-off (goal) in `make signoff` on c3a4906 | met |
| Drop-in for release 1.1 | same ports, pins, pin order, outline | unchanged at both levels; the lane also keeps every cell's place and every wire (18 frozen items, 13,894 cells resized, 0 moved) | both sign-off runs (`[frozen]`) | met |
| Core clock, functional mode; hold | 1.25 ns at SS, 5% OCV; hold at FF | lane +131.2 / +1.1 ps; top +7.6 / +2.0 ps | both sign-off runs | met |
| Flat timing | no negative slack, six sessions | clk_core setup +7.6 ps (SS); hold +4.3 / +3.4 / +0.7 ps (SS / TT / FF); FLAT TIMING PASS in all six | `make power-flat-timing` | met |
| Core clock insertion and skew | 595 ps, 100 ps | 459.7 / 88.7 ps (SS), 349.2 / 66.7 (TT), 288.2 / 56.0 (FF) | `make power-flat-timing` | met |
| Lane clocks; Gray pointers | 350 / 80 ps; 600 / 150 ps | 164.2 / 15.0 ps; 159.9 / 62.4 ps (SS) | `make power-flat-timing` | met |
| Static IR drop | 2% top, 1% lane | top 0.94% VDD, 1.13% VSS; lane 0.21% / 0.23% | both sign-off runs (`ir`); `make power-ir-maps` | met |
| SLVT share | 25% | 2.32% of 190,305 cells (top 3.20%) | `make power-vt-share` | met |
| Throughput, latency | 995 per 1,000 cycles; 13 cycles | 1000 / 1000; 10 lane cycles | `smc_top_lp` goals | met |
| Coverage, mutants (top) | 90%; 85% and 70% | 99.6% / 98.3%; 86.7% (90% with the extra run) and 95% | `smc_top_lp` sign-off | met |
| 40,000-cycle run; scan shift | no lost or duplicated transaction; every chain | 37,309 transactions, 12,985 atomics, TXN LOG PASS; 3 lane and 32 top chains pass | `make power-long-run power-scan-flush` | met |
| Lane views carry the sign-off's 5% OCV | OCV in the views, read back | not done: the views carry no OCV of their own (the reading level's SDC derates their delay arcs, not their constraints) | - | open |

### Release 1.3 (restart echo and short-reset repairs)

Figures from runs on the files of commit 2380408 on 2026-12-23, in a build folder filled from empty (the stages and checks one by one; `make signoff` as a whole was not run). The bench rows come from `make restart-bench` as CI ran it on a clean clone of 2380408 (the same verdicts as on 82b91b9).

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Four faults mended | a bench case each that fails on release 1.2 and passes on release 1.3 | 4 of 4: `stale_echo`, `reset_core_config` (100 pulses of 300 to 1,193 ps), `reset_fabric_status` (150 pulses), `reset_fabric_write` | `make restart-bench` | met |
| Top sign-off | only the `tool:` row open | SIGNOFF OPEN: 29 checks passed, `electrical` open (`tool:` row) | `signoff run signoff/smc_top_restart.toml --record` | met |
| Clock-pin slew at TT | 60 ps | 45.6 ps by the stage's own check after the clock slew ECO (72.2 ps before it, as in sign-off's run on 82b91b9's files); sign-off's `clocks` 16 of 16 | `make restart-top-slew`; top sign-off | met |
| Drop-in for release 1.2 | same ports, pins, pin order, outline | unchanged (`frozen` 4 of 4) | top sign-off | met |
| Core clock; hold | 1.25 ns at SS, 5% OCV; hold at FF | top +40.3 / +2.0 ps; lane +131.2 / +1.1 ps | both sign-off runs | met |
| Flat timing | no negative slack, six sessions | clk_core setup +40.6 ps (SS); hold +8.2 / +6.8 / +1.2 ps (SS / TT / FF); core insertion and skew 446.9 / 69.5 ps (SS); Gray worst 159.9 / 62.4 ps; FLAT TIMING PASS in all six | `make restart-flat-timing` | met |
| Hierarchy power on the workload | at most 125.3 mW | 112.29 mW | top sign-off (goal) | met |
| Static IR drop | 2% top, 1% lane | top 0.94% VDD, 1.28% VSS; lane 0.21% / 0.23% | both sign-off runs (`ir`); `make restart-ir-maps` | met |
| SLVT share | 25% | 3.15% of 190,562 cells (top 6.32%) | `make restart-vt-share` | met |
| Throughput, latency | 995 per 1,000 cycles; 13 cycles | 1000 / 1000; 9 lane cycles | top sign-off (goals) | met |
| Coverage, mutants (top) | 90%; 85% and 70% | 99.8% / 98.6%; 86.7% and 95% | top sign-off | met |
| 40,000-cycle run; scan shift; four-state check | no lost or duplicated transaction; every chain; no unknown control output | 37,279 transactions, 12,979 atomics, TXN LOG PASS; 3 lane and 32 top chains pass; xcheck passed | `make restart-long-run restart-scan-flush restart-xcheck` | met |

### Release 1.5 (restart number after both resets)

Figures from the steps of `make signoff` on the files of commit f65a556 (2026-12-24, 20:32 to 21:55), with the lane's stages, lane sign-off run, four-state check and 40,000-cycle run from `make signoff` on daade43's files (the same lane and RTL). The bench rows come from `make adopt-bench` on aad21c5 (the same bench and RTL), the model rows from `make model`.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| A request whose tag was in use before a reset gets its own result, with both resets together or a core reset just after a fabric reset, any device delay | every response right | nested restarts of both resets together and of core resets 0.1 to 1.2 ns after fabric resets, device delays of 700 and 3,000 cycles: 4 of 4 cases fail on release 1.4 with another request's result and pass on release 1.5 (2,259, 859, 2,263 and 865 responses checked; the number went to 0 at every restart) | `make adopt-bench` on aad21c5 | met |
| Release 1.4's restart cases still pass | every response right, link UP within the bound | 4 nested and 3 header-loss cases pass on release 1.5 | `make adopt-bench` on aad21c5 | met |
| Restart rule model-checked, both resets at any time | no stale result, no deadlock | 59,324 states, no error; release 1.4's rule and a device that takes number 0 both fail | `make model` | met |
| Top sign-off | only the `tool:` row open | SIGNOFF OPEN: 29 checks passed, `electrical` open (`tool:` row) | `signoff run signoff/smc_top_adopt.toml --record` | met |
| Drop-in for release 1.4 | same ports, pins, pin order, outline | unchanged (`frozen` 4 of 4) | top sign-off | met |
| Core clock; hold | 1.25 ns at SS, 5% OCV; hold at FF | top +3.8 / +1.5 ps after the slack ECO (-17.3 / -2.7 ps before it); lane +131.2 / +1.1 ps | both sign-off runs | met |
| Flat timing | no negative slack, skew at most 100 ps, six sessions | FAIL in four: core clock skew 101.5 ps at SS (both modes); hold -2.1 ps at FF on `u_transport.txq_data[463]`'s scan input (both modes); TT passes; clk_core setup +3.8 ps (SS); insertion and skew 474.4 / 101.5 ps (SS), 358.3 / 73.5 (TT), 294.0 / 59.4 (FF); lane clocks 164.2 / 15.0 ps; Gray worst 159.9 / 62.4 ps | `make adopt-flat-timing` | **not met** |
| Clock-pin slew at TT | 60 ps | sign-off's `clocks` passed; worst clock slew 39.9 ps | top sign-off | met |
| Hierarchy power on the workload | at most 125.3 mW | 112.41 mW | top sign-off (goal) | met |
| Static IR drop | 2% top, 1% lane | top 1.18% VDD, 1.61% VSS; lane 0.21% / 0.23% | both sign-off runs (`ir`); `make adopt-ir-maps` | met |
| SLVT share | 25% | 3.16% of 190,662 cells (top 6.34%) | `make adopt-vt-share` | met |
| Throughput, latency | 995 per 1,000 cycles; 13 cycles | 1000 / 1000; 9 lane cycles | top sign-off (goals) | met |
| Coverage, mutants (top) | 90%; 85% and 70% | 99.8% / 99.5%; 86.7% and 95% (release 1.4's survivors) | top sign-off | met |
| 40,000-cycle run; scan shift; four-state check | no lost or duplicated transaction; every chain; no unknown control output | 37,279 transactions, 12,979 atomics, TXN LOG PASS; lane chains and 32 top chains pass; xcheck passed | `make adopt-long-run adopt-scan-flush adopt-xcheck` | met |
| Port buffers | a buffer at every port | 372 ports buffered at the top, 1,041 run only to lane pins that the lane buffers or registers, 42 never switch | `make adopt-port-buffers` | met |
| Hand-off views | written and read back | passed | `make adopt-handoff-check` | met |

### Release 1.4 (restart number)

Figures from `make signoff` on the files of commit 52eea1d on 2026-12-24 (06:18 to 07:34), in a build folder whose lane stages were up to date from an earlier run with the same inputs, but for the port-buffer row (the check run again after its mend). The bench rows come from `make number-bench` on the files of 999730d (the same bench and RTL as 52eea1d), the model rows from `make model`.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| A request whose tag was in use before a core reset gets its own result, any device delay | every response right | nested restarts: three and four core resets, device delays of 700 and 3,000 cycles, `LINK_ENABLE` toggles; 4 of 4 cases fail on release 1.3 with another request's result and pass on release 1.4 (2,233, 2,256, 856 and 2,430 responses checked) | `make number-bench` | met |
| The restart stays live when a device header is lost | link UP within the bound, results right | one device frame lost in each of 36, 50 and 51 restarts of three cases (delays 0 and 700, nested, number wrap), every one UP within its bound | `make number-bench` | met |
| Restart rule model-checked | no stale result, no deadlock | 10,484 states, no error; with the number switched off it finds a response taken for an earlier restart's request | `make model` | met |
| Top sign-off | only the `tool:` row open | SIGNOFF OPEN: 29 checks passed, `electrical` open (`tool:` row) | `signoff run signoff/smc_top_number.toml --record` | met |
| Drop-in for release 1.3 | same ports, pins, pin order, outline | unchanged (`frozen` 4 of 4) | top sign-off | met |
| Core clock; hold | 1.25 ns at SS, 5% OCV; hold at FF | top +22.3 / +2.1 ps; lane +131.2 / +1.1 ps | both sign-off runs | met |
| Flat timing | no negative slack, six sessions | clk_core setup +26.5 ps (SS); hold +7.1 / +5.8 / +2.1 ps (SS / TT / FF); core insertion and skew 459.7 / 87.2 ps (SS), 343.4 / 60.8 (TT), 284.3 / 53.6 (FF); lane clocks 164.2 / 15.0 ps; Gray worst 159.9 / 62.4 ps; FLAT TIMING PASS in all six (before the port hold ECO, fast func and fast shift failed at -2.1 ps on `scan_in[29]`'s first register) | `make number-flat-timing` | met |
| Clock-pin slew at TT | 60 ps | sign-off's `clocks` 16 of 16; worst clock-net sink slew after routing 34.0 ps, so release 1.3's clock slew ECO is not run | top sign-off; the stage's report before it was stopped | met |
| Hierarchy power on the workload | at most 125.3 mW | 112.43 mW | top sign-off (goal) | met |
| Static IR drop | 2% top, 1% lane | top 0.99% VDD, 1.27% VSS; lane 0.21% / 0.23% | both sign-off runs (`ir`); `make number-ir-maps` | met |
| SLVT share | 25% | 2.87% of 190,457 cells (top 5.27%) | `make number-vt-share` | met |
| Throughput, latency | 995 per 1,000 cycles; 13 cycles | 1000 / 1000; 9 lane cycles | top sign-off (goals) | met |
| Coverage, mutants (top) | 90%; 85% and 70% | 99.8% / 98.6%; 86.7% and 95% | top sign-off | met |
| 40,000-cycle run; scan shift; four-state check | no lost or duplicated transaction; every chain; no unknown control output | 37,279 transactions, 12,979 atomics, TXN LOG PASS; 3 lane and 32 top chains pass; xcheck passed | `make number-long-run number-scan-flush number-xcheck` | met |
| Port buffers | a buffer at every port | 372 ports buffered at the top, 1,041 run only to lane pins that the lane buffers or registers, 42 never switch | `make number-port-buffers` (after its mend) | met |

## What is closed and what is open

Closed:
- RTL of both levels at full size, frozen at commit d20cdb1: the lane bench (12 runs) and the top bench (12 runs, and one more in the extra bench of `signoff/smc_top.toml`)
  pass, with coverage above 90% of lines and branches at both levels. Later RTL changes need a reason from a
  report, a review or a failing test, named in the commit message.
- The four cases of the second review of the plan (design review rows D1 to D4), each with a bench case that
  failed or was run on the old RTL (`runs/review_cases.rst`); the catch-up of D1 is told apart from a full
  realignment (`test=catch_up`), and a stale restart echo is put in flight (`test=reset_core`).
- The Murphi models of the link and of the in-flight table (`make model`); the reference model and its
  tests; the 40,000-cycle run.
- `smc_lane`: synthesis to GDS and views, a hold ECO by RVT swap, and SIGNOFF PASS with the SerDes budgets
  binding in both modes.
- `smc_top`: placement, routing with no violation, a hold ECO by RVT swap (119 cells), GDS with the lanes'
  layouts and a whole sign-off run with only the `tool:` row open, from `make signoff` on a clean clone of
  the release commit (`runs/release_signoff.rst`).
- The shift-mode hold misses on `sd*_rx_data` (-83 ps) are gone: both levels' shift SDCs carry the
  SerDes budgets against the pin, as the specification's limits now require.
- Flat timing passes at SS, TT and FF in both modes (`runs/closure_flat_timing.rst`): the flat script's
  own fault was mended; the row aligner's hold misses went with lane views that leave out the output load
  and an early derate on the lanes in the top's hold repair; the last miss (lane 4's first core-chain
  scan flop, -2.3 ps at FF) went once the lanes' scan ports got port buffers, whose own delay moved
  that path from +1.9 to +21.3 ps of hold at FF in the top's own timing.
- Hand-off views of both levels with read-back checks (`make handoff handoff-check`), the pin order tables,
  the SerDes interface view and the integration notes.
- Every stage depends on the content of its inputs through a stamp, and `make signoff` runs both levels,
  both sign-off runs and the project's own checks with one summary line each.

- Release 1.1, the TX reset ECO (`runs/eco_tx_reset.rst`): the change reviewed before layout (design review
  rows E1 to E5), the lane case `test=reset_tx_pulse` and the stricter `test=reset_tx_short`, each failing
  on the release RTL and passing on the patched one (`make eco-tx-reset-bench`), and the ECO as scripted
  stages on the released lane database; the ECO lane's whole sign-off run gave SIGNOFF PASS (28 checks,
  frozen against release 1.0), and every own check passed on release 1.1's hierarchy (table above).
  `make signoff` on a clean clone of 80013f8 ran all four sign-off runs: both lanes SIGNOFF PASS, both
  tops open only on the `tool:` row, every own check passed (30 of 32 summary lines).

- Release 1.2, power recovery (`runs/power_recovery.rst`): the power table of release 1.1, the plan
  (specification, section Power recovery) with its review (design review rows P1 to P3), the SRAM clock
  gating and the lane's threshold-voltage ECO, the top built again with a scripted clock, slew and hold
  ECO, and `make signoff` on c3a4906: lane SIGNOFF PASS, top open only on the `tool:` row, 112.22 mW,
  every own check passed. The TX latency of 10 cycles (9 in release 1.0) comes from release 1.1's
  specified credit hold-off at power-up (`runs/power_recovery.rst`, section TX latency of release 1.1).

- Release 1.3, restart echo and short-reset repairs (`runs/restart_repairs.rst`): the RTL and bench
  patches, a bench case for each of the four faults that fails on release 1.2 and passes on release 1.3,
  the top built again with a clock slew ECO on its routed layout, both sign-off runs (lane SIGNOFF PASS, top
  open only on the `tool:` row) and every own check on the files of 2380408, and the documents (interface,
  device obligations, integration notes, the specification's restart handshake and resets).

- Release 1.5, restart number after both resets (`runs/restart_adopt.rst`): the RTL and bench patches, the
  restart model with both resets at any time, design review row N2, the cases of both resets that fail on
  release 1.4 and pass on release 1.5, release 1.4's cases on release 1.5, the top built again with a slack
  ECO, the top's sign-off run open only on the `tool:` row, and every own check passed but flat timing
  (open, below); the summary reads 15 of 17. The documents (specification, interface, device obligations, integration notes) say what
  is true of release 1.5; the limit on overlapping resets is gone.

- Release 1.4, restart number (`runs/restart_number.rst`): the RTL and bench patches, the restart model,
  the design review (rows N1 to N4), the nested restart cases that fail on release 1.3 and pass on release
  1.4, the header-loss cases, the top built again with a port hold ECO, and `make signoff` on 52eea1d's
  files: lane SIGNOFF PASS, top open only on the `tool:` row, flat timing PASS in all six sessions, and
  every own check passed but the port-buffer check, which failed on the new hold buffer and passed once it
  took the kit's hold buffers for buffers. The documents (specification, frame format, interface, device
  obligations, integration notes) say what is true of release 1.4.

Open (each stands in `signoff/pending` with its cause, or below with its reason):
- Release 1.5's flat timing fails (`runs/restart_adopt.rst`, section Sign-off): core clock skew 101.5 ps at SS
  against 100, most likely from the slack ECO's two RVT clock trim buffers on `crc_frame[78]`, and a scan
  input (`u_transport.txq_data[463]`, from the port `scan_in[30]`) 2.1 ps short of hold at FF, which the
  top's own run, seeing the lanes as blocks, reads at +1.5 ps, as release 1.4's `scan_in[29]`. Not mended: the release's layout is not closed.
- Release 1.5's slack ECO mends hold where a path has no data cell by delaying the launching flop's clock,
  without checking the clock skew that flat timing judges; that is how the skew miss above came in.
- Release 1.5: a device header lost in a restart of both resets has no bench case (the header-loss cases
  restart by core resets); the restart model covers it. The header-loss cases pass on release 1.3 too:
  they show that the restart stays live, not the fault. After both resets DOWN lasts at least 256 cycles
  plus the device's delay and the round trip, which no limit bounds (`runs/restart_adopt.rst`).
- The rule after both resets needs the 256 cycles at the start of DOWN to outlast the link's latency, so
  that the header that the number is taken from was sent after the reset (specification, section Link
  states); the restart model assumes it and does not check it.
- Release 1.4's port hold ECO names the port that it mends (`scan_in[29]`, from flat timing on release
  1.4's top before it), and release 1.5 runs it at the same port on its own new top before any flat timing
  of that top; it finds the buffer behind the port by query, but does not time the ports itself. Flat
  timing and the top's own sign-off judge the result.
- The clock slew ECO (release 1.3) now shares its routing, fill and outputs with release 1.4's port hold
  ECO (`flow/eco/route.tcl`) and has not been run since that change; its recorded run is on the files of
  2380408, and `v1.3` builds it as it ran.
- The clock slew ECO's detailed router stops at its start with DRT-1231 (no access point) on a pin of an
  untouched net 20 um from the moved cells. The stage routes that net again, and the cause is not known.
  In the ECO's own session the new SPEF did not change the slews that OpenSTA reports, so the stage's check
  reads them in a session of its own (`runs/restart_repairs.rst`, section Clock slew ECO).
- Release 1.2's top flow and its `smc_top_lp` sign-off run read release 1.0's lane views at SS and FF
  (`runs/restart_repairs.rst`, section Release 1.2's lane views): per pin up to 8.8 ps (SS) and 21.3 ps (FF)
  apart from release 1.2's own. Its flat timing, on the lanes' own netlists, passed. Mended for release 1.3:
  the top's flow takes the lane's views one by one, and the lane back end names its own views' folder
  `LANE_OWN_VIEWS`, so no folder given to the top can become the target of its view rules.
- `smc_top`, `smc_top_tx_reset`, `smc_top_lp`, `smc_top_restart` and `smc_top_number` electrical `port_buffers` (`tool:` row,
  tried again with signoff 1.6d in release 1.4's runs, with the same result): the check cannot see the lanes' own boundary cells, so it
  counts the 1,040 ports that run straight to lane pins. Buffering the SerDes ports at the top overflowed
  global routing over the lanes by 15,647, and the outline (72,587 of 72,600 um2) leaves no room for rows
  between the SerDes pins and the lanes.
- The design review's "rated skew plus one word must fail to align" is not met as written: at full frame
  density the link held on all 20 seeds one word over the rating and failed on all of them from two words over
  (`tests/deskew_sweep.py`; design review row R8).
- Release 1.0's lanes: a TX reset shorter than 8 core cycles flushes the lane while the top keeps writing to
  it; every transaction still completes once, in order, but the link may leave UP (3 of 8 pulses in
  `test=reset_tx_short`). Release 1.1 mends it.
- Release 1.1: the report files of its run of `make signoff` on 80013f8 were not kept; the run on f55d714,
  with the same stage inputs and the same verdicts and figures, stands in for its excerpts.
- Release 1.1's ECO re-routed every signal net of the lane (7,763 nets changed), not only the 105 whose pins
  changed: the detailed router took 18.6 minutes a pass around the released wires and was stopped
  (`runs/eco_tx_reset.rst`).
- The lane bench never exercises the hold-off's clear by a core reset (`hold_off <= 0` under `rst_n`): the
  TX reset is always low at power-up in both benches.
- The lanes' views carry no on-chip variation and one clock-to-output table per output (`runs/handoff_views.rst`);
  release 1.2's target that they carry the sign-off's 5% OCV is not met.
- Release 1.2: the SRAM clock gates hang where placement put them, so the SRAM clocks arrive late and the
  register-to-SRAM inputs took about 590 more hold buffers (design review P1); the recovery script does not
  time hold, which the lane's sign-off run judges (P2); the top's setup margin is +7.6 ps and flat hold at
  FF +0.7 ps; `make signoff` from an empty build folder was not run for release 1.2 (about 3.5 hours from
  the stage times of its runs).
- Duplicated code that the checks list: release 1.2's lane view and GDS rules (`flow/power/power.mk`) twin
  those of the TX reset ECO and the lane back end, and its top clock ECO loads corners as the top's hold ECO
  does; the clock slew ECO's stage rule has the shape of release 1.2's ECO stage rules; release 1.1's own
  checks (`flow/tx_reset_eco.mk`) stand apart from the template that releases 1.2 to 1.4 now share
  (`flow/release_checks.mk`); release 1.4's and 1.5's patched-source, top and bench rules
  (`flow/number/number.mk`, `flow/adopt/adopt.mk`, their `bench_runs.mk`) have the shape of release 1.3's
  and 1.2's and of each other; release 1.1's other pairs stand as before. The port hold ECO's rules are one
  template that releases 1.4 and 1.5 call.
- `make signoff` as a whole was not run for release 1.3; its stages, both sign-off runs and the own checks
  ran one by one on the files of commit 2380408, from an empty build folder. For release 1.4 it ran in this
  build folder, where the lane's stages, built from the same inputs in an earlier run, were up to date;
  it was not run from an empty folder. For release 1.5 it ran from an empty build folder on daade43's
  files until the top's chain stopped at the port hold ECO; the steps after the top's build ran with the
  same step wrapper on f65a556's files, not as one `make signoff`.
- Five top mutants survive (1, 11, 17, 31 and control 101; 102 in release 1.4's draw); each row of
  `runs/top_mutants.rst` gives why no port shows it in the cases found.

## Building and testing

The test command, run by `.ci/run` on every landing:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels,
on both ECO configurations and on the tops of releases 1.2, 1.3 and 1.5, release 1.3's new bench cases on
release 1.2's and release 1.3's RTL (`make restart-bench`), release 1.5's on release 1.4's and release 1.5's
RTL with release 1.4's cases on release 1.5's (`make adopt-bench`),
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
| `make checks` | floorplan and scan targets of both levels, SLVT share, four-state reset check |
| `make flat-timing scan-flush` | flat timing across both levels, scan shift through every chain |
| `make port-buffers ir-maps` | port buffers across the hierarchy (top and lane databases); the static drop maps of both levels from their sign-off runs |
| `make signoff` | release 1.5 from its sources to GDS (`flow/adopt/adopt.mk`): release 1.0's lane, release 1.1's TX reset ECO on it and release 1.2's threshold-voltage ECO and views, the top's synthesis and flow on release 1.5's sources, release 1.2's clock, slew and hold ECO and release 1.4's hold ECO at `scan_in[29]` on it, both sign-off runs with `--record`, then the four-state check, the 40,000-cycle run, scan shift, SLVT share, port buffers, both floorplan checks of the top, flat timing at every corner and mode, the IR maps and the hand-off views with their read-back, all on release 1.5; every step runs, and `build/signoff/summary.txt` gives a line for each level and check (the IR drop of each level comes from its sign-off run's `ir` check). The summary script exits 1 when any line fails, and `make signoff` then exits with make's status 2. From an empty build folder it takes about 3.5 hours (estimated from its stages' times) |
| `make adopt-src adopt-top adopt-bench adopt-function` | release 1.5's patched sources (`eco/adopt/`), the top's synthesis and flow with release 1.2's clock and hold ECO and release 1.4's port hold ECO (`make adopt-top-hold`), the new bench cases on release 1.4's and release 1.5's RTL and release 1.4's cases on release 1.5's, and the function checks of `smc_top_adopt`; `adopt-*` targets run the own checks on release 1.5 (`flow/release_checks.mk`), and `make adopt-picture` draws the final top from its GDS |
| `make number-src number-top number-bench number-function` | release 1.4's patched sources (`eco/number/`), the top's synthesis and flow with release 1.2's clock and hold ECO, the new bench cases on release 1.3's and release 1.4's RTL, and the function checks of `smc_top_number`; `number-*` targets run the own checks on release 1.4 (`flow/release_checks.mk`), and `make number-picture` draws the final top from its GDS. Outside `make signoff` and CI since release 1.5; release 1.4 builds at commit 80fa0f2, tagged `v1.4` |
| `make model` | the Murphi models of the link, the in-flight table and the restart handshake (needs the Debian package `rumur`) |
| `make restart-src restart-top restart-bench restart-function` | release 1.3's patched sources, the top's synthesis and flow, the clock slew ECO (`make restart-top-slew`) and release 1.2's clock and hold ECO, the new bench cases on release 1.2's and release 1.3's RTL, and the function checks of `smc_top_restart`; `restart-*` targets run the own checks on release 1.3 (`flow/release_checks.mk`, shared with release 1.2's `power-*` checks), and `make restart-picture` draws the final top from its GDS. Releases 1.4 and 1.5 do not need the clock slew ECO, which stays in the tree outside `make signoff` and CI (release 1.3's top, with it, builds at commit a5d3b84, tagged `v1.3`) |
| `make power-src power-lane power-lane-views power-top` | release 1.2's stages: patched sources, the lane's threshold-voltage ECO and views (release 1.3's lane), and release 1.2's top (outside `make signoff`; its release is commit 742d5c2) |
| `make power-tables-release11 power-tables` | the power tables of `runs/power_release11.rst` and `runs/power_recovery.rst` from the sign-off runs' power outputs (`scripts/power_split.tcl`, `scripts/power_table.py`) |
| `make eco-tx-reset-lane eco-tx-reset-lane-views eco-tx-reset-top` | the TX reset ECO's stages (`flow/tx_reset_eco.mk`): patched sources, synthesis, cones, edit and route, the lane's scan hold ECO, final stage, GDS, views, and the top's GDS with the new lanes |
| `make eco-tx-reset-bench eco-tx-reset-function` | the ECO's new bench cases on the release RTL (must fail) and the patched RTL (must pass); the function checks of both ECO configurations |
| `make handoff handoff-check` | hand-off views of both levels into `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) and their read-back against the routed databases (`flow/handoff.mk`, `runs/handoff_views.rst`) |
| `make pin-order serdes-check` | the pin tables `doc/pins_smc_lane.csv` and `doc/pins_smc_top.csv`; the SerDes interface timed from the SerDes view (`views/serdes/`) and the top's view |
| `make handoff-check-bad serdes-check-bad` | the hand-off and SerDes checks run on bad inputs, which they must fail |

Every stage writes its database under `build/` beside a stamp that holds a hash of its scripts, constraints, settings (threads, corners, paths) and the stamp of the stage before it; make redoes a stage only when that hash changes, so a new checkout with the same `build/` redoes nothing, and a changed script redoes its stage and those after it. `FLOW_THREADS` (default 8) sets the threads of every stage; `SIGNOFF_THREADS_smc_lane_lp` (6) and `SIGNOFF_THREADS_smc_top_adopt` (7) set the cores of the two sign-off runs in `make signoff`, where the lane's run goes beside the top's build and the top's after it (its `levels` check and its power read the lane's report), and `SIGNOFF_THREADS` (4) those of the lane's own sign-off target.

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
| `eco/` | the RTL and bench patches of release 1.1's TX reset ECO, the RTL patch of release 1.2, and the RTL and bench patches of releases 1.3 and 1.4 |
| `model/` | Python reference model (`smc_model`) and the Murphi models (`model/murphi/`) |
| `tests/` | pytest tests of the model and of the project's own checks; `tests/cases/` holds generated vectors |
| `constraints/` | SDC of both levels in the `func` and `shift` modes |
| `flow/` | synthesis settings and the own OpenROAD stages of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's locked limits and the open items |
| `views/` | the SerDes lane's interface view for chip integration; release 1.1's top outline and pins (`views/release11/smc_top_pins.def`, written by `flow/power/pins_def.tcl`) for release 1.2's `[frozen]` check |
| `doc/` | specification (`plan.rst`), interface, integration notes, design-review table |
| `runs/` | run table, run records, layout pictures and report excerpts |
