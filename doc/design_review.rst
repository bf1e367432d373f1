Design review
=============

The plan was reviewed before any design work by working concrete cases through
it. A second round, on the plan and the requirements alone, added DR-14 to
DR-18, a third, on revision B's rows and layout, DR-19 to DR-28, and a
fourth, on the spare cells and revision A1, DR-29 to DR-32. Each finding
below was a case that failed on the plan as it then stood.
The fix is in the interface document or the design plan, and the last column
names the testbench run (``+test=NAME``), the check or the run that shows it.
The testbench runs named there pass in the sign-off runs of release 1.1, R12
for the base, BR11 for revision B and AR7 for revision A1.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Offset 8, read pointer 40, counter 47. A stub for crossing 40 was
       accepted after its count had been fetched, so it was never paired, its
       SRAM write met the read of the same word, and a late increment after
       the clear left a stale slot for crossing 168.
     - high
     - Stubs are accepted only up to age ``R - 2``, judged at the count
       update. Legal offsets 2 to 126, derived in the plan (The ring).
     - ``ring`` (ages ``R - 2`` and ``R - 1``, offsets 2 and 126)
   * - DR-02
     - A row with an empty slot in crossing ``n`` had its clock gated in the
       cycles in which it loads the windows of crossing ``n + 1``, so
       ``n + 1`` compared against stale windows.
     - high
     - Each register group is gated by the occupancy of the crossing it is
       loading, and an empty row clears its flags.
     - ``slots``
   * - DR-03
     - An output buffer of the lane's depth plus one gave a credit loop of
       five cycles and 4/5 of a pair per cycle.
     - medium
     - Buffer of five entries for a two-stage lane.
     - ``workload`` (``FIGURE pairs_per_cycle``)
   * - DR-04
     - A crossing whose only match is in word 1 reached the port in cycle 13,
       and one behind a backlog in cycle 16 or later, against a claim of 12.
     - medium
     - Budget on the word-1 path, record stage with the position difference,
       two lane stages, priority slot for each crossing's first record.
     - ``latency`` (``FIGURE latency_cycles``)
   * - DR-05
     - Rows of slots 2 and 3 computed their windows in the cycle of the
       active/next swap, so half the rows compared crossing ``n``'s outer
       stubs with crossing ``n - 1``'s windows.
     - medium
     - Slots 0 and 1 keep a next set, slots 2 and 3 load the active set
       directly. Cycle table re-derived in the plan (Pipeline).
     - ``slots`` (distinct windows in consecutive crossings)
   * - DR-06
     - Core reset at counter 90 with stubs 3 to 10 crossings late. The counter
       restarted at 0 and every stub was judged late from then on.
     - high
     - ``bx_zero`` input aligns count and phase. After a core reset nothing is
       stored until it comes. A misaligned pulse empties the ring and is
       counted.
     - ``resets``, ``bx_zero``
   * - DR-07
     - ``axi_rst_n`` falling between ``clk`` edges changed the offset and the
       enable under hundreds of timed endpoints, and a core reset cleared
       counters while a read was answered OKAY.
     - high
     - Each reset is synchronized on both edges in its own domain. A register
       reset clears only the slave, ``CONTROL`` and ``NEIGHBORS``. Counter
       accesses during a core reset get SLVERR.
     - ``resets``
   * - DR-08
     - The offset changed from 100 to 10 while pairing ran. Crossings were
       never read or cleared and mixed stale stubs into later turns.
     - medium
     - The offset is writable only with pairing disabled, and enabling
       empties the ring.
     - ``ring``, ``registers``
   * - DR-09
     - Channel B at 120 um held four count tables, four combiners and the AXI
       block at 87% density, while channels A and C held only read registers.
     - high
     - Channel widths set from the synthesized area, the register block moved
       into the band beside the selector.
     - first global route of P3 without overflow (run record, band crossings),
       sign-off ``routing`` in R5
   * - DR-10
     - The banks' met4 supply stripes, turned a quarter, run parallel to met5,
       so a stock macro grid made no vias and all eight banks floated.
     - high
     - A macro grid per orientation lays met5 straps over each bank's stripes.
     - ``make check-placed`` in R6, sign-off ``macros``, ``grid`` and ``ir`` in
       R5 and BR2
   * - DR-11
     - The count table was costed at 800 cells per bank. Its floor is about
       1,300, which took utilization in the planned core to 51%.
     - medium
     - Costed at 1,300 cells, outline sized from the first synthesis.
     - synthesis runs S1 and S2 (run record, sizing), utilization 44.0% at the
       floorplan of P5
   * - DR-12
     - The SRAM's address pins carry a 0.04 ns slew limit that only the
       largest inverters meet at the ss corner.
     - low
     - Read address register at the bank's band-side corner, pins listed as
       macro pins with a slew limit in the SDC.
     - sign-off ``electrical`` in R5 and BR2, ``make check-sram-slew`` after
       layout (P3 in the run record on band crossings, and in R6)
   * - DR-13
     - The broadcast also needs the outer slots' occupancy (136 bits), and
       revision B needs a second flag per compare.
     - low
     - Both in the plan. Room left for the second gather.
     - revision B layouts BP2 and BP4 (run record, revision B routing),
       sign-off ``routing`` in BR1 and BR2
   * - DR-14
     - Every crossing with two or more matches and ``pair_ready`` high every
       second cycle. Strict slot priority took every credit, the queue never
       moved, and after 128 crossings old pairs left with a crossing number
       that the formatter read as a newer one.
     - high
     - The output alternates between slot and queue. Records 64 crossings old
       are dropped as stale, and the formatter's stall is bounded to 16
       cycles, so every pair leaves within 107 crossings.
     - ``output``
   * - DR-15
     - With the buffer full, crossing 20's first record waits in the slot and
       crossing 21's first record arrives. The plan had no rule for it.
     - medium
     - It joins the queue in order and is dropped and counted only when the
       queue is full too.
     - ``output``
   * - DR-16
     - A divider that makes ``axi_clk`` 0.4 ns late lets the read-back of a
       counter capture a mix of old and new bits, although the block passed
       hold with 50 ps of uncertainty.
     - medium
     - A 0.25 ns bound on port skew in the integration notes, added to the
       inter-clock uncertainty for setup and hold in both directions.
     - sign-off ``slack`` and ``sdc`` with the SDC's inter-clock uncertainty in
       R5 and BR2. Nothing tests a divider that exceeds the bound.
   * - DR-17
     - The orbit marker wired to ``bx_zero``. 3,564 crossings is not a
       multiple of 128, so every orbit emptied the ring.
     - medium
     - ``stub_bx`` and ``bx_zero`` are one continuous modulo-128 count, and
       ``bx_zero`` pulses are a multiple of 128 crossings apart.
     - ``bx_zero`` (repeated every 128 crossings)
   * - DR-18
     - Revision B's shared inner edge was undefined for negative bend, where
       the two readings accept different outer stubs.
     - medium
     - Defined by formula for both signs, with zero taken as positive. Still
       to be approved by the trigger group.
     - revision B ``wide`` (edges for each sign and zero). The approval is
       still open, and no test can cover it.
   * - DR-19
     - With ``pair_ready`` high and three records queued, crossing ``c``'s
       only record (word 1) waits in the slot while the queue has the turn,
       and crossing ``c + 1``'s first record finds the slot taken, joins the
       queue and reaches the port in its cycle 15.
     - high
     - None needed. The case does not arise in the RTL. A record waits in
       the slot only after the queue has just had its turn, so it leaves in
       the next cycle, and ``c``'s word-1 record goes out in the cycle it
       arrives. A sweep of 1,280 backlog cases gave 12 cycles at worst, and
       it fails with 15 to 18 on a queue that always goes first.
     - revision B ``latency`` (backlog sweep)
   * - DR-20
     - The plan kept two spare latency cycles, but with the output giving its
       turn to the queue first the path takes 13 of 14, so only one is spare.
     - medium
     - The plan states one spare cycle, and revision B uses none.
     - ``latency``
   * - DR-21
     - The wide window was given only as a range. An outer stub of another
       quarter, one with the other sensor half under ``HALF_MATCH``, and
       wide-only matches with ``WIDE_ENABLE`` clear had no defined outcome.
     - medium
     - The interface gives the wide rule with origins, neighbors and half
       match, and says that with the enable clear wide-only matches are
       neither taken nor counted.
     - ``wide``, random runs with random ``WIDE_ENABLE``
   * - DR-22
     - ``NEIGHBORS`` written while pairing runs reaches rows of slots 0 and 1
       and rows of slot 2 at different edges, so one crossing mixes old and
       new values. Revision B also reads the origins one stage later.
     - medium
     - The interface lets ``NEIGHBORS``, ``HALF_MATCH`` and ``WIDE_ENABLE``
       change while pairing runs, with an 8-cycle span in which crossings may
       mix values, and allows the constants to change only while ``ENABLE`` is
       0.
     - Nothing covers it. The testbench changes these registers only between
       crossings far apart (verification notes, Known gaps).
   * - DR-23
     - Revision B adds wires across the band (frame sums, doubled gather), and
       the plan gave no routing evidence for it.
     - medium
     - Band crossings counted (686 nets at the east edge of channel B, base
       651) and the route closed with density 0.66 and a full global route
       (run record, Revision B routing).
     - layouts BP2 and BP4 routed without violations, sign-off ``routing`` in
       BR1 and BR2
   * - DR-24
     - "24 sums for each inner quarter and outer lane" read as if three outer
       quarters were kept per inner quarter, which would break ``NEIGHBORS``.
     - low
     - 24 adders, and the eight values with ``o = q`` pass the position
       unchanged.
     - ``wide``, random runs with random ``NEIGHBORS``
   * - DR-25
     - ``WIDE_WINDOW`` has no reset, but every constant without a reset had to
       be written before pairing, so software for the base broke the rule.
     - low
     - ``WIDE_WINDOW`` need only be written before ``WIDE_ENABLE`` is set.
     - base runs on revision B, which never write it
   * - DR-26
     - Whether ``ORIGIN`` is signed was not stated, and the two readings pair
       differently.
     - low
     - Unsigned, in the register map.
     - random runs
   * - DR-27
     - "Up to 126 per word" for ``TRUNCATED_COUNT`` is the 16-row figure.
     - low
     - ``8 NUM_ROWS - 2``, 94 with 12 rows.
     - ``wide`` (hand-counted truncation)
   * - DR-28
     - The plan did not say where revision B's settings and sign-off
       configuration live, and the register count of revision B did not add
       up from the plan.
     - low
     - The plan lists revision B's files and where its registers went.
     - Nothing covers it. The fix is text in the plan (Revision B).
   * - DR-29
     - The lane mask needs 8 flip-flops, 8 hold muxes, 8 readback gates, 2
       write-enable gates and an address decode, and its nets run 1.0 to
       1.65 mm west from the register block. A general cluster has one mux
       and one strong buffer, and the grid puts three to five of them near
       the block.
     - high
     - A register-block spare group sized from a trial of the lane mask on the
       base netlist (design plan, Spare cells). ``ID[7:0]`` comes from kept
       tie cells.
     - A1's layout stage on P12 (runs, Spare cells and revision A1), ``mask`` run, AR7
   * - DR-30
     - Spare flops with their clocks tied low are no sinks of the tree. Hung
       on built ``axi_clk`` leaves later, they would load a leaf and delay
       every register on it, and revision A1 may add no delay cell.
     - medium
     - The register-block flops are on ``axi_clk`` before the tree is built,
       so the tree balances them, and revision A1 rewires only their data and
       reset pins.
     - clock report and ``clocks`` check of R12 and AR7 (the group's flops among the ``axi_clk`` registers)
   * - DR-31
     - ``make signoff`` rebuilds the base, and revision A1's frozen check
       compares with that rebuild. After a later flow change the rebuilt base
       can differ from the released one while A1's check still passes.
     - medium
     - The released base DEF's digest is committed (``eco/a1_base.sha256``),
       and A1's layout stage stops on a different base.
     - ``released_base_changed`` fault of AR7, and the stage stopping on a base moved by one unit (runs, Spare cells and revision A1)
   * - DR-32
     - Spare flops outside the chains would leave the mask register
       unscanned, and its hold muxes, lane gates and readback without
       stuck-at coverage.
     - low
     - The register-block flops are scan flops stitched into the ``axi_clk``
       chain in the base, and revision A1 leaves the chains as they are.
     - ``make scan-shift`` on A1's netlist, chain 7 of 265 flops

Findings on the implementation
------------------------------

A reading of the repository before the final sign-off runs found eight faults
in the flow, the testbench and the documents. Each is fixed or covered as
below.

.. list-table::
   :header-rows: 1
   :widths: 7 37 38 18

   * - id
     - finding
     - fix
     - covered by
   * - IF-1
     - The clock tree script passed the layout tool's own skew option, which
       is not OpenROAD's.
     - The option comes from a hook with the tool's files, and the script
       keeps to OpenROAD's options.
     - P6 rebuilt to the same DEF as P5
   * - IF-2
     - An open tool ran the placement check from the Makefile, and drew the
       pictures and ran the floorplan checks, with no failure of the layout
       tool shown.
     - The layout tool runs every layout check. The pictures and the routed
       extraction stay with OpenROAD, and the tools' notes say what the
       layout tool failed at there.
     - the checks of ``make signoff`` in the release run
   * - IF-3
     - Revision B's mutant on the test-mode input of the reset bypass mux
       survived.
     - Resets asserted with ``test_mode`` high (verification notes,
       Testbench checks).
     - ``resets``, mutants check of BR4
   * - IF-4
     - The two drop counters were checked only as a sum.
     - Each has its own range from the model.
     - ``workload``, ``output``, ``bx_zero``
   * - IF-5
     - Register writes while pairing runs were specified and not tested.
     - A sweep of writes around reads, old or new values in the span.
     - ``registers``, ``wide``
   * - IF-6
     - The interface said stale records drop without waiting, and the RTL
       idles the output one cycle for each.
     - The interface states the RTL's behaviour and its reason.
     - ``output`` (idle cycles bounded by the stale drops)
   * - IF-7
     - Two branches of the pair queue were never reached.
     - The design plan (Pair output) shows that no input reaches them, and
       the testbench checks the order that the argument implies.
     - every run; coverage lists the two lines
   * - IF-8
     - The README quoted the base from R5 and revision B from BR2, on
       different commits.
     - Every figure of the README comes from the release run, on one commit.
     - R7 and BR4 (runs, Release 1.0)

Findings on release 1.0
-----------------------

A reading of release 1.0 found six gaps, taken up in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 7 37 38 18

   * - id
     - finding
     - fix
     - covered by
   * - RF-1
     - The scan capture mode (``scan_en`` low, ``test_mode`` high, both
       clocks at 40 ns in phase) was not timed.
     - A mode of every sign-off configuration, with its own constraints.
     - ``capture`` mode in R12, BR11 and AR7, and on release 1.0's layouts in a run of the timing checks
   * - RF-2
     - The project's equivalence proof of the final netlists ran by hand
       after the release run.
     - ``make signoff`` runs it on every level's final netlist.
     - ``make equivalence-final`` in the release run, every level EQUIVALENT
   * - RF-3
     - The timing models' hold arcs read up to 0.05 ns below sign-off, and
       no stub-lane arc was compared.
     - The models are derated and held against the session's port paths,
       and every port group is compared at every corner (integration notes,
       Timing views against sign-off).
     - ``scripts/compare_arcs.py`` on the three hand-offs of release run pass 6 (R13, AR8, BR15): 0 optimistic arcs, with a guard of 5 ps for the layout tool's timer reading ``pair_data[12]`` 2.6 ps later than sign-off (runs, Release 1.1)
   * - RF-4
     - The ``clk`` tree inserts 3.73 ns (base) and 3.98 ns (revision B) at
       ss, and a trunk from the south port was proposed to cut it.
     - Trunks of placed buffers were tried and none beat the stock tree,
       because the levels wait for the clock gates' subtrees rather than
       carry the clock (runs, Clock trunk for clk). The stock tree stays.
     - runs, Clock trunk for clk
   * - RF-5
     - The base's ECO stage did not time the shift-mode reset paths with
       ``test_mode`` high, while revision B's did.
     - The base's ECO stage judges and repairs them as revision B's does.
       The base keeps a setup margin of 0.10 ns for its metal revisions;
       revision B repairs only failing setup, since the margin's repair
       lost 0.46 ns on BP12 (runs, Release 1.1).
     - ECO stages of P12 and BP13, shift mode in R12 and BR11
   * - RF-6
     - A rebuild gave the release DEF byte for byte and a GDS of other bytes,
       so a GDS digest could not be checked.
     - The merge writes no time stamps, a fixed library name and no context
       records.
     - three merges of one DEF gave one digest (integration notes, Hand-off views)
