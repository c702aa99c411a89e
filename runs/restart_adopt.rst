Release 1.5: restart number after both resets
==============================================

Release 1.5 is release 1.4 with one change to the restart handshake: what the
controller does when ``rst_core_n`` and ``ahb_hresetn`` are low together. The
lane is release 1.2's, unchanged; the top is built again from release 1.4's
sources with ``eco/adopt/rtl.patch`` (``smc_top_link`` only), with release
1.3's flow, release 1.2's clock and hold ECO and release 1.4's hold ECO at
``scan_in[29]`` (``flow/adopt/adopt.mk``). Ports, pins, pin order and outline
are release 1.4's.

Fault
-----

Release 1.4 set the restart number to 0 whenever the core domain saw both
resets low in the same cycle. The core domain's copy of ``ahb_hresetn`` stays
low for two ``clk_core`` cycles after the pin rises, so a core reset that
falls in those cycles counted too. With a device that acts on every frame 700
core cycles after it arrives and sends UP whenever its receiver is aligned:

#. Both resets low together for 2 ns. The number is 0; the link leaves DOWN
   on the device's echo and ``pe_req_ready`` rises while the device is still
   acting on this DOWN's headers.
#. Both resets again 10 to 200 cycles later. The number is 0 again. The
   second DOWN ends on the echoes that the device sends for the first DOWN's
   headers, which carry number 0, and TRAIN goes UP on the device's UP header
   for the first TRAIN (echo clear, number 0). New requests with tags 0 to 2
   go out in sequenced frames 0 to 2.
#. Both resets a third time, 0 to 5 cycles after the first of those frames
   reaches the device. The requests are dropped.
#. The third DOWN ends on the second DOWN's echoes, and TRAIN goes UP on the
   device's answer to the second TRAIN. New requests reuse tags 0 to 2.
#. The device acts on the frames of step 2. After its restart for the second
   DOWN it expects sequence number 0, so it executes them and answers with
   sequence numbers 0 to 2, which the controller takes as the responses to
   the new requests.

Release 1.4's integration notes forbade both inputs ("may overlap only while
the device holds no frame from the controller", and two ``clk_core`` cycles
between the release of one reset and the assertion of the other), which the
rule that each reset may be asserted alone, in any order and at any phase,
allows (design review N2).

Mend
----

The number needs a defined value from power-up, and the ports give no
power-on reset, so both resets together still clear it. Release 1.5 gives
that value a meaning of its own (specification, sections Frame format and
Link states):

* Restart numbers run from 1 to 127 (after 127 comes 1); 0 means that the
  controller has none. ``smc_top_link`` still keeps the number across a core
  reset and ``LINK_ENABLE`` and moves on at a DOWN once a restart has left
  DOWN with it.
* Both resets together set the number to 0. In DOWN, the controller then
  takes the number after the one returned by the first good device header
  that arrives after the first 256 cycles of DOWN (after 0 comes 1). By then
  every frame sent before the DOWN began has arrived, so that header was sent
  after the reset.
* The echo that ends DOWN must carry the current number, which is never 0.
* The device leaves the number that it returns unchanged on a header with
  number 0 (device obligations). The bench's device model does so in
  ``eco/adopt/tb.patch``; its other duties are release 1.4's.

Why it holds: the controller moves on from a number only after the device
has echoed it, and the device acts in arrival order, so only the number that
the device returns and the one after can still be on their way to it. A
restart that left DOWN with a number had the device echo it before the
reset, so the header that the number is taken from returns that number or a
later one, and the number taken is past it. Only DOWN headers can share a
number with an earlier restart, and the rest of release 1.4's argument
stands. The argument does not need any bound on how late the device acts,
or on the time between resets; it needs the 256 cycles at the start of DOWN
as a bound on the link's latency.

Protocol model
--------------

