Lane trial synthesis and the deskew depth
=========================================

Run: ``make lane-synth`` with ``DESKEW_DEPTH`` set on the ORFS command line to
8, 16 and 24 (RTL of 17:26, the RTL itself unchanged), and ``make top-synth``
for the top with the lanes and SRAMs as black boxes. Corner WC for mapping,
LVT then SLVT, DFFHQx4 not used.

.. list-table::
   :header-rows: 1

   * - ``DESKEW_DEPTH``
     - lane cells
     - lane area (um2)
     - 8 x lane + top (35,638)
   * - 8
     - 12,122
     - 1,724.3
     - 132,614
   * - 16
     - 13,856
     - 1,985.4
     - 146,486
   * - 24
     - 15,680
     - 2,249.0
     - 161,078

From the synthesis report at depth 24::

   Chip area for module '\smc_lane': 2249.008740

Decision: ``DESKEW_DEPTH`` = 24, the depth nearest to the 187,000 instances
of the requirements. Every depth falls short of that figure, so the design is
about 26,000 instances under the customer's estimate at synthesis; nothing was
added to make up the difference. The rated skew tolerance at this depth is
(24 - 3) x 1.28 ns = 26.88 ns (the plan, section Deskew tolerance).
