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

The miss stood in ``signoff/pending`` until the fix below. The landing
check runs the proof in full with its 1,800 s budget.

Cause and fix
-------------

The unproved points were the 52 record bits of the two picks in
``match_selector``. Since the move to 12 rows, the 4-bit ``pick_row`` indexed
a 12-entry ``inner_position``. ``pick_row`` has no reset, so before the first
clock edge it can hold 12 to 15, and the RTL leaves such a read unknown
(synthesis warned of it as a read past the end). With unknowns in the RTL
free, the netlist had to match every value there, which it cannot. With 16
rows the index fitted, which is why the first netlist passed in 20 s. The
points that an older log listed as different came from a 16-row netlist
compared with the 12-row RTL, left in the build folder from the first
placement. The same netlist against a 16-row copy of the RTL is EQUIVALENT.

Tries on the synthesized netlist of commit 0726597:

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - E
     - both resets named and held for 4 cycles
     - INCONCLUSIVE after 900 s, the same 52 points
   * - F
     - unknowns in the RTL taken as don't-care
     - EQUIVALENT in 19 s
   * - G
     - F, with one inverter in the ``record[1]`` logic made a buffer
     - NOT EQUIVALENT (exit 1), so the proof does see the record logic

F would also have hidden any later unknown in the RTL, so the job stays as
it was and the RTL changed instead (commit 3367f02): the picks now read a
16-entry table in which rows past the last read zero. Run Q2 then proved the
synthesized netlist and the placed, scan-inserted netlist of layout P5
EQUIVALENT, each within 3 minutes of make's start, with the unchanged job.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0, test_mode=0
