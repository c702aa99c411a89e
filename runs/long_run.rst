The 40,000-cycle run
====================

Run: ``make long-run`` (RTL of 18:14, DESKEW_DEPTH 24): the top bench's
``test=long +skew=20`` with the kit's clock-gate model, all eight lanes at
opposing 100 ppm offsets, lane skew at the rated tolerance and a CRC error
injected about every 1,000 frames in each direction. The reference model then
checks the printed transaction log. From ``runs/long/summary.txt``::

   lanes: ppm 100 -100 100 -100 100 -100 100 -100, skew words 6 20 14 9 0 17 3 11
   requests 37297, responses 37297, most outstanding 120, device frames in 14343 (bad 14, injected 14, dropped 0), out 31575 (injected 31), device replays nak 30 timer 0 link 0, restarts 0, cycles 40294
   largest lane-to-lane skew at the RX pins: 26844 ps (20.97 words)
   37297 requests, 37297 responses, 12993 atomics checked, 0 words learned, 0 flushes dropping 0 requests, 0 errors
   TXN LOG PASS

No transaction was lost or duplicated and every atomic matched the reference
model. The skew at the pins is 20.97 words against the rating of 21 words.
