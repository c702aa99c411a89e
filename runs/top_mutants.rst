Top-level mutants
=================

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

The other six change nothing that the ports show (reasons in signoff/pending), so
the check stays open as a listed miss. The control-logic draw passes. The lane
bench at its own level passes both bars (29 of 30, and 17 of 20 in control
logic, in a CI trial run of ``make ci``).
