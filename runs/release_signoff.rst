make signoff at the release commit (commit 5e59405)
====================================================

``make signoff`` on a fresh clone of commit 5e59405, tagged ``v1.0``, with the pinned thread counts
(``FLOW_THREADS`` 8 for every stage, 6 cores for the lane's sign-off run and 12 for the top's). ``build/``
was a link to the build folder of the run on commit bf90517 (``signoff_run_bf90517.rst``), which had been
built from an empty folder: each stage compares a hash of its inputs' content with its stamp, so the
lane's stages, the top's synthesis and the top's stages up to its scan stitching were kept, and every
stage from the top's placement on was run again, since ``flow/smc_top/detail_place.tcl`` changed. The
sign-off runs, the 40,000-cycle run, the four-state check and every own check ran again, but for
``make check-floorplan-lane``: its stamp (the lane's placed database and the check's script) matched, so
it printed the report that the run on bf90517 had written.

Summary
-------

``build/signoff/summary.txt`` and the step lines that ``make signoff`` printed (``build/signoff/steps``)::

   15:10 smc_top.synth: exit 0
   15:10 smc_lane.build: exit 0
   15:11 xcheck: exit 0
   15:11 long-run: exit 0
   15:11 check-floorplan-lane: exit 0
   15:26 smc_lane.signoff: exit 0
   16:52 smc_top.build: exit 0
   17:28 scan-flush: exit 0
   17:28 vt-share: exit 0
   17:28 port-buffers: exit 0
   17:29 check-floorplan-top: exit 0
   17:29 top-check: exit 0
   17:43 smc_top.signoff: exit 0
   17:43 ir-maps: exit 0
   17:52 flat-timing: exit 0
   18:17 handoff-check: exit 0

   smc_lane build: pass
   smc_lane signoff: SIGNOFF PASS
   smc_lane ir: pass (sign-off check ir)
   smc_top build: pass
   smc_top signoff: SIGNOFF OPEN
   smc_top ir: pass (sign-off check ir)
   xcheck: pass
   long-run: pass
   check-floorplan-lane: pass
   scan-flush: pass
   vt-share: pass
   port-buffers: pass
   check-floorplan-top: pass
   top-check: pass
   flat-timing: pass
   ir-maps: pass
   handoff-check: pass
   signoff summary: 16 of 17 pass, 1 FAIL

The run started at 15:10 and ended at 18:17. The summary script exits 1 while a level is not signed off,
and ``make signoff`` then exits with make's status 2 (this record first said 1): the summary counts
``smc_top``'s SIGNOFF OPEN as its one FAIL, since only SIGNOFF PASS is signed off.

What changed from the run on bf90517
------------------------------------

* The lanes' scan ports (``scan_in`` and ``scan_out`` 0 to 23) now get a port buffer at the top like the
  other ports. Their pins stand on the north die edge and their wires cross the top's rows to the lanes'
  north edges. With none, ``scan_in[12]`` drove lane 4's pin directly, and that path ended at +1.9 ps at
  FF (flat: -2.3 ps); the flow's own session at the final stage of bf90517 read it at -8.1 ps with the
  repair's 10 ps port margin. The buffer's own delay takes it to +21.3 ps. The commit message of 5e59405
  gives as the cause that hold repair adds no delay to a net that a port drives; a later probe showed
  that to be wrong (``closure_flat_timing.rst``, fifth attempt).
* The RVT-swap ECO keeps 8 ps of hold on paths that end on a lane pin (2 ps elsewhere): 119 cells swapped,
  against 57 on bf90517.
* The sign-off runs use 6 (lane) and 12 (top) cores in place of 4: the top's run took 51 minutes, where
  the run on bf90517 had not ended after 112.

smc_lane
--------

Every stage was kept from the run on bf90517, which had repeated commit 8f4b06e. ``signoff run
signoff/smc_lane.toml --record -j 6`` printed ``SIGNOFF PASS smc_lane: 27 passed``, with the same figures:
setup +153.2 ps at SS, hold +1.1 ps at FF, IR drop 0.23%, power 7.28 mW, die 4,220.9 um2
(``excerpts/smc_lane_signoff.txt``).

smc_top
-------

The flow's own timing (``reports/*_timing.txt`` of the build; ps):

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup, SS
     - clk_core hold, FF
     - hold buffers added
   * - clock tree, after repair
     - +10.7
     - +0.9
     - 2,270
   * - global route, before repair
     - +1.6
     - -4.2 (10 endpoints)
     -
   * - global route, after two repair rounds
     - +11.7
     - +1.9
     - 306
   * - final stage, extracted wires
     - +35.8
     - -6.3 (13 endpoints)
     -
   * - after the RVT-swap ECO (119 cells)
     - +24.5
     - +2.0
     -

