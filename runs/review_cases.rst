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
