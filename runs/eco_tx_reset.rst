TX reset ECO on the released lane (release 1.1)
================================================

Release 1.0 stopped a TX reset on the lane's core side only through the TX
FIFO's flush handshake, so a pulse shorter than about 8 core cycles flushed the
FIFO while the credit stayed up for fewer than 8 cycles. The top then kept
writing, and the link left UP after only 3 of 8 pulses in
``test=reset_tx_short``. The ECO takes the TX reset into the lane's core domain
(a reset synchronizer as pulse catcher, then a two-flop synchronizer) and holds
the credit at 0 for a hold-off of 8 cycles after it. The change and its review
are in the specification, section TX reset ECO, and in the design review,
section TX reset ECO (rows E1 to E5).

RTL and bench
-------------

The RTL and bench changes are the patches ``eco/tx_reset/rtl.patch`` and
``eco/tx_reset/tb.patch``, which ``make eco-tx-reset-src`` applies to a copy
under ``build/eco/tx_reset/src``; ``rtl/`` and ``tb/`` are those of release
1.0. The new lane case ``test=reset_tx_pulse`` drives 24 pulses of 0.3 to
12.5 ns at random phase in mid-traffic, offers words where the credit must be
0, and asserts the interface's edges at the lane's port. ``make
eco-tx-reset-bench`` runs it, and the top's ``test=reset_tx_short``, on the
release RTL, where each must fail on its own assertion, and on the patched RTL
(run on commit 3d6cbf6, 00:32 to 00:38)::

    lane reset_tx_pulse on the release RTL: FAIL (expected FAIL); first error: ERROR at 859.882 ns:
      reset_tx_pulse: a word was accepted at edge 5 after tx_rst_n fell (credit 2)
    lane reset_tx_pulse on the patched RTL: PASS (expected PASS)
    reset_tx_pulse: 24 pulses from 300 ps to 12500 ps, shortest credit-0 run 10 cycles, 302 words offered at credit 0
    top reset_tx_short on the release RTL: FAIL (expected FAIL); first error: BENCH FAIL short TX reset:
      the controller's link stayed UP through a 300 ps TX reset on lane 1 (IRQ_STATUS 8) (at 1801460 ps)
    top reset_tx_short on the patched RTL: PASS (expected PASS)
    short TX reset: the controller's link left UP for TRAIN after 8 of 8 pulses (the device saw TRAIN after 1);
      4809 requests, 4809 responses, 4809 executed

The RTL simulation has no metastability, so its shortest credit-0 run is 10
cycles; the interface's 9 is the bound with the synchronizers resolving late.
On the same commit: the four-state check on the patched RTL (``make
eco-tx-reset-xcheck``: 21,808 output samples, none unknown), and the
40,000-cycle run on it (``make eco-tx-reset-long-run``: 37,309 requests and
responses, 12,985 atomics, TXN LOG PASS).

Layout
------

The ECO is a chain of scripted stages on the released lane's final database
(``flow/tx_reset_eco.mk``): synthesis of the patched RTL with the lane's
settings; ``flow/eco_tx_reset/cones.py``, which takes from that netlist the
fan-in cones of the changed register ``u_tx_credit.txq_credit`` and of the
eight new registers, back to register outputs and ports (74 logic cells, 16
boundary signals); ``flow/eco_tx_reset/edit.tcl``, which copies them into the
released database, cuts the old cone off the credit register's D pins and
sweeps what died, places only the new cells with every released cell locked,
stitches the six new scan flops into the core chain after
``u_tx_credit.txq_credit[0]``, and routes; ``flow/eco_tx_reset/names.tcl``; then
the lane's own scan hold ECO (``flow/smc_lane/eco_find.tcl``, ``eco.tcl``),
final stage (``flow/smc_lane/finish.tcl``), GDS and views, unchanged, in the
ECO's folder. From the edit report::

    changed u_tx_credit.txq_credit[0]/D: _03856_ -> eco_tx_reset_net__03861_
    ...
    scan: 6 flops after u_tx_credit.txq_credit\[0\]$_SDFF_PN0_, before u_tx_credit.txq_credit\[3\]$_SDFF_PN0_
    summary: 82 cells added, 42 removed, 105 nets with changed pins

