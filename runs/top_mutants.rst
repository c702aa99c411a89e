Top-level mutants
=================

First run
---------

Run: ``signoff run signoff/smc_top.toml --only design,bench,coverage,mutants
-j 8`` on the RTL of 18:14 and the bench of 18:26::

   PASS  coverage     3 of 3 items passed, 104 s
   FAIL  mutants      1 of 2 items passed, 621 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Survivors of the all-modules draw: a lane flush handshake ignoring the peer's
acknowledge, the top's credit compare with one bit inverted, a lane writing
without credit, an even-bank reorder read for an odd tag, a pop in the realign
cycle, a lane RX reset synchronizer whose second stage is never reset, and a
lane credit copy with a wrong reset value.

Fix: the credit-compare mutant only slows the peak frame rate. The bench now
measures the spacing of replayed frames when the replay timer resends the full
64-frame window (atomics run) and fails above 2,400 ps a frame; the RTL sends
them 2,133 to 2,173 ps apart, and with the mutant 2,620 ps. After the change::

   mutants: 24 of 30 caught (80%, bar 85%)

Before: the whole sign-off run
------------------------------

The top's whole sign-off run named in the README (``signoff run
signoff/smc_top.toml --record``, SIGNOFF OPEN; the RTL of d20cdb1 and the bench
before this change), from its report under ``build/signoff/smc_top``::

   all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Survivors: 1, 11, 17, 19 and 31 of the all-modules draw, 101 and 104 of the
control draw.

New runs
--------

Three runs were added as an extra bench of the same bench top in the sign-off
configuration (``[[extra_bench]]`` in ``signoff/smc_top.toml``):

* ``test=reset_rx_stopped``: a SerDes that loses lock stops its recovered clock
  and asserts the lane's RX reset. The serdes model now keeps the line running
  while the recovered clock is held low, so the words in flight are lost as on a
  real line. The reset asserts asynchronously, so the first edge after the clock
  restarts must be a reset edge. The run injects a diagnostic word with three
  header bits wrong, stops the clock four edges after the word is whole in the
  lane's input window (it is then in lock stage D, one edge before the parser
  checks it, as the specification's lane receive path gives), asserts the RX
  reset, restarts the clock 0 to 30 ps before a core clock edge and releases the
  reset. LANE_CRC_ERRORS of that lane must not move. The same case stopped five
  edges after the word was whole must count it once, which shows that the bench's
  stage count is right. Each of the eight lanes is stopped at four edges, and
  lanes 6 and 1 at five, under traffic. This catches mutant 19: with the
  synchronizer's second stage not reset, the lane runs one edge more, checks the
  word, and its toggle reaches the status crossing one cycle before the RX
  request level that should mask it.
* ``test=catch_up +skew=20``: the metaframe-count catch-up against a
  realignment (design review, D1). It catches control mutant 104.
* ``test=reset_tx_short``: TX resets of one lane shorter than 8 core cycles in
  mid-traffic. It catches no further mutant.

The last two and the other bench changes are described in the record of the
review cases.

After
-----

Run: ``signoff run signoff/smc_top.toml --only mutants -j 4 --out
build/signoff/mut_top`` on the RTL of d20cdb1, the bench of this change and the
pending list without its ``smc_top:mutants:all`` row::

   PASS  mutants      2 of 2 items passed, 851 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

   all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Mutant 19 is caught by ``smc_top_tb.test=reset_rx_stopped`` and control mutant
104 by ``smc_top_tb.test=catch_up``. A first run of the same command with the
pending row still in place printed ``26 of 30 caught`` and ``fail pending/all:
nothing fails under the pending row smc_top:mutants:all: remove the row``, so the
row was removed.

At a release the extra bench does not count: by the design's own bench alone
the draws stand at 25 of 30 and 18 of 20, and the all-modules bar is missed. The
release bar needs ``+test=reset_rx_stopped`` among the bench runs of
``designs/smc_top.json``, which has room for two more runs.

Release run
-----------

The top's whole sign-off run of ``make signoff`` on commit 5e59405 (``release_signoff.rst``,
``excerpts/smc_top_signoff.txt``)::

   PASS  mutants      2 of 2 items passed, 2432 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

   all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The runs ``test=reset_rx_stopped`` and ``test=catch_up +skew=20`` now stand among the bench runs of
``designs/smc_top.json``, so the design's own bench alone gives these figures and the release bar is met.
The survivors are those below: 1, 11, 17 and 31 of the all-modules draw and 101 of the control draw.

