Release 1.4: restart number
===========================

Release 1.4 is release 1.3 with the restart handshake changed so that the
device's headers name the restart that they answer. The lane is release
1.2's, unchanged; the top is built again from release 1.3's sources with
``eco/number/rtl.patch``, with release 1.3's flow, its clock slew ECO and
release 1.2's clock and hold ECO (``flow/number/number.mk``). Ports, pins,
pin order and outline are release 1.3's.

Fault
-----

With a device that acts on every frame 700 core cycles after it arrives and
sends UP whenever its receiver is aligned, three core resets in a row gave a
new request the result of a dropped one on release 1.3:

#. The first core reset ends; the link leaves DOWN on the device's echo and
   ``pe_req_ready`` rises.
#. A second core reset 10 to 200 cycles later. Its DOWN ends after 512 cycles
   on echoes that the device sent for the first DOWN, and TRAIN goes UP on the
   device's UP header with the echo clear, which the device sent when it acted
   on the first TRAIN header. New requests with tags 0 to 2 go out in
   sequenced frames 0 to 2.
#. A third core reset 0 to 5 cycles after the first of those frames reaches
   the device. The requests are dropped.
#. The third DOWN ends on the second DOWN's echoes, and the link goes UP on
   the device's clear echo for the second TRAIN. New requests reuse tags 0 to
   2.
#. The device acts on the frames of step 2. After its restart for the second
   DOWN it expects sequence number 0, so it executes them and answers with
   sequence numbers 0 to 2, which the controller takes as the responses to
   the new requests.

``LINK_ENABLE`` written 0 and then 1 in place of each reset gives the same.
The one-bit echo does not say which DOWN it answers, and the controller kept
no state across a core reset, so a device that is still working through an
earlier restart's DOWN and TRAIN headers answers in just the way that the
controller expects from its current restart.

Mend
----

Header bits 7:1 carry a 7-bit restart number (specification, sections Frame
format and Link states):

* ``smc_top_link`` keeps the number and a flag that a restart has left DOWN
  with it. Neither is cleared by a core reset or by ``LINK_ENABLE``; at the
  start of each DOWN the number moves on if the flag is set. Only
  ``rst_core_n`` and ``ahb_hresetn`` asserted together (both synchronized in
  the core domain, the second by a new reset synchronizer in ``smc_top``) set
  both to 0.
* ``smc_top_builder`` sends the number in every header, replayed frames
  included.
* ``smc_rx_frame_check`` passes on the device's number with its echo, and
  takes ``peer_up`` only from a good UP header with the echo clear and the
  current number; ``smc_top_link`` ends DOWN only on an echo with the current
  number.
* The device returns the number of the last good controller header that it
  acted on (device obligations). The bench's device model does so in
  ``eco/number/tb.patch``.

Protocol model
--------------

``model/murphi/restart.m`` (``make model``) is a message model of the
handshake: two tags, four restarts after power-up at any time, numbers modulo
2, a device that acts in arrival order as late as it likes, and lost null
headers either way. Run with Rumur on 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - model
     - states
     - result
   * - release 1.4's rule (``RESTART_NUMBER`` true)
     - 10,484
     - No error found
   * - release 1.3's rule (``RESTART_NUMBER`` false)
     - 9,298 to 16,294
     - Assertion failed: response to a tag with no request in flight

The counterexample is the fault above with two restarts after power-up: the
second DOWN ends on the first DOWN's echo, the link goes UP on the device's
clear echo for the first TRAIN, a request goes out and is dropped by the third
restart, and the device, restarted by the second DOWN, accepts and answers it.

Design review
-------------

The change was reviewed against the requirements and the plan (design
review, rows N1 to N4). The review found that two resets of both domains
together in a row, with a device that is not reset and acts about 2,000
cycles late, reuse number 0 while the device still holds headers of number 0
(N2): the integration notes now allow both resets together only while the
device holds no frame from the controller. It also found that the device
owed no header in TRAIN, so one lost UP header could hold the link in TRAIN
for ever (N3): the device obligations now ask for a header every 64 core
cycles while the last controller header that the device acted on said DOWN
or TRAIN, and for UP whenever the receiver is aligned. The bench's device
model already did both.

Bench runs
----------

``make number-bench`` builds the top bench with ``eco/number/tb.patch`` on
release 1.3's RTL and on release 1.4's, from the same bench files, runs each
nested case on both and each header-loss case on release 1.4, and checks the
verdicts. The device model returns the restart number as the device
obligations now ask, sends UP whenever its receiver is aligned, and acts on
each frame 700 core cycles after it arrives unless ``+device_delay`` says
otherwise; traffic is the stale-echo setting (a full-rate mix of READ, RMW,
FAA and CAS on 32 addresses, REPLAY_TIMEOUT 8000).

