make signoff from a clean checkout (commit bf90517)
===================================================

``make signoff`` on a fresh clone of commit bf90517, with ``build/`` a link to an empty folder, no earlier
database and the pinned thread counts (``FLOW_THREADS`` 8 for every stage, ``SIGNOFF_THREADS`` 4 for each
sign-off run). The run had not ended when the records of this commit were written: both levels were built
from their sources to GDS with their ECOs and the lane's views, the lane's sign-off run and the checks of
the first two phases had ended, and the top's sign-off run was still in its ``drc`` and ``mutants``
checks. The third phase (flat timing, IR maps, hand-off views and their read-back) had not started, and
``build/signoff/summary.txt`` did not exist. The later commits change documents, run records and tests
only; no stage's stamp input differs from bf90517.

Summary
-------

Steps that had ended, with the exit status that ``make signoff`` wrote (``build/signoff/steps``)::

   08:54 smc_top.synth: exit 0
   08:55 xcheck: exit 0
   08:58 long-run: exit 0
   10:36 smc_lane.build: exit 0
   10:36 check-floorplan-lane: exit 0
   10:53 smc_lane.signoff: exit 0
   12:27 smc_top.build: exit 0
   13:06 scan-flush: exit 0
   13:07 vt-share: exit 0
   13:07 port-buffers: exit 0
   13:07 check-floorplan-top: exit 0
   13:07 top-check: exit 0

The run started at 08:51.

Times
-----

The lane's detailed routing took 79 minutes at 8 threads and the top's 52 (45.5 in the router), the
longest stages. The top's stages: floorplan, grid and pins 3 minutes, global placement and scan 6,
placement 3, clock tree and its repair 13, global route and its repair 15, detailed route 52, final stage
11, RVT-swap ECO 5, picture and GDS 1.

What differs from the third pass
--------------------------------

The scripts of the top's third pass, with two changes that bear on the figures:

* The lane's views are now written by ``flow/common/timing_view.tcl`` (one corner a session, from the
  functional SDC less ``set_driving_cell`` and ``set_load``). The third pass's top was built and signed off
  with views written with the SDC's 4 fF output load counted into every clock-to-output table, 5.2 to 12.7
  ps later than the routed lane at FF (``handoff_views.rst``). This is the first top built on the new views.
  The same commit also drops ``set_timing_derate`` from the view's SDC; that changes no arc, since
  ``write_timing_model`` ignores the SDC's derates (``handoff_views.rst``).
* The top's hold repair (clock tree and global route stages) reads the lanes with an early cell derate of
  0.90 in place of the SDC's 0.95, since a view holds one clock-to-output table, the late one.

smc_lane
--------

Every stage repeated the lane of commit 8f4b06e exactly: the flow's final report, the 49 RVT swaps and
every sign-off figure are the same (setup +153.2 ps, hold +1.1 ps at FF, IR 0.23%, power 7.28 mW, die
4,220.9 um2). ``signoff run signoff/smc_lane.toml --record -j 4`` printed ``SIGNOFF PASS smc_lane: 27
passed`` (``excerpts/smc_lane_signoff.txt``).

smc_top
-------

The flow's own timing (``reports/*_timing.txt`` of the build; mean-arrival lane latencies before the final
stage, the lanes' views after it; ps):

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup, SS
     - clk_core hold, FF
     - hold buffers added
   * - clock tree, after repair
     - +10.7
     - +0.9
     - 2,289
   * - global route, before repair
     - -7.5 (7 endpoints)
     - -5.8 (16 endpoints)
     -
   * - global route, after two repair rounds
     - +28.3
     - +2.0
     - 300
   * - final stage, extracted wires
     - +19.6
     - -6.9 (11 endpoints)
     -
   * - after the RVT-swap ECO (57 cells)
     - +19.6
     - +1.9
     -

Global route ended with no overflow and detailed route with 0 violations. 49,406 cells; the top's own
report of clock arrival (mean of early and late, SS) reads 345.7 to 408.9 ps at its registers and a skew
of 74.6 ps with the lanes; the specification's skew is the flat figure (``closure_flat_timing.rst``).

``signoff run signoff/smc_top.toml --record -j 4``, started at 12:27; lines printed by 14:19
(``excerpts/smc_top_signoff.txt``): 24 checks passed, among them ``slack`` (42 of 42: setup +6.8 ps at SS,
hold +1.9 ps at FF, both modes), ``clocks``, ``corners``, ``ir`` (1.15% VDD, 1.42% VSS, from its log),
``lvs``, ``equiv``, ``gatesim``, ``coverage`` (99.6% of lines by the design's own bench) and ``routing``.
``electrical`` is open on its ``tool:`` row: port_buffers counts the same 1,071 ports as before. ``drc``,
``mutants``, ``levels`` and ``goals`` had not reported, so the run has no verdict here.

Own checks
----------

* ``make long-run``: TXN LOG PASS, 37,299 requests and responses, 12,990 atomics checked, the same lines
  as the run on 6cd2749 (``long_run.rst``).
* ``make xcheck``: passed. ``make scan-flush``: 3 lane chains and 32 top chains shift through, passed
  (``excerpts/scan_flush.txt``). ``make vt-share``: 7.17% SLVT of 189,174 cells, passed
  (``excerpts/vt_share.txt``). ``make port-buffers``: 341 ports buffered at the top, 1,072 run only to
  lane pins that the lane buffers or registers, 42 never switch, passed. ``make check-floorplan-lane``,
  ``make check-floorplan-top`` and ``make top-check``: passed (``excerpts/floorplan_checks.txt``).
* Flat timing: not reached by the run. The same script with the same inputs, run in separate sessions beside it at SS
  and FF in both modes (``closure_flat_timing.rst``): passes at SS; at FF one hold miss of -2.3 ps.
* ``make ir-maps``, ``make handoff-check``: not reached by the run, not run on these databases.

Not run or not checked
----------------------

* The release run used one thread count per tool (8 for every stage, 4 for each sign-off run); no other
  count was run, so nothing here shows that another count gives the same layout.
* ``make model`` (the Murphi models) is not part of ``make signoff`` and was not run on this commit.
