The 40,000-cycle run
====================

Run: ``make long-run`` on commit 6cd2749 (RTL frozen at d20cdb1, bench with the runs added in
b175284, DESKEW_DEPTH 24): the top bench's ``test=long +skew=20`` with the kit's clock-gate model, all
eight lanes at opposing 100 ppm offsets, lane skew at the rated tolerance and a CRC error injected about
every 1,000 frames in each direction. The reference model then checks the printed transaction log.
``make signoff`` runs it too: its runs on commits bf90517 (``signoff_run_bf90517.rst``) and 5e59405 (``release_signoff.rst``) printed the same lines,
word for word. From ``runs/long/summary.txt``::

   lanes: ppm 100 -100 100 -100 100 -100 100 -100, skew words 6 20 14 9 0 17 3 11
   requests 37299, responses 37299, most outstanding 145, device frames in 14234 (bad 14, injected 14, dropped 0), out 29595 (injected 29), device replays nak 46 timer 0 link 0, restarts 0, cycles 40282
   largest lane-to-lane skew at the RX pins: 26819 ps (20.95 words)
   37299 requests, 37299 responses, 12990 atomics checked, 0 words learned, 0 flushes dropping 0 requests, 0 errors
   TXN LOG PASS

No transaction was lost or duplicated and every atomic matched the reference model. The skew at the
pins is 20.95 words against the rating of 21 words. The earlier run on the same RTL with the bench of
commit d20cdb1 gave 37,297 transactions and 12,993 atomics; the bench's device model changed since, so
its frames differ.