Survivors
---------

These change nothing that the ports show in any case we found:

* 1, lane 7's elastic-buffer write side may start while the read side still
  acknowledges the handshake. The write side requests only after its own RX
  reset, which also clears word lock, and the lane writes its buffer only while
  locked, four markers later; by then the handshake has ended.
* 11, lane 2 writes without credit. The FIFO itself refuses a write while it
  is full or flushing, so a write at zero credit differs only in the first
  cycle after a flush ends, before the credit register has caught up. The top
  writes only with credit, and by our reading of the credit timing its entries
  in flight at a TX reset reach the lane while the flush still runs. The short
  TX reset run (eight pulses of 0.3 to 8.7 ns) does not reach it.
* 17, the even reorder bank is also read on an odd head, at the same row. The
  data of that read is registered and never selected.
* 31, lane 1's credit copy resets to 2 instead of 0. The copy is read only in
  the first cycle after the core reset, when the other seven copies are 0, and
  both the credit check and the stall count then give the result of the real
  design. By reading the RTL no input reaches it; the proof did not finish on
  the full design.
* 101 (control), lane 7's marker check also takes the word right after a
  marker. That word is the marker's diagnostic word, which no run brings within
  two bits of the marker pattern.

TX reset ECO (patched RTL)
--------------------------

The function checks of ``signoff/smc_top_tx_reset.toml`` on the patched RTL
(``make eco-tx-reset-function``, in the clean-clone CI run on commit 3d6cbf6,
8 cores) gave the same scores as release 1.0: 86.7% (26 of 30) of the
all-modules draw and 95% (19 of 20) of the control draw, bar 85% and 70%. The
draw comes from the patched sources, so its numbers name other mutations than
the release's. The survivors:

* 1, 17 and 101 (control) are the mutations of release 1.0's survivors 1, 17
  and 101, with the same reasons as above.
* 11, lane 2 writes without credit (``smc_lane_tx_credit.sv`` line 20 of the
  patched file). With the ECO the top can still drive ``txq_valid`` in the
  cycle after a lane's credit falls, since it reads the credit one cycle late;
  such a word reaches a FIFO that is flushing, so the top's ports show nothing.
  The lane bench's ``test=reset_tx_pulse`` offers words where the credit must
  be 0, so it fails on the patched lane with this mutation applied (one run of
  that case with the edited source, outside the sign-off draw).

The lane's draw on the patched RTL (``signoff/smc_lane_tx_reset.toml``, same
CI run) gave 96.7% (29 of 30) and 85% (17 of 20); its survivors 29, 95, 104 and
108 are the mutations of the release draw's 29, 95, 104 and 107 (marker check,
and the FIFO reset handshakes), none in the ECO's new logic. The draw took five
mutations of the new logic (7 and 15 of the all-modules draw, 105, 110 and 112
of the control draw: the hold-off term of the credit, the hold-off count, one
bit of it, and both stages of ``u_tx_core_reset``), and every one was killed.

Release 1.4 (restart number)
----------------------------

The sign-off run of ``signoff/smc_top_number.toml`` in ``make signoff`` on the
files of commit 999730d gave 86.7% (26 of 30) of the all-modules draw and 95%
(19 of 20) of the control draw by the design's own bench. Its survivors are 1,
11, 17 and 31 of the all-modules draw and 102 of the control draw: the same
mutations as release 1.0's survivors 1, 11, 17, 31 and 101 (102 is lane 7's
``after_marker`` stuck at 0 in the marker check, numbered one higher in this
draw), with the reasons given above. The draw took one mutation of the new
logic, 90 of the control draw (the condition that marks the restart number as
used, inverted), and ``test=tx_replay`` caught it.

Release 1.5 (restart number after both resets)
----------------------------------------------

The sign-off run of ``signoff/smc_top_adopt.toml`` on the files of commit
f65a556, and ``make adopt-function`` on aad21c5's, gave 86.7% (26 of 30) of
the all-modules draw and 95% (19 of 20) of the control draw by the design's
own bench, with the same survivors as release 1.4: 1, 11, 17 and 31 of the
all-modules draw and 102 of the control draw (read from the sign-off run's
mutant table). The draw took one mutation in ``smc_top_link``, 90 of the control draw (the
condition that marks the restart number as used, inverted, as in release
1.4), and ``test=catch_up`` caught it; no mutation of the number taken after
both resets was drawn.