Global route ended with no overflow (``excerpts/top_global_route.txt``) and detailed route with 0
violations in 48 minutes. 49,441 cells. The lanes' core-chain scan inputs, read in the flow's session on
the final database with the plain SDC at FF, have +21.3 to +37.8 ps of hold (``scan_in[12]`` into lane 4:
+21.3 ps, +1.9 on bf90517). Times of the top's stages: placement 4 minutes, clock tree and its repair 18,
global route and its repair 14, detailed route 48, final stage 9, ECO 5, picture and GDS 3.

``signoff run signoff/smc_top.toml --record -j 12`` (``excerpts/smc_top_signoff.txt``) printed
``SIGNOFF OPEN smc_top (not signed off): 28 passed; open: electrical``. Among the passed checks:
``slack`` (42 of 42; setup +24.5 ps at SS, hold +2.0 ps at FF, both modes), ``clocks`` (clock slew 48.0
ps at TT, port-register skew 27.4 ps of clk_core at SS), ``ir`` (1.14% VDD at (79.4, 165.5) um, 1.42% VSS
at (79.1, 185.2) um), ``drc`` (149 windows), ``lvs``, ``equiv``, ``rtl``, ``gatesim``, ``coverage``
(99.6% of lines, 98.3% of branches by the design's own bench), ``mutants`` (26 of 30, 86.7%; 19 of 20
in control logic, 95%), ``power`` (139.1 mW at TT on ``test=workload``), ``levels`` and ``goals`` (die
72,587 um2 against 72,600; 1,000 requests and responses per 1,000 cycles; 9 cycles from the request port
to the TX pins). ``electrical`` is open on its ``tool:`` row alone: ``port_buffers`` counts 1,040 ports
(the SerDes data and the lanes' resets), 31 fewer than on bf90517 now that the lanes' scan ports are
buffered at the top.

Own checks
----------

* ``make long-run``: TXN LOG PASS, 37,299 requests and responses, 12,990 atomics checked, the same lines
  as on bf90517 (``long_run.rst``). ``make xcheck``: passed.
* ``make scan-flush``: 3 lane chains and 32 top chains shift through, passed (``excerpts/scan_flush.txt``).
* ``make vt-share``: 7.17% SLVT of 189,209 cells, passed (``excerpts/vt_share.txt``).
* ``make port-buffers``: 372 ports buffered at the top, 1,041 run only to lane pins that the lane buffers
  or registers, 42 never switch, passed.
* ``make check-floorplan-top`` and ``make top-check``: passed; ``make check-floorplan-lane``: passed,
  its report kept from the run on bf90517 by its stamp (``excerpts/floorplan_checks.txt``).
* ``make flat-timing``: FLAT TIMING PASS in all six sessions (SS, TT and FF, both modes), on the sign-off
  netlists and parasitics of both levels (``excerpts/flat_timing.txt``, ``closure_flat_timing.rst``):

  .. list-table::
     :header-rows: 1

     * - corner
       - core insertion / skew (ps)
       - clk_core setup / hold WNS (ps)
       - lane clocks, worst insertion / skew (ps)
       - Gray delay / spread, worst of 32 (ps)
     * - SS
       - 449.1 / 81.4
       - +24.5 / +9.2
       - 163.4 / 13.8
       - 161.7 / 64.1
     * - TT
       - 338.6 / 60.5
       - +221.3 / +5.2
       - 120.0 / 10.3
       - 107.7 / 40.2
     * - FF
       - 277.9 / 50.7
       - +322.5 / +1.3
       - 96.2 / 9.3
       - 77.7 / 27.4

  Each figure is the same in both modes but the slack; the shift mode's worst hold over all clocks is the
  same +1.3 ps at FF.
* ``make ir-maps``: the drop maps of both levels from their sign-off runs (``ir_smc_top_VDD_release.png``,
  ``ir_smc_top_VSS_release.png``, ``ir_smc_lane_VDD_release.png``, ``ir_smc_lane_VSS_release.png``).
* ``make handoff-check``: the LEF, Liberty (SS, TT, FF), netlist and SPEF of both levels written from the
  final databases and read back, passed (``handoff_views.rst``).

Not run or not checked
----------------------

* One thread count per tool was run (8 for every stage, 6 and 12 for the sign-off runs); nothing here shows
  that another count gives the same layout. The lane's stages and the top's stages up to scan stitching
  were not run again on this commit; their stamps matched the content of their inputs.
* ``make model`` (the Murphi models) is not part of ``make signoff`` and was not run on this commit.