``model/murphi/restart.m`` now has two kinds of restart at any time: a core
reset or ``LINK_ENABLE`` write of 0, which keeps the number, and both resets
together, which clear it. Four restarts of either kind after power-up,
numbers 1 to 3, a device queue of 16. ``make model`` with Rumur on 4 threads,
and the variants run by hand from the same file with one constant changed:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - model
     - states
     - result
   * - release 1.5's rule
     - 59,324
     - No error found (``make model``: PASS in 1 s)
   * - release 1.5's rule, numbers 1 to 5
     - 63,348
     - No error found
   * - release 1.5's rule, six restarts
     - 146,740
     - No error found
   * - release 1.4's rule (``ADOPT_NUMBER`` false)
     - 59,110
     - Assertion failed: response to a tag with no request in flight
   * - a device that takes number 0 as a number
     - 16,409
     - Invariant failed: only two restart numbers in a row are in use; with
       that invariant taken out, the response assertion fails (74,584
       states)
   * - the number taken equal to the one returned, not the one after
     - 60
     - Liveness violated: the link never comes up
   * - no restart number (``RESTART_NUMBER`` false)
     - 8,339
     - Assertion failed: response to a tag with no request in flight

Release 1.4's counterexample (number 0 throughout): a core reset after
power-up, the link leaves DOWN and sends a TRAIN header, both resets, the new
restart leaves DOWN on the device's echo of the earlier DOWN and goes UP on
its answer to the earlier TRAIN header, a request goes out, both resets
again, and the device, restarted by the second restart's DOWN header,
accepts and answers the dropped request.

The model drops the device's frames on their way back at each restart, which
stands for the 256 cycles in which DOWN reads no device header; it does not
check that 256 cycles are enough.

Design review
-------------

Row N2 of the design review now gives release 1.5's fix and the cases that
cover it. The change was checked with the restart model above and the bench
cases below; no separate review of it against the requirements was held.

Bench runs
----------

``make adopt-bench`` builds the top bench with ``eco/adopt/tb.patch`` on
release 1.4's RTL and on release 1.5's, from the same bench files, runs each
new case on both and release 1.4's nested and header-loss cases on release
1.5, and checks the verdicts. The device model leaves its returned number on
a header with number 0, and otherwise behaves as in release 1.4's record:
it acts on each frame 700 core cycles after it arrives unless
``+device_delay`` says otherwise, and sends UP whenever its receiver is
aligned; traffic is a full-rate mix of READ, RMW, FAA and CAS on 32
addresses, ``REPLAY_TIMEOUT`` 8000.

* ``test=nested_restart +both=1``: each restart is ``rst_core_n`` and
  ``ahb_hresetn`` low together for 2 ns. In each round a restart in
  mid-traffic, a second one 10 to 200 cycles after ``pe_req_ready`` rose
  (swept over the rounds), and a third 0 to 5 cycles after the first
  sequenced frame of the UP that followed reaches the device. After each
  restart ``REPLAY_TIMEOUT`` is written 8000 again while the link is DOWN,
  since the fabric copy returns to 256 when the core has not loaded it. The
  link must come up again and 100 responses must carry their own requests'
  results before the next round.
* ``test=nested_restart +both=2``: the same, with each restart a fabric
  reset of 2 ns and a core reset of 2 ns that falls 0.1 to 1.2 ns after the
  fabric reset ends (in steps of 0.1 ns), so within two ``clk_core`` cycles
  of its release.

``make adopt-bench`` on the files of commit aad21c5 (15:54 to 16:22 on
2026-12-24), first error lines cut:

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - run
     - release 1.4
     - release 1.5
   * - ``nested_restart +both=1``
     - FAIL: request 0 (RMW at 010000016) got
       0016800010000016f3a8d7680f66bdeb, expected result 9004d903b7b919df
     - PASS: 20 rounds, 60 restarts, number at 0 after each, 2,259
       responses checked
   * - ``nested_restart +both=1 +device_delay=3000``
     - FAIL: request 0 (READ at 010000016) got another request's result
     - PASS: 6 rounds, 18 restarts, 859 responses
   * - ``nested_restart +both=2``
     - FAIL: request 0 (READ at 01000000c) got another request's result
     - PASS: 20 rounds, 60 restarts, number at 0 after each, 2,263 responses
   * - ``nested_restart +both=2 +device_delay=3000``
     - FAIL: request 0 (RMW at 01000001f) got another request's result
     - PASS: 6 rounds, 18 restarts, 865 responses
   * - ``nested_restart`` (core resets)
     - not run
     - PASS: 60 core resets, 2,256 responses
   * - ``nested_restart +resets=4``
     - not run
     - PASS: 80 core resets, 2,233 responses
   * - ``nested_restart +device_delay=3000``
     - not run
     - PASS: 18 core resets, 856 responses
   * - ``nested_restart +by_enable=1``
     - not run
     - PASS: 60 ``LINK_ENABLE`` writes of 0, 2,444 responses
   * - ``restart_header_loss +quick_restarts=100``
     - not run
     - PASS: 137 core resets, one device frame lost in each of 36, number
       passed from 127 to 1, 2,107 responses
   * - ``restart_header_loss +device_delay=700``
     - not run
     - PASS: 51 core resets, 2,288 responses
   * - ``restart_header_loss +device_delay=700 +nested=1``
     - not run
     - PASS: 104 core resets, 2,312 responses

