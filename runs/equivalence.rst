Equivalence of the placed netlist
=================================

The landing check proves the placed, scan-inserted netlist equal to the RTL
(``make equivalence``). On the 16-row netlist of the first placement this
took about 20 s. On the netlist of P3, with 12 rows and the per-lane fetch
copies, a clean checkout's landing check ended without a proof:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
   registers was found; name the reset, which may be rst_n=0

We then tried four jobs on the same inputs, three threads each:

.. list-table::
   :header-rows: 1

   * - try
     - change to the job
     - result
   * - A
     - both resets named and held for 4 cycles, compared after reset
     - no verdict after 960 s, stopped
   * - B
     - no hints from the synthesis stages
     - INCONCLUSIVE after about 600 s, as above
   * - C
     - A and B together
     - no verdict after 960 s, stopped
   * - D
     - the synthesized netlist in place of the placed one
     - INCONCLUSIVE after about 480 s, as above

D shows that the difficulty is not the layout's edits: the synthesized
netlist, which sign-off's ``equiv`` check matches to the final netlist,
ends without a proof in the same way. Sign-off's ``equiv`` (final netlist
against the synthesized one) and ``rtl`` (final netlist against the RTL)
checks pass in R1 and R2, the latter by proof with random cycles where the
proof is incomplete.

The miss stands in ``signoff/pending``. The landing check still runs the
proof in full with its 1,800 s budget and goes on only while the row is
listed. Not done yet: finding which registers the proof cannot relate,
which the job's report lists (52 points).