* ``test=nested_restart``: in each round a restart in mid-traffic, a second one
  10 to 200 cycles after ``pe_req_ready`` rose (swept over the rounds), and a
  third (with ``+resets=4`` also a fourth) 0 to 5 cycles after the first
  sequenced frame of the UP that followed reaches the device. A restart is a
  core reset of 2 ns, or with ``+by_enable=1`` ``LINK_ENABLE`` written 0 and 30
  cycles later 1. The link must come up again and 100 responses must carry
  their own requests' results before the next round.
* ``test=restart_header_loss``: the first restart loses nothing and counts the
  device frames from its acting on the DOWN until the controller's first UP
  header arrives (K); restart k then sends the k-th of them with a frame CRC
  error, for k = 1 to K + 2. Each time the link must be UP within
  max(512, D + 240) + D + 240 core cycles of the reset's end (D the device
  delay), and 40 responses must carry their results. ``+quick_restarts=100``
  first restarts 100 times so that the number passes from 127 to 0;
  ``+nested=1`` puts each lossy restart 10 to 200 cycles after
  ``pe_req_ready`` rose after a restart in mid-traffic.

``make number-bench`` on the files of this record's commit (04:35 to 04:46
on 2026-12-24), first error lines cut:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - run
     - release 1.3
     - release 1.4
   * - ``nested_restart``
     - FAIL: request 0 (RMW at 010000016) got 0016800010000016f3a8d7680f66bdeb,
       expected result 9004d903b7b919df
     - PASS: 20 rounds, 60 core resets, 2,233 responses checked
   * - ``nested_restart +resets=4``
     - FAIL: request 0 (READ at 010000002) got another request's result
     - PASS: 80 core resets, 2,256 responses
   * - ``nested_restart +device_delay=3000``
     - FAIL: request 0 (READ at 010000016) got another request's result
     - PASS: 6 rounds, 18 core resets, 856 responses
   * - ``nested_restart +by_enable=1``
     - FAIL: request 0 (CAS at 010000016) got another request's result
     - PASS: 60 ``LINK_ENABLE`` writes of 0, 2,430 responses
   * - ``restart_header_loss +quick_restarts=100``
     - not run
     - PASS: 137 core resets, one device frame lost in each of 37, number
       wrapped, 2,107 responses
   * - ``restart_header_loss +device_delay=700``
     - not run
     - PASS: 51 core resets, 2,293 responses
   * - ``restart_header_loss +device_delay=700 +nested=1``
     - not run
     - PASS: 104 core resets, 2,313 responses

On release 1.4 every nested run also counted no DOWN that ended on an older
echo and no UP header sent while a DOWN header still waited at the device. The
header-loss cases pass on release 1.3 too (a single restart behaves the same
on both), so they show that the restart stays live, not the fault. Release
1.3's own cases (``stale_echo``, ``stale_echo_nested`` with and without
``+second_reset_after=12``, ``reset_core``, ``reset_core_config``,
``reset_lanes``, ``ahb``, ``reset_tx_short``, ``workload``) pass on release
1.4 with this bench; the nested probe that fails on release 1.3 passes.

Not covered by a bench case: both resets asserted together while the device
still holds frames, which the integration notes forbid (design review N2). A
probe that pulsed ``ahb_hresetn`` with every nested core reset failed on
release 1.4 just as on release 1.3, since the number returns to 0 each time.
Frames that the device sends before it acts on a DOWN are never the lost one
in ``restart_header_loss``, and the sweep's points other than its first
(second reset 10 cycles after ``pe_req_ready``, third at 0) were not run on
release 1.3, where every case fails in its first round.

Layout
------