"Number at 0 after each" is the count of headers at the TX pins whose number
went to 0 (60 of 60 and 18 of 18): in the second form too, every core reset
met the synchronized fabric reset, so each restart took its number from the
device. On release 1.5 every run counted no DOWN that ended on an older echo
and no UP header sent while a DOWN header still waited at the device. The
same runs were made by hand on the same RTL and bench before the device
model counted numbers at 0, with the same verdicts.

Not covered by a bench case: a device header lost in a restart after both
resets (the header-loss cases restart by core resets); the restart model
covers lost null headers either way after both resets. After both resets
DOWN ends only on the echo of a DOWN header with the number taken, and such
headers go out only once a restart has taken it, after its first 256 cycles
of DOWN; with a device that acts D cycles late, one restart of both resets
on a quiet link stays DOWN for at least 256 + D cycles and the round trip.
No limit of the specification bounds it, and the
bench judges it only by its per-round time-out.

Layout
------

The top was built again from release 1.5's sources with release 1.3's flow
(``make adopt-top``): synthesis, floorplan, placement, clock tree and
routing, then release 1.2's clock, slew and hold ECO. Global routing had no
overflow and used 15.73% of the routing resources, against 15.81% for
release 1.4; clk_core setup at SS read -10.7 ps before the global-route
repair and +12.7 ps after it (release 1.4: +11.5 ps), hold at FF +2.2 ps
(``runs/excerpts/release15_top_grt.txt``). The detailed router ended with no
violation.

``make signoff`` on the files of commit daade43 (started 17:41 on
2026-12-24) built the lane's stages from an empty build folder, the top's
synthesis and the top, and passed the four-state check, the 40,000-cycle run
and the lane's sign-off run. The top's chain then stopped at release 1.4's
hold ECO at ``scan_in[29]``, which it had run preemptively::

   Error: port_hold_eco.tcl, 70 scan_in[29] drives input7526, a BUFx4_ASAP7_75t_L, which has no hold twin here

On this top the port drives its port buffer straight, with no hold buffer
behind it for the ECO to swap; the hold repair of this layout did not put one
there. The stage left the top's chain (commit 66a7936) and stays in the tree
for release 1.4. That ``make signoff`` was stopped, and its remaining steps
were run with the same step wrapper on 66a7936's files.

Slack ECO
---------

The top's sign-off run on that top (66a7936) failed ``slack``
(``runs/excerpts/release15_signoff_first.txt``): one setup miss at SS,
-17.3 ps from ``u_tx_path.u_request.alloc_match[11]`` to
``u_tx_path.u_builder.frame_data[346]``, and one hold miss at FF in both
modes, -2.7 ps from ``u_tx_path.u_frame_crc.crc_frame[78]`` straight into the
scan input of an in-flight table register. Every other check that had run
passed, and ``electrical`` was open only on the ``port_buffers`` ``tool:``
row; the run was stopped after its ``ir`` check. Release 1.2's ECO, last in
the chain, had read the same two figures with the same SDC and parasitics:
its hold swaps take only LVT and SLVT data cells to RVT, the hold path has
no data cell and its launching flop is RVT already, and it repairs no setup.

