Release 1.2: power recovery
===========================

Release 1.2 is release 1.1 with less power and the same ports, pins, pin order
and outline at both levels. Where release 1.1's power goes is in
``runs/power_release11.rst``; the plan is the specification's section Power
recovery. Two levers were taken:

* the SRAM wrappers gate each port clock with that port's own enable
  (``eco/power/rtl.patch`` on release 1.1's sources), and the top is built
  again from the patched sources with its own flow;
* the lane's cells with setup slack step up in threshold voltage on release
  1.1's routed lane (``flow/power/vt_recovery.tcl``), with no cell moved and no
  wire changed.

``make signoff`` on a clean clone of commit c3a4906 (22:32 to 23:31 on
2026-12-22) ran both sign-off runs with ``--record`` and the project's own
checks on the release 1.2 hierarchy. Its build folder held the stages that
make had built earlier that day from the same inputs (release 1.1's lane
chain from its sources, this release's lane, top and top ECO); make redid
only the lane's views, whose input stamp a comment in the recovery script
had changed, and wrote them the same, so no top stage ran again. A first ``make signoff``, on
commit cf36f40 without the top's ECO, was stopped once its top run showed
one net over the slew limit (``_39623_/Y``, 333 ps against 320) and the
flow's own report showed the core skew at 100.5 ps. Figures below come from
the run on c3a4906 unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - level
     - verdict
   * - ``smc_lane_lp``
     - SIGNOFF PASS, 27 checks (frozen against release 1.1's lane: 18 items,
       0 cells moved, 13,894 resized)
   * - ``smc_top_lp``
     - SIGNOFF OPEN, 28 passed; open only ``electrical`` ``port_buffers``,
       the ``tool:`` row of releases 1.0 and 1.1; goals 5 of 5 (power
       112.22 mW against 125.3)

Power before and after
----------------------

Sign-off figures of the four runs (mW; release 1.1: ``smc_lane_tx_reset`` and
``smc_top_tx_reset`` power runs of 2026-12-22, see ``runs/power_release11.rst``;
release 1.2: ``make signoff`` on c3a4906). The top's power in release 1.1's
power run left the lanes out, so its row adds them as release 1.1's whole run
did.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - lane 1.1
     - lane 1.2
     - top 1.1
     - top 1.2
     - hierarchy 1.1
     - hierarchy 1.2
   * - ``power_mw``
     - 7.299
     - 6.812
     - 80.844 + 58.395
     - 112.215
     - 139.24
     - 112.22
   * - internal
     - 4.601
     - 4.194
     - 40.346
     - 17.249
     -
     -
   * - switching
     - 2.661
     - 2.605
     - 5.362
     - 5.339
     -
     -
   * - leakage
     - 0.037
     - 0.013
     - 1.135
     - 1.133
     -
     -
   * - clock
     - 1.268
     - 1.263
     - 4.633
     - 4.702
     -
     -
   * - sequential
     - 2.791
     - 2.665
     - 6.545
     - 6.539
     -
     -
   * - combinational
     - 3.240
     - 2.883
     - 4.431
     - 4.508
     -
     -
   * - macro (SRAMs, and the lanes in the top's whole run)
     - 0
     - 0
     - 65.234 + 58.395
     - 96.466
     -
     -

The same split as release 1.1's table (``scripts/power_split.tcl`` and
``scripts/power_table.py`` on each run's outputs, ``make power-tables``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group (mW)
     - lane 1.1
     - lane 1.2
     - top 1.1
     - top 1.2
   * - clock buffers
     - 1.249
     - 1.244
     - 4.601
     - 4.625
   * - clock gates
     - 0.019
     - 0.019
     - 0.032
     - 0.077
   * - register clock pins
     - 1.099
     - 1.077
     - 4.080
     - 4.079
   * - registers, other pins
     - 1.692
     - 1.588
     - 2.457
     - 2.452
   * - combinational logic
     - 3.240
     - 2.883
     - 4.332
     - 4.408
   * - SRAMs, Liberty
     - -
     - -
     - 31.218
     - 7.954
   * - SRAMs, fixed figures
     - -
     - -
     - 34.000
     - 34.000
   * - total of the split
     - 7.299
     - 6.812
     - 80.720
     - 57.595

At the other corners (the same activity and parasitics with the SS or FF
Liberty, ``POWER_CORNER`` of ``scripts/power_split.tcl``; an estimate, since
sign-off measures power at TT only): the lane 5.56 mW at SS (0.63 V) and
9.01 mW at FF, the top's cells and SRAM Liberty 21.49 mW at SS and 28.48 mW
at FF against 23.60 mW at TT.

Each lever on its own
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - lever
     - predicted
     - measured
     - how measured
   * - SRAM port clocks gated by their enables (RTL)
     - -23.2 mW
     - -23.26 mW
     - the SRAMs' Liberty power in the top's runs, 31.22 to 7.95 mW; at the
       top's own cells it cost 0.14 mW (the 14 new gates 0.045 mW, the rest
       the new placement's tree and hold buffers: 2,860 after the tree
       against 2,270)
   * - lane threshold voltage by slack (ECO)
     - -0.39 mW a lane
     - -0.488 mW a lane, -3.90 mW for eight
     - the lane's runs, 7.2994 to 6.8118 mW; 2,605 flops and 11,289 other
       cells to RVT, none moved; setup +159.6 to +131.2 ps at SS, hold
       +1.1 ps at FF unchanged
   * - top clock, slew and hold ECO
     - -
     - within the top's figure
     - 27 clock and driver cells to SLVT and 1 data cell to RVT, done for
       skew and slew, not for power

Tried and dropped, and why
--------------------------

* Clock gating of the registers that hold their value through an enable. The
  table gives their clock pins 0.26 mW in a lane and 0.59 mW at the top, and
  the workload's activity shows their enables high in most cycles (the deskew
  output register, the descrambler and scrambler state and the CRCs load with
  nearly every word, about 86% of cycles), so the gain would be under
  0.05 mW a lane and under 0.5 mW at the top. Not built.
* A lane clock tree of smaller buffers. With every clock buffer of the
  released lane set to BUFx4 in a power session (no timing, no legalization),
  the lane read 0.30 mW less. A new tree moves the lane's insertion delay,
  which the top's tree is balanced against (``LANE_TREE_PS``), so it needs the
  top's tree built again as well, for at most 2.4 mW over eight lanes. Not
  built.
* Downsizing of logic. With every cell of the released lane already swapped
  to RVT, setting each combinational cell to its smallest drive (x1 or x2 of
  the same function) changed the lane's power by +0.02 mW: slower edges cost
  the registers what the smaller cells saved. Dropped.
* All cells RVT, as a bound. Every cell of the released lane but the clock
  network in RVT read 6.63 mW against 7.23 mW in the same session (release
  1.0's lane); the recovery by slack reaches 6.81 mW at sign-off, since it
  keeps the port cones, the Gray pointers' paths and the clock trees.

The trials above were OpenROAD power sessions on release 1.0's lane with the
activity of its own sign-off run (7.23 mW before any change in that session,
7.28 mW in the run); their scripts were not kept, and their figures are
estimates.

Timing and the rest
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.1
     - release 1.2
     - run (release 1.2)
   * - lane setup (SS) / hold (FF)
     - +159.6 / +1.1 ps
     - +131.2 / +1.1 ps
     - ``smc_lane_lp`` sign-off
   * - top setup (SS) / hold (FF)
     - +24.5 / +2.0 ps
     - +7.6 / +2.0 ps
     - ``smc_top_lp`` sign-off
   * - flat clk_core setup (SS); hold SS / TT / FF
     - +24.5; +10.1 / +6.3 / +2.0 ps
     - +7.6; +4.3 / +3.4 / +0.7 ps
     - ``make power-flat-timing``, all six sessions PASS
   * - core clock insertion / skew, SS / TT / FF
     - 449.1/81.4, 338.6/60.5, 277.9/50.7 ps
     - 459.7/88.7, 349.2/66.7, 288.2/56.0 ps
     - ``make power-flat-timing`` (limits 595 and 100 ps)
   * - lane clocks, worst insertion / skew (SS)
     - 163.4 / 13.8 ps
     - 164.2 / 15.0 ps
     - ``make power-flat-timing`` (limits 350 and 80 ps)
   * - Gray pointers, worst delay / spread (SS)
     - 160.5 / 62.4 ps
     - 159.9 / 62.4 ps
     - ``make power-flat-timing`` (limits 600 and 150 ps)
   * - static IR, top VDD / VSS; lane
     - 1.14% / 1.42%; 0.23%
     - 0.94% / 1.13%; 0.21% / 0.23%
     - sign-off runs' ``ir``; maps ``runs/ir_smc_top_V*_release12.png``
   * - SLVT share, whole hierarchy
     - 7.24%
     - 2.32% (top 3.20%)
     - ``make power-vt-share`` (limit 25%)
   * - throughput; TX latency; bench cycles
     - 1000/1000; 10; 11,723
     - 1000/1000; 10; 11,723
     - ``smc_top_lp`` goals
   * - coverage lines / branches (top)
     - 99.6% / 98.3%
     - 99.6% / 98.3%
     - ``smc_top_lp`` sign-off
   * - mutants, all / control (top)
     - 86.7% / 95%
     - 86.7% (90% with the extra run) / 95%
     - ``smc_top_lp`` sign-off
   * - 40,000-cycle run
     - TXN LOG PASS
     - 37,309 transactions, 12,985 atomics, TXN LOG PASS
     - ``make power-long-run``
   * - scan shift
     - 35 chains pass
     - lane 3 chains, top 32 chains (40,738 flops) pass
     - ``make power-scan-flush``
   * - port buffers; floorplan checks
     - pass
     - 372 buffered, 1,041 to lane pins, 42 static: pass; pass
     - ``make power-port-buffers power-check-floorplan-top power-top-check``
   * - ports, pins, pin order, outline
     - -
     - unchanged at both levels
     - ``[frozen]`` of both sign-off runs

The top's setup margin is smaller (+7.6 against +24.5 ps): the clock ECO
sped up the late gated branches, which moved their registers' capture
edges earlier, and the top was placed and routed again. Flat hold at FF is
+0.7 ps, against the 4 to 6 ps that the closing notes advise leaving inside a
block.

TX latency of release 1.1
-------------------------

Release 1.1's top run gives ``bench_tx_latency_cycles`` 10 and ``bench_cycles``
11,723, against 9 and 11,670 for release 1.0. The cause is the TX reset ECO's
hold-off, and it is the specified behaviour:

* The lane keeps its credit at 0 for ``HOLD_OFF`` = 8 cycles after the TX
  reset rises, and the TX reset is low at power-up too, so every lane's
  credit returns 3 core cycles later (lane 0 at cycle 29 against 25 in
  release 1.0, the hold-off counting 8 to 0 over cycles 20 to 28). The first
  metaframe token waits for that credit and goes out at cycle 32 against 29.
* ``bench_tx_latency_cycles`` is the largest of 44 samples, each rounded up
  to whole 1.28 ns lane cycles. Only sample 20 meets a metaframe token. With
  the 3-cycle shift it is accepted one cycle earlier relative to the token,
  so its first word waits behind the marker and the diagnostic word: 11,628
  ps, 10 lane cycles, against 11,048 ps, 9 cycles, in release 1.0. The worst
  sample that meets no token is 9 cycles in both. The limit is 13, and the
  specification's worst case with a marker ahead is 12 (section Latency).
* ``bench_cycles``: at sample 11 the marker now reaches the device model just
  before the bench records its time, so the bench waits one more token
  period (49 cycles). The latency phase ends at cycle 6,668 against 6,615,
  and 3 + 49 + 1 = 53.
* Evidence: the bench runs ``signoff run signoff/smc_top.toml --only bench``
  and ``signoff run signoff/smc_top_tx_reset.toml --only bench`` on this
  machine (workload logs: ``latency: 44 samples, worst 9 lane cycles; 1 met a
  marker, worst 9`` and ``worst 10 lane cycles; 1 met a marker, worst 10``),
  and four simulations outside the repository with extra prints: release 1.0
  RTL with release 1.1's bench gives 9 and 11,670 (the bench patch has no
  effect on this run), and release 1.1's RTL with ``HOLD_OFF`` set to 0 gives 9
  and 11,670 (the two new synchronizers alone change nothing).

Release 1.2 keeps release 1.1's lane function, and its top run gives 10 and
11,723 as well.

What was not run or stays open
------------------------------

* The lanes' timing views still carry no on-chip variation of their own, so
  the target that release 1.2's lane views carry the sign-off's 5% OCV is not
  met. The reading level's SDC derates the views' delay arcs, but not their
  setup and hold constraints. Flat timing, which times the lanes' cells with
  the sign-off derates, passes in all six sessions.
* The SRAM clock gates hang where placement put them (design review P1):
  the SRAM clock pins arrive late at SS, and the hold repair spent about 590
  more buffers on the register-to-SRAM inputs. The clock ECO moved the worst
  of them onto SLVT; a larger gate beside each macro, fed from above the
  nearest register leaf, is left for a later release.
* The recovery script does not time hold (design review P2); the lane's
  sign-off run did, in both modes at FF.
* ``make signoff`` from an empty build folder was not run for release 1.2.
  From the stage times of the runs of 2026-12-22 it takes about 3.5 hours: release 1.0's
  lane (37 minutes), the TX reset ECO (27), this release's lane ECO and views
  (4), the top's synthesis and flow (about 55), its ECO (10), the lane's
  sign-off run (7, beside the top), the top's (34) and the checks after it
  (about 20).
* The trials of the dropped levers ran in OpenROAD power sessions whose
  scripts were not kept; their figures are estimates.
* The make signoff run's lock check is not applicable in a clone outside
  the project's own folder; ``signoff lock`` passed in the project's folder.