The legalizer moved the 82 new cells by 4.9 um at most (0.0 um on average),
and no released cell moved. The two flops of ``u_tx_core_reset`` have an
asynchronous reset and the kit has no scan flop with one, so they stay off the
chains, like the lane's other reset synchronizers.

Routing took four runs:

1. Only the nets whose pins changed lost their wires. The detailed router
   still worked over the whole lane: 18.6 minutes for its first pass, which
   left 405 violations, and the second pass was as slow. Stopped.
2. Every signal wire removed, routed from the global routes: 5,969 violations
   after the first pass. Stopped, to set the lane's global-route layer
   adjustment (0.25 on M2 to M6, as ``flow/smc_lane/route.tcl`` sets it) and
   its pin access step first.
3. With both: the router crashed (signal 11 in pin access on the new cells),
   since pin access had run before the edits. The pin access step was taken
   out.
4. With the adjustment alone: 5,969 violations after the first pass again, the
   same count as run 2, so the adjustment changed nothing here; then 645, 482,
   14, 5, 5 and 0 (``Complete detail routing``): 65 minutes of detailed
   routing, 69 for the stage, against 79 minutes for the release's own
   detailed routing of the lane. The comment that the edit stage had for the
   adjustment, written after run 2, gave it as the fix for run 2's count,
   which run 4 shows is wrong; commit 92dc0f5 corrects it, and so changes the
   stage's stamp.

So the detailed router re-routed every signal net of the lane, along global
routes in which only the nets whose pins changed were routed again. The first
views then showed the new registers' names written with bare brackets (as the
patched netlist has them), which the SPEF reader did not find: sign-off's
parasitics check failed on the 11 nets that reach them
(``clknet_leaf_8_clk_core_regs``, the scan enable ``net716`` and nine nets of
the cones). ``names.tcl`` gives them the escaped brackets of every released
register, in a copy of the routed database, and the rest of the ECO runs from
that copy (``build/eco/tx_reset/smc_lane_final``).

The lane's abstract after the ECO (``6_final.lef``) is the released one byte
for byte, so the top reads the same pins and outline. The top's stage of the
ECO (``make eco-tx-reset-top``) copies the released top database, DEF, SPEF and
abstract and streams the top's GDS again with the new lane layout.

Release 1.0 still rebuilds
--------------------------

The release build was copied to a fresh build folder and
``make lane-final lane-views top-synth top-final`` was run on commit 10a65f7,
whose only flow change after the release commit 5e59405 is a comment in
``flow/smc_top/detail_place.tcl``. The lane's stamps kept every lane stage; the
top ran again from placement (22:47 to about 00:30, 8 threads) and wrote a
final database identical byte for byte to the release run's (MD5
8ecbc80dc6f3d966dacc6c5e68c8a5c8 both) and the same DEF; the GDS and SPEF
differ only in their date fields.

Equivalence
-----------

The first whole sign-off run of the ECO lane (02:02, files.synth the netlist
synthesized from the patched RTL) passed 27 checks and left ``equiv`` undecided
on 16 of 3,798 registers, all of the RX CRC (``u_rx_parser.crc[18]`` and
others): that synthesis had mapped the CRC's XOR trees apart from the
released one, which the layout keeps. ``flow/eco_tx_reset/patch_netlist.py``
now applies the same cones to the released synthesis netlist (82 cells added,
42 removed, the same as in the layout), and ``files.synth`` names that
netlist: ``equiv`` passed in 37 s, and ``rtl`` proves the layout against the
patched RTL. A first version of that script wrote escaped net names such as
``\elastic_data[0]`` as bits of a bus, and ``equiv`` found 902 registers
different; it now leaves every released cell's text as it is.