A scripted stage on the routed top, ``make adopt-top-slack``
(``flow/adopt/slack_eco.tcl``), swaps cells to twins of another threshold
voltage, with the same footprint and pins, so no cell moves, no wire
changes, and the parasitics and LEF of release 1.2's ECO stand:

* every combinational cell on a path with under 3 ps of setup at SS becomes
  SLVT (eight cells: two fan-out buffers, a placement buffer and five gates);
* on a path with under 1 ps of hold at FF, the LVT and SLVT data cells
  become RVT, and where there is none, the first clock trim buffer that is
  not RVT yet, going up the chain of trim buffers that feeds only the
  launching flop; here both trim buffers of ``crc_frame[78]``, in two
  rounds (the first left -0.5 ps).

The ECO's own timing then read clk_core setup +3.8 ps at SS and hold +1.6 ps
at FF (``runs/excerpts/release15_slack_eco.txt``). The stage was run twice on
the same input: the first script stopped after one trim buffer, and the
second, with the walk up the chain, is the committed one (f65a556).

Sign-off
--------

The steps of ``make signoff`` after the top's build ran with the same step
wrapper on the files of commit f65a556 (20:32 to 21:55 on 2026-12-24), in the
build folder of the ``make signoff`` on daade43, whose lane stages, lane
sign-off run, four-state check and 40,000-cycle run they reuse (the lane and
the RTL are the same in both commits):

* ``smc_lane_lp``: SIGNOFF PASS, 28 checks, on daade43's files (setup
  +131.2 ps at SS, hold +1.1 ps at FF;
  ``runs/excerpts/smc_lane_lp_signoff_release15.txt``).
* ``smc_top_adopt``: SIGNOFF OPEN, 29 checks passed, open only on
  ``electrical`` ``port_buffers``, the ``tool:`` row of every earlier top,
  tried again with signoff 1.6d: the same 1,040 ports. Setup +3.8 ps at SS,
  hold +1.5 ps at FF, 112.41 mW against the goal of 125.3 mW, static drop
  1.18% on ``VDD`` and 1.61% on ``VSS``, coverage 99.8% of lines and 99.5% of
  branches, mutants 86.7% and 95% with release 1.4's survivors (1, 11, 17, 31
  and control 102), 50,574 cells (``runs/excerpts/smc_top_adopt_signoff.txt``).
* Own checks that passed: four-state check, 40,000-cycle run (37,279
  transactions, 12,979 atomics, TXN LOG PASS), scan shift through the lane
  and top chains, SLVT share, port buffers (372 ports buffered at the top,
  1,041 running only to lane pins that the lane buffers or registers, 42
  never switching), both floorplan checks of the top and the IR maps (lane
  0.21% and 0.23%).
* Flat timing FAILED in four of six sessions
  (``runs/excerpts/release15_flat_timing.txt``): at SS in both modes the
  core clock skew over every register is 101.5 ps against the limit of 100
  (insertion 474.4 ps, release 1.4: 459.7 and 87.2), and at FF in both modes
  the scan input of ``u_transport.txq_data[463]`` misses hold by 2.1 ps. TT
  passes in both modes; setup at SS is +3.8 ps.

The skew miss most likely comes from the slack ECO: its two RVT clock trim
buffers delay ``crc_frame[78]``'s clock at SS by roughly the 15 ps by which
the top's latest register arrival grew over release 1.4's; the latest sink
was not read out to confirm it. The hold miss is of the kind that release
1.4's port hold ECO met at ``scan_in[29]``: the path starts at the port
``scan_in[30]``, the top's own run, which sees the lanes as blocks, reads it
at +1.5 ps at FF (``runs/excerpts/smc_top_adopt_worst_paths.txt``), and flat
timing measures the port's budget from a mean clock arrival that takes in
the lanes' registers as well. Neither
was mended in this session: a new ECO, a new sign-off run of the top (75
minutes) and flat timing no longer fitted in it. The hand-off views' check
(``make adopt-handoff-check``) passed at 22:17, and the summary script read
every step::

   signoff summary: 15 of 17 pass, 2 FAIL

the two failing lines being the top's SIGNOFF OPEN (the ``tool:`` row) and
flat timing (``runs/excerpts/release15_signoff_summary.txt``).
