Second review of the plan: bench runs before and after
=======================================================

Four cases from a second reading of the plan (rows D1 to D4 of the design
review table) were each turned into a directed case in an existing top bench
run and run on the RTL as it stood (commit ab55b83) before any fix. Three
failed and were fixed at their cause; the fourth passed and the RTL was left
alone. The figures below are the bench's own lines.

.. list-table::
   :header-rows: 1
   :widths: 8 22 35 35

   * - case
     - run
     - before (RTL of ab55b83)
     - after (merged design, commit d20cdb1)
   * - D1
     - ``skew_ppm +skew=20``: lane 7 about 21 ns behind lane 0, all RX
       resets released 10 ns after a marker reached lane 0, idle link
     - ``marker pairing: marker at lane 0 1051947 ps, lanes seek from
       1061947 ps, same marker at lane 7 1073386 ps``;
       ``BENCH FAIL marker pairing: the link left UP 1 times after its
       first UP``
     - ``marker pairing: 2247 responses in all, the link stayed up after
       the realignment``; ``BENCH PASS``
   * - D2
     - ``rx_replay``: 12 and then 48 reads whose even tags return three to
       a frame, back to back
     - with assertions on, the frame checker's parity assertion fired; with
       them off: ``BENCH FAIL no response for 8000 cycles with 259 requests
       outstanding``
     - ``one-parity frames: 48 reads, 9 frames of three responses of one
       tag parity, 8 back to back, 48 responses arrived, 2 NAK replays``;
       ``BENCH PASS``
   * - D3
     - ``reset_core``: device holds frames 0 to 36 and the read of tag 5,
       ``rst_core_n`` alone, every DOWN header corrupted for 800 cycles
     - 15 DOWN headers lost, the link went to TRAIN with the device not
       restarted; the device model stopped on a NAK to its old responses
     - ``24 corrupted, device restarts 1``; new tags 0 to 39 checked;
       ``BENCH PASS``
   * - D4
     - ``rx_replay``: one error each way under steady traffic; a burst on
       TX lane 3 with 200 reads due; every header with the last ack lost on
       an idle link (model counterexample M1)
     - passed: 1 replay each way, 10 duplicates at the device; device
       window 64 frames, 2 device replays, every read returned; all device
       frames acknowledged within 1,500 cycles
     - unchanged (RTL left alone); the device model now keeps the same rule

Each new check was also run once against a deliberately broken copy (kept
only under ``build/``) and failed there, for example: a controller that NAKs
duplicates replayed 26 times in the steady case; a queue that always refuses
room for two failed the workload run with a NAK on an uncorrupted frame; a
builder that owes no header for a duplicate left a device frame
unacknowledged in the idle case.

The merged design (all four changes) passes all 10 top runs (30 items with
their seeds, 97 s), the lane bench (17 items), the 123 model tests and the
40,000-cycle run (37,299 requests and responses, 12,990 atomics, TXN LOG
PASS).

Weaknesses left:

* The catch-up of D1 is not told apart from a realignment by any run: a
  mutant that disables catch-up survives, because the older rule (a data row
  while not aligned realigns) also recovers in the bench's scenario. A run
  that forces catch-up under load is still missing.
* D3 rests on a crossing time under 64 core cycles each way (a plan figure,
  not measured), and no run puts a stale restart echo in flight.
* D2's arrival queues are 8 deep per bank. A device that sends long runs of
  full frames to one bank is held back by NAK and replay, which costs
  throughput but loses nothing (the atomics run sees 6 such NAK replays, the
  40,000-cycle run 53).

Test gaps closed after the review cases
=======================================

Four weaknesses of the bench were each turned into a bench run, and a lane
reset case was added for the top's mutants. Each run was first run on a copy of
the RTL with the behaviour removed (kept only under ``build/patched/``; the RTL
of d20cdb1 is unchanged) and failed there, then on the RTL of d20cdb1, where it
passes. The runs ``catch_up``, ``reset_tx_short`` and ``reset_rx_stopped`` are an
extra bench of the same bench top in ``signoff/smc_top.toml``; the stale echo
case extends ``reset_core``. The lines are the bench's own, from binaries built
with the bench of this change.