Sign-off of the ECO lane
------------------------

``signoff run signoff/smc_lane_tx_reset.toml --record -j 3`` (02:27 to 02:57,
``runs/excerpts/smc_lane_tx_reset_signoff.txt``)::

    PASS  frozen       6 of 6 items passed, 101 s
    PASS  equiv        5 of 5 items passed, 447 s
    PASS  slack        36 of 36 items passed, 504 s
    PASS  crossings    9 of 9 items passed, 236 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS smc_lane_tx_reset: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 lane (``make signoff`` on 5e59405)
     - ECO lane
   * - setup slack, SS (worst group)
     - +153.2 ps
     - +159.6 ps
   * - hold slack, FF
     - +1.1 ps
     - +1.1 ps
   * - hold slack, SS / TT
     - +5.7 / +4.5 ps
     - +5.8 / +4.6 ps
   * - wire length
     - 79,010 um
     - 79,800 um
   * - cells placed
     - 17,471
     - 17,511 (82 added, 42 removed, 28 resized to RVT by the scan hold ECO)
   * - nets rerouted (sign-off's frozen figure)
     - -
     - 7,763 of 17,342
   * - power, IR drop
     - 7.28 mW, 0.23%
     - 7.30 mW, 0.23% (VSS), 0.22% (VDD)
   * - die
     - 4,220.9 um2
     - 4,220.9 um2, pins and pin order unchanged

The ``frozen`` items (ports, pins, pin order, outline, placement) each found
0 changes outside the 42 removed cells that ``except`` lists, and the goals on
the ECO held: 82 cells added (at most 90) and 42 removed (at most 50). The
flow's own final report gave setup +172.0 ps (clk_core, SS) and hold +2.0 ps
(clk_core, FF) and +1.1 ps (rx_clk, FF), against +171.2, +1.2 and +1.0 ps for
the release lane.

Sign-off of the top with the new lanes
--------------------------------------

``signoff run signoff/smc_top_tx_reset.toml --record -j 9`` (02:13 to 03:13,
``runs/excerpts/smc_top_tx_reset_signoff.txt``): 28 checks passed, among them
``frozen`` (25 of 25 items: every top cell, wire, via and fill shape as
released, from the released DEF), ``slack`` 42 of 42, ``drc``, ``lvs``,
``gatesim``, ``equiv`` and ``rtl``, and the goals (1000 requests and 1000
responses a kilocycle, 10 cycles to the TX pins, 72,587 um2). Two failed:

* ``electrical`` ``port_buffers`` (1,040 ports), the ``tool:`` row that release
  1.0 has. The check reads the lanes as abstracts, as on release 1.0, and
  signoff 1.6d counts the same 1,040 ports. Its pending row for this
  configuration was added while the run was under way.
* ``levels``: "smc_lane: no run of its own has judged this GDS". The check
  looks for the lane's own run under ``build/signoff/smc_lane`` unless the
  macro names a report; the configuration now names
  ``build/signoff/smc_lane_tx_reset/report.json``, and ``signoff run
  signoff/smc_top_tx_reset.toml --only levels`` then passed (1 of 1). With
  ``levels`` failed, the run counted no power for the lanes: its power figure
  (80.8 mW, recorded in ``runs/signoff.csv``) leaves them out, against 139.1
  mW with them on release 1.0, and is not a figure of the design.

That run had no whole result with only the ``tool:`` row open. The run of
``make signoff`` on commit 80013f8 (below) has one: 29 checks passed, open
only on the ``tool:`` row, with the lanes' power counted (139.24 mW). Its slack
is that of release 1.0 (setup +24.5 ps at SS, hold +2.0 ps at FF in both
modes), its IR drop 1.14% (VDD) and 1.42% (VSS), and its mutants in the run on
3bb4353's files 90% (27 of 30, two more proved equivalent) and 95% (19 of 20).

Own checks on release 1.1
-------------------------

Each of the project's checks ran on the ECO's inputs through its
``make eco-tx-reset-*`` target (the release target with its inputs pointed at
the patched sources, the ECO's databases or its sign-off runs):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset check on the patched RTL
     - 21,808 output samples after reset, none unknown
   * - 40,000-cycle run on the patched RTL
     - 37,309 requests and responses, 12,985 atomics, TXN LOG PASS
   * - scan shift, ECO lane alone and the top with eight ECO lanes
     - 3 and 32 chains pass; the lane's core chain is 2,295 flops (2,289 in
       release 1.0), its RX and TX chains 1,185 and 310
   * - SLVT share
     - 7.24% of 189,529 cells (lane 8.40% of 17,511); limit 25%
   * - port buffers
     - 372 ports buffered at the top, 1,041 run only to lane pins that the
       lane buffers or registers, 42 never switch: pass
   * - hand-off views and read-back (``build/eco/tx_reset/handoff``)
     - LEF pass at both levels; Liberty SS, TT and FF: 92 rows a corner for the
       lane and 240 for the top, none failed
   * - flat timing, SS, TT and FF in both modes
     - FLAT TIMING PASS in all six sessions (``runs/excerpts/flat_timing_tx_reset.txt``)

.. list-table::
   :header-rows: 1

   * - flat timing
     - release 1.0 (``make signoff`` on 5e59405)
     - release 1.1
   * - clk_core setup, SS
     - +24.5 ps
     - +24.5 ps
   * - hold, SS / TT / FF
     - +9.2 / +5.2 / +1.3 ps
     - +10.1 / +6.3 / +2.0 ps
   * - core clock insertion / skew, SS
     - 449.1 / 81.4 ps
     - 449.1 / 81.4 ps
   * - Gray pointers, worst delay / spread, SS
     - 161.7 / 64.1 ps
     - 160.5 / 62.4 ps

The floorplan checks were not run again: they read the placed databases of
both levels, which the ECO does not change, and the ECO's new cells came after
placement. The IR maps were not drawn for release 1.1; each sign-off run's
``ir`` check judged its drop.

make signoff on a clean checkout (commit 80013f8)
-------------------------------------------------

``make signoff`` on a fresh clone of commit 80013f8, with the pinned thread
counts (``FLOW_THREADS`` 8 for every stage; 6 cores for each lane sign-off run,
the two side by side; 7 for each top run, the two side by side after them),
from 05:39 to 09:17. ``build/`` was a link to the build folder of the runs
above: each stage compares a hash of its inputs' content with its stamp, so
the release's lane and top stages were kept, and the ECO ran again from its
synthesis, since commit 92dc0f5 changed its stages' stamps. Every sign-off run
and own check ran again.

The run's build folder was on the machine that ran it and was not kept when
that machine was replaced, so its report files are not excerpted here; what
stands below was read off its step lines and ``build/signoff/summary.txt`` when
it ended, and ``runs/signoff.csv`` holds the figures that its four
``--record`` runs wrote (the one row that changed: the top's power with the
ECO lanes, 80.8438 to 139.239 mW).

Step times (the line that ``make signoff`` prints as each step ends):

.. list-table::
   :header-rows: 1

   * - end
     - step
   * - 05:50
     - ``eco-tx-reset-bench`` (the release RTL fails both cases, the patched
       RTL passes both)
   * - 06:54
     - ``smc_lane_tx_reset.build``: synthesis, edit with detailed routing
       (about 65 minutes; 645 violations after the second pass, 0 at the end),
       names, scan hold ECO, final stage, GDS, views
   * - 06:55
     - the checks on the final databases
   * - 07:07, 07:08
     - ``smc_lane.signoff``, ``smc_lane_tx_reset.signoff``
   * - 08:17
     - ``smc_top.signoff``, ``smc_top_tx_reset.signoff`` (started 07:08)
   * - 08:26, 08:35
     - ``flat-timing``, ``eco-tx-reset-flat-timing``
   * - 08:47, 09:17
     - ``handoff-check``, ``eco-tx-reset-handoff-check``

The summary: 30 of 32 lines pass, 2 FAIL, and ``make signoff`` exited with
make's status 2. The two failing lines are ``smc_top signoff: SIGNOFF OPEN``
and ``smc_top_tx_reset signoff: SIGNOFF OPEN``; each run is open only on the
``electrical`` ``port_buffers`` item, the ``tool:`` row (1,040 ports; signoff
1.6d, tried again on this run, still counts them). Every other line passed:
the build and ``ir`` lines of the four levels, ``smc_lane`` and
``smc_lane_tx_reset`` SIGNOFF PASS, and every own check (``eco-tx-reset-src``,
``xcheck``, ``long-run``, ``eco-tx-reset-xcheck``, ``eco-tx-reset-long-run``,
``eco-tx-reset-bench``, ``check-floorplan-lane``, ``scan-flush``,
``vt-share``, ``port-buffers``, ``check-floorplan-top``, ``top-check``, the
three ``eco-tx-reset-*`` database checks, both flat-timing checks,
``ir-maps`` and both hand-off checks).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``smc_lane``
     - SIGNOFF PASS, 27 passed
     - setup +153.2 ps (SS), hold +1.1 ps (FF), 7.28 mW
   * - ``smc_lane_tx_reset``
     - SIGNOFF PASS, 28 passed
     - setup +159.6 ps (SS), hold +1.1 ps (FF), 79,800 um of wire, 7.30 mW,
       15,606 cells at synthesis; mutants 96.7%, 85.0% in control logic;
       the same figures as the run on cef9647's files, and ``runs/signoff.csv``
       rows unchanged
   * - ``smc_top``
     - SIGNOFF OPEN, 28 passed, open: ``electrical`` (``tool:`` row)
     - 139.07 mW; mutants 86.7%
   * - ``smc_top_tx_reset``
     - SIGNOFF OPEN, 29 passed, open: ``electrical`` (``tool:`` row)
     - ``frozen`` 25 of 25; ``slack`` 42 of 42 (setup +24.5 ps at SS, hold
       +2.0 ps at FF); ``lvs``; ``drc``; ``levels`` 1 of 1; ``goals`` 4 of 4
       (10 cycles to the TX pins); ``ir``; mutants 86.7% (survivors 1, 11 and
       17, and 101 in control logic); 139.24 mW

Flat timing of the ECO'd hierarchy printed FLAT TIMING PASS in all six
sessions, as in the runs above.

make signoff on a clean checkout of f55d714, from an empty build folder
-----------------------------------------------------------------------

The report files of the run on 80013f8 were not kept, so ``make signoff`` ran
again on a fresh clone of commit f55d714 (which changes only records after
80013f8), in a build folder that was empty at 14:16. Its stages were first
built by ``make lane-final lane-views`` and ``make top-synth`` (14:16 to
14:50), then ``make eco-tx-reset-src eco-tx-reset-lane eco-tx-reset-lane-views``
beside ``make top-final`` (15:11 to 15:57), with the same pinned threads, on a
clone of commit 1834139, whose stage inputs are those of f55d714. ``make
signoff`` then kept every stage by its stamp and ran all four sign-off runs and
every own check (15:57 to 17:31).

* The lane's detailed routing took 26 minutes and the ECO's 24 on this
  machine, against 79 and 65 above.
* The top's final database is identical byte for byte to release 1.0's (MD5
  8ecbc80dc6f3d966dacc6c5e68c8a5c8, as in the rebuild on 10a65f7 above).
* Every sign-off figure of the four runs is the one that ``runs/signoff.csv``
  held: the ``--record`` runs left it unchanged.

Step lines, and the summary (``build/signoff/summary.txt``;
``runs/excerpts/release11_signoff_summary.txt``)::

   15:57 eco-tx-reset-src: exit 0
   15:57 smc_top.synth: exit 0
   15:57 smc_lane.build: exit 0
   15:57 smc_lane_tx_reset.build: exit 0
   15:58 xcheck: exit 0
   15:59 long-run: exit 0
   16:00 eco-tx-reset-xcheck: exit 0
   16:01 eco-tx-reset-long-run: exit 0
   16:04 eco-tx-reset-bench: exit 0
   16:04 check-floorplan-lane: exit 0
   16:04 smc_top.build: exit 0
   16:05 smc_top_tx_reset.build: exit 0
   16:11 smc_lane.signoff: exit 0
   16:11 smc_lane_tx_reset.signoff: exit 0
   16:31 scan-flush: exit 0
   16:31 vt-share: exit 0
   16:31 port-buffers: exit 0
   16:32 check-floorplan-top: exit 0
   16:32 top-check: exit 0
   16:48 smc_top.signoff: exit 0
   16:49 smc_top_tx_reset.signoff: exit 0
   16:58 eco-tx-reset-scan-flush: exit 0
   16:58 eco-tx-reset-vt-share: exit 0
   16:58 eco-tx-reset-port-buffers: exit 0
   16:58 ir-maps: exit 0
   17:02 flat-timing: exit 0
   17:07 eco-tx-reset-flat-timing: exit 0
   17:14 handoff-check: exit 0
   17:31 eco-tx-reset-handoff-check: exit 0

   smc_lane build: pass
   smc_lane signoff: SIGNOFF PASS
   smc_lane ir: pass (sign-off check ir)
   smc_top build: pass
   smc_top signoff: SIGNOFF OPEN
   smc_top ir: pass (sign-off check ir)
   smc_lane_tx_reset build: pass
   smc_lane_tx_reset signoff: SIGNOFF PASS
   smc_lane_tx_reset ir: pass (sign-off check ir)
   smc_top_tx_reset build: pass
   smc_top_tx_reset signoff: SIGNOFF OPEN
   smc_top_tx_reset ir: pass (sign-off check ir)
   eco-tx-reset-src: pass
   xcheck: pass
   long-run: pass
   eco-tx-reset-xcheck: pass
   eco-tx-reset-long-run: pass
   eco-tx-reset-bench: pass
   check-floorplan-lane: pass
   scan-flush: pass
   vt-share: pass
   port-buffers: pass
   check-floorplan-top: pass
   top-check: pass
   eco-tx-reset-scan-flush: pass
   eco-tx-reset-vt-share: pass
   eco-tx-reset-port-buffers: pass
   flat-timing: pass
   eco-tx-reset-flat-timing: pass
   ir-maps: pass
   handoff-check: pass
   eco-tx-reset-handoff-check: pass
   signoff summary: 30 of 32 pass, 2 FAIL

``make signoff`` exited with make's status 2.

The top with the ECO lanes (``runs/excerpts/smc_top_tx_reset_signoff.txt``)::

    OPEN  electrical   12 of 13 items passed, 650 s
            fail port_buffers: 1040 ports meet logic with no buffer or pad between: sd0_rx_data[0], ... and 1035 more [open: tool: ...]
    PASS  frozen       25 of 25 items passed, 282 s
    PASS  slack        42 of 42 items passed, 653 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN smc_top_tx_reset (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

with setup +24.5 ps (SS), hold +2.0 ps (FF), 139.24 mW and mutant survivors
1, 11 and 17 (all) and 101 (control), as on 80013f8. ``smc_lane`` and
``smc_lane_tx_reset`` printed SIGNOFF PASS with 27 and 28 checks, and
``smc_top`` SIGNOFF OPEN with 28 passed, open on ``electrical`` alone.

What is open
------------

* The run of ``make signoff`` on 80013f8 has no report files kept (see above);
  the run on f55d714 stands in for its excerpts.
* The detailed router re-routed 7,763 of the lane's 17,342 nets, not only the
  105 whose pins changed.
* The bench never drives a core reset inside the hold-off without a TX reset
  at power-up, so the hold-off's clear by the core reset is not exercised.