The top was built again from release 1.4's sources with release 1.3's flow
(``make number-top``): synthesis, floorplan, placement, clock tree and routing
with no overflow and no routing violation, then release 1.2's clock, slew and
hold ECO. Global routing used 15.8% of the routing resources, against 15.7%
for release 1.3 (``runs/excerpts/release14_top_grt.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.4
   * - placed and routed cells of the top
     - 50,474
     - 50,369
   * - setup WNS at global route, SS
     - +17.0 ps
     - +11.5 ps
   * - worst clock-net sink slew at TT after routing
     - 72.2 ps
     - 34.0 ps
   * - sign-off setup, SS; hold, FF
     - +40.3 ps; +2.0 ps
     - +22.3 ps; +2.1 ps

Release 1.3's clock slew ECO split two leaf nets of the even arrival queue
whose drivers stood 30 to 40 um from their flops. On this layout no clock net
comes near its target (54 ps), so the stage was stopped after it had reported
that and cloned nothing, and it is no longer in the top's chain. It stays in
the tree for release 1.3 (``make restart-top``, at commit a5d3b84).

Flat timing and the port hold ECO
---------------------------------

``make signoff`` on the files of commit 999730d passed every step but flat
timing (``runs/excerpts/release14_signoff_first.txt``). At FF, in both modes,
the first register behind ``scan_in[29]`` missed hold by 2.1 ps:

::

   hold miss   u_rx_path.u_align.row_data[420]$_DFF_P_/SI (clk_core)   -2.1
   FLAT TIMING fast func: 1 FAIL
   FLAT TIMING fast shift: 1 FAIL

The path runs from the port through a BUFx2 hold buffer and the port's BUFx4
to the chain's first scan flop, 77 um away. The port's budget is measured from
the mean clock arrival at the registers. Flat, that mean takes in the lanes'
registers, and the budget starts 36 ps before the capturing flop's clock; in
the top's own sign-off run, which sees the lanes as blocks, the same path had
+2.1 ps. The scripted stage ``make number-top-hold``
(``flow/number/port_hold_eco.tcl``) swaps the port's first buffer for the hold
buffer of the same footprint (HB2xp67). Its output pin is narrower than the
BUFx2's, and the old via sat outside it, so the nets on both pins lose their
wires and are routed again; the level is then filled, written and extracted
as in its final stage. The detailed router ran for 3 minutes and ended with no
violation. Flat timing at FF in shift mode on the ECO's own netlist and SPEF
read +7.7 ps on that path.

Build folder
------------

Every figure here comes from one build folder on this machine, in which the
lane's stages (release 1.0's lane, release 1.1's ECO and release 1.2's
threshold-voltage ECO and views) had been built from the same inputs by an
earlier run; ``make`` found them up to date. While the port hold ECO was
written, its routing procedure stood for a few minutes in ``flow/common``,
whose files every lane stage's stamp lists, and a ``make`` started then ran
release 1.0's lane stages again from the floorplan up to placement repair
before it was stopped. With the procedure moved out, the stamps were computed
again (the same content as before) and the lane's targets were marked up to
date with ``make -t``; every later lane stage and the lane's final outputs are
those of the earlier run. The re-run stages' outputs were not compared with
the earlier ones.

Sign-off
--------

``make signoff`` on the files of commit 52eea1d (2026-12-24 06:18 to 07:34)
ran both sign-off runs with ``--record`` and every own check
(``runs/excerpts/release14_signoff.txt``):

* ``smc_lane_lp``: SIGNOFF PASS, 28 checks (setup +131.2 ps at SS, hold
  +1.1 ps at FF; ``runs/excerpts/smc_lane_lp_signoff_release14.txt``).
* ``smc_top_number``: SIGNOFF OPEN, 29 checks passed, open only on
  ``electrical`` ``port_buffers``, the ``tool:`` row of every earlier top
  (1,040 ports, the same count as before, with signoff 1.6d). Setup +22.3 ps
  at SS (``pe_rsp_ready`` to an output-queue register), hold +2.1 ps at FF,
  112.43 mW against the goal of 125.3 mW, coverage 99.8% and 98.6%, mutants
  86.7% and 95% (``runs/excerpts/smc_top_number_signoff.txt`` and
  ``smc_top_number_worst_paths.txt``).
* Flat timing: PASS in all six sessions, clk_core setup +26.5 ps at SS and
  hold +7.1, +5.8 and +2.1 ps at SS, TT and FF; the path that failed before the
  port hold ECO no longer binds (``runs/excerpts/release14_flat_timing.txt``).
* Own checks: four-state check, 40,000-cycle run (37,279 transactions,
  12,979 atomics, TXN LOG PASS), scan shift through 3 lane and 32 top chains,
  SLVT 2.87% of 190,457 cells, both floorplan checks of the top, the IR maps
  (top 0.99% and 1.27%, lane 0.21% and 0.23%) and the hand-off views with
  their read-back all passed.
* The own port-buffer check failed: it took only cells named BUF or INV for
  buffers, so the port hold ECO's HB2xp67 at ``scan_in[29]`` counted as logic.
  Sign-off's own ``port_buffers`` did not count that port. The check now takes
  the kit's hold buffers (HB) as well. Run again on the same databases it
  passed (372 ports buffered at the top, 1,041 running only to lane pins that
  the lane buffers or registers, 42 never switching), and on the top's
  placement before port buffering (``build/eco/number/smc_top/3_2_scan.odb``)
  it still failed, with 179 ports. ``make signoff`` was not run again after
  that mend, so its summary reads 15 of 17 (the OPEN top and this check).

The same ``make signoff`` on the files of commit 999730d (04:39 to 06:07),
before the port hold ECO, gave the same sign-off verdicts and figures and
failed only flat timing (``runs/excerpts/release14_signoff_first.txt``). The
port hold ECO run again in the second ``make signoff``, after its routing code
moved to ``flow/eco/route.tcl``, wrote the same netlist and DEF byte for byte.