.. list-table::
   :header-rows: 1
   :widths: 10 24 33 33

   * - case
     - run
     - before (copy of the RTL without the behaviour)
     - after (RTL of d20cdb1)
   * - catch-up (D1)
     - ``catch_up +skew=20``: lane 0 leads the other seven lanes by 20 words,
       opposing 100 ppm; the device sends a null frame every 8 cycles while
       the link is not up; the RX lanes leave reset, and later reset again,
       between one marker's arrival on lane 0 and on the others
     - ``smc_rx_align`` with ``row_near`` tied to 0 (no catch-up, so the row
       after a mispaired marker row realigns): ``BENCH FAIL link not up
       within 4000 cycles after the RX lanes left reset between the marker
       arrivals on lanes 0 and 7``; the same on seeds 1 to 6
     - ``marker pairing: link up again 379 cycles after the lanes started
       seeking``; ``catch-up: 1081 responses in all, the link stayed up after
       the second catch-up``; ``BENCH PASS``; 379 to 382 cycles on seeds 1 to
       6
   * - stale restart echo (D3)
     - ``reset_core``, new last case: LINK_ENABLE to 0 and back to 1; when
       the device sees the link leave that DOWN, LINK_ENABLE to 0 again, and
       for 800 cycles every DOWN header and every device frame without the
       echo is lost
     - ``smc_top_link`` with ``ECHO_FROM`` = 0 (the echo counts from the first
       cycle of DOWN): ``stale echo case: 42 DOWN headers corrupted, device
       restarts 3, the link left DOWN 1 times before the device saw that
       DOWN``; ``BENCH FAIL the link left DOWN on a stale restart echo before
       the device saw the second DOWN``
     - ``stale echo case: 49 DOWN headers corrupted, device restarts 3, the
       link left DOWN 0 times before the device saw that DOWN``; ``BENCH
       PASS``
   * - deskew rating (R8)
     - ``python3 tests/deskew_sweep.py --seeds 20 -j 4 --probe 21 22 23``:
       ``skew_ppm +dense_frames`` (a device frame whenever the lanes have
       room) on seeds 1 to 20
     - lane with ``DESKEW_DEPTH`` = 16 (``pytest tests/test_deskew_sweep.py``,
       seed 1): ``skew=20 seed=1: ... aligns and stays up: MISS (BENCH FAIL
       link not up within 4000 cycles after the RX lanes left reset between
       the marker arrivals on lanes 0 and 7)``; ``deskew sweep: FAILED``
     - ``+skew=20: 20 of 20 seeds aligned and stayed up (largest skew 19.31 to
       20.96 words)``; ``+skew=24: 20 of 20 seeds lost alignment (largest skew
       23.14 to 26.04 words)``; probes: ``+skew=21: 20 of 20 ... (20.31 to
       21.96 words)``, ``+skew=22: 10 of 20``, ``+skew=23: 0 of 20``;
       ``deskew sweep: PASSED``
   * - short TX reset (R1)
     - ``reset_tx_short``: TX resets of 0.3, 1.6, 5.0 and 8.7 ns (all shorter
       than 8 core cycles) on lanes 1, 6, 3, 0, 5, 2, 7 and 4 in mid-traffic
     - ``smc_top_replay`` starting its replay one frame after the oldest
       unacknowledged one: after the first pulse no response arrives
       (``262 responses so far`` from then on); ``BENCH FAIL sequence gap:
       frame 103 while 102 is expected``
     - ``requests 4800, responses 4800``, device frames bad 22, device
       realigned 9 times; ``short TX reset: the controller's link left UP
       after 3 of 8 pulses``; ``BENCH PASS``
   * - RX reset, clock stopped
     - ``reset_rx_stopped``: lane 2's recovered clock stops with a bad
       diagnostic word one edge before the parser, RX reset asserted, clock
       restarted 0 to 30 ps before a core edge (runs/top_mutants.rst)
     - mutant 19 of the sign-off run (lane 2's RX reset synchronizer with its
       second stage not reset): ``stopped clock: lane 2, clock stopped 4 edges
       after the bad diagnostic word was whole, LANE_CRC_ERRORS 0 to 1``;
       ``BENCH FAIL lane 2: a bad diagnostic word still in the receive
       pipeline at its RX reset was counted 1 times``
     - every lane stopped at 4 edges: ``LANE_CRC_ERRORS 0 to 0``; lanes 6 and
       1 at 5 edges: ``0 to 1``; ``requests 2405, responses 2405``; ``BENCH
       PASS``

What the runs show and what they do not:

* Catch-up. The plan has a catch-up clear alignment, so the link leaves UP
  whenever one happens while UP; no run shows a catch-up without the link
  leaving UP, and the RTL does not do that. What the run tells apart is
  catch-up from realignment: with frames following each marker within about
  10 ns, a realignment seeks again just after lane 0's next marker and pairs
  the lanes wrongly again, for as long as the frames keep coming. With graded
  skews, as in ``skew_ppm +skew=20``, the realigning copy also came up (in a
  trial that added frames every 4 cycles to that run's realignment: 497
  instead of 377 cycles), which is why that run did not tell them apart.
* Stale echo. A core reset flushes the RX path, and with it any echo in
  flight, so the case uses a second DOWN from LINK_ENABLE, which keeps the RX
  path. The device held no commands between the two DOWNs, so a controller
  that left DOWN on the stale echo loses nothing in this case; the run checks
  the rule itself (the link leaves DOWN only after the device saw that DOWN),
  through a count kept by the device model.
* Deskew rating. The sweep runs the device at full frame density, the case the
  rating covers; at the bench's default density the link held on 7 of 20 seeds
  at ``+skew=24`` (``skew_ppm +skew=24 +expect_no_align`` on seeds 1 to 20,
  before ``+dense_frames`` was added). In the first sweep at full density the
  link came up late on one seed at ``+skew=24`` and dropped again, which the
  bench took as a failure to come up; ``+expect_no_align`` now passes when the
  link is not up for 40 cycles in a row within 8,000 cycles, or drops during
  the traffic after it. The requested skew is in whole words and
  the bench's lane phases move the measured skew by up to one word either way,
  so ``+skew=20`` reaches 19.31 to 20.96 words, at or below the rating of 21
  words, and ``+skew=21`` 20.31 to 21.96 words. The design review's "rated skew
  plus one word must fail" is still not met: at full density the link held on
  10 of 20 seeds at ``+skew=22`` and failed on all at ``+skew=23``, two words
  over the rating.
* Short TX reset. Every transaction completed once and in order. The
  interface's note that such a pulse leaves the link UP and IRQ_STATUS[0]
  clear is not what the run saw: after 3 of the 8 pulses (8.7 ns on lane 0,
  0.3 ns on lane 5, 8.7 ns on lane 4) the device realigned and sent headers
  without UP, so the controller's link left UP and IRQ_STATUS[0] was set. The
  run checks only that nothing is lost or duplicated.
* Mutant 11 (a lane writing without credit) was not reached by the short TX
  reset run either.
