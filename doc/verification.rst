Verification
============

The stub-pair filter is verified against the interface document by a
self-checking testbench with its reference model, and its netlists and layout
are judged by the sign-off command. We keep a few checks of our own for what
sign-off leaves out. They follow the scan chains through a shift, look for
unknown values at the control outputs after reset, and report the two clock
trees side by side.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 38 32

   * - check
     - make target
     - what it checks
     - what it leaves out
   * - testbench
     - ``signoff-bench``
     - the twelve runs of the testbench on the RTL under sign-off, each
       against the reference model, with the design description and the
       locked limits
     - netlists, scan, coverage and mutants, which the full sign-off run
       covers
   * - floorplan
     - ``check-floorplan``
     - utilization, bank columns, orientation and port sides, keep-outs and
       routing strips, pin edges, layers and bit order, the chains as wired
       against the chain file and their clocks, routing layers
     - anything that needs a simulation or a timer
   * - placement
     - ``check-placed``
     - every macro inside the core, on the manufacturing grid, fixed and
       clear of the others, and every supply pin on a supply net of its kind
     - the power grid itself and its IR drop
   * - scan shift
     - ``scan-shift``
     - all eight chains shift on the layout netlist, each returns its pattern
       after exactly its length, and each chain runs on its own clock alone
     - shift timing, capture, fault coverage, cell delays
   * - four-state reset
     - ``xprop``
     - no control output is unknown from reset on, through idle cycles and
       light traffic, in the RTL and in the layout netlist
     - data outputs, each reset alone, other start states, scan mode
   * - clock trees
     - ``clock-report``
     - insertion delay and skew of ``clk`` and ``axi_clk`` at the slow and
       fast corners, and the gap between their mean arrivals
     - any limit, extracted parasitics, the clock pins of the banks and clock
       gates

Shift timing, hold in every mode and the skew at the port registers are
sign-off's. Our checks never stand in for those.

The scan shift and reset checks run in the simulator with the kit's cell
models in their functional form, without delays, and with the SRAM's own
model. They read ``build/pnr/6_final.v`` once it exists and
``build/pnr/3_place.v`` before that (``DFT_NETLIST`` selects another).
Nothing here starts a layout stage. A missing or stale input fails the check.
Every run leaves its log in ``build/dft``.

Scan shift
----------

The chain file that placement writes (``build/pnr/scan_chains.txt``) gives
each chain's clock, length and flops. ``scripts/scan_chain_table.tcl`` turns
it into an include for ``tests/scan_shift_tb.sv`` and fails on any line that
it cannot read, a missing chain or a length that does not match the flops
listed. The target also refuses a chain file newer than the netlist, since
placement writes the chain file before its netlist.

The testbench holds ``scan_en`` and ``test_mode`` high and both reset pins
high, and runs both clocks at 40 ns with ``axi_clk`` rising with ``clk``.
Note that ``scan_en`` is also the test enable of every clock gate, so the
registers behind a gate shift only through it. Each chain gets its own
pattern, a walking one and a walking zero in 8-bit frames (128 bits) followed
by a 16-bit LFSR seeded by the chain number.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - phase
     - cycles
     - clocks
   * - fill
     - longest chain + 64
     - both
   * - core alone
     - 64
     - ``clk``
   * - register side alone
     - 64
     - ``axi_clk``
   * - empty
     - longest chain + 16
     - both

Once a chain has shifted as many times as it has flops, ``scan_out`` must
show in every cycle the bit that went in exactly that many shifts earlier.
While one clock is stopped the chains are full, so a flop on the wrong clock
drops or repeats a bit that is checked later. The testbench prints a pass or
fail line for every chain, and the run passes only when all eight pass with
more than their length plus 128 bits checked.

Four-state reset check
----------------------

``tests/xprop_tb.sv`` runs twice in four-state mode from an all-unknown start,
on the RTL with the kit's SRAM and clock gate models and on the layout
netlist. ``scan_en`` and ``test_mode`` stay low. Both clocks run as in
function (12.5 ns and 25 ns).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - stimulus
   * - reset
     - both resets low for 8 ``clk`` cycles
   * - release
     - 8 cycles, until the slave raises its readies
   * - idle
     - 48 cycles, ``pair_ready`` low for the first 32
   * - bring-up
     - ``bx_zero``, reads of ``ID`` and ``STATUS``, every constant written,
       a write to a spare address (SLVERR), ``CONTROL`` enabled with ring
       offset 4
   * - traffic
     - six crossings with a matching inner and outer stub of quarter 0 and an
       unmatched inner stub of quarter 1, ``pair_ready`` low for 40 cycles
       and then random for 40, reads of two counters
   * - idle
     - 64 cycles

The check is armed from the fourth ``clk`` cycle of reset, when both domains
have seen two edges of their clock. From then on ``pair_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``,
``s_axi_rvalid``, ``s_axi_bresp``, ``s_axi_rresp`` and each bit of
``scan_out`` are sampled in the middle of every ``clk`` cycle. The run fails
on any unknown or floating value, on an AXI transfer that is not answered
within 64 ``axi_clk`` cycles or gets the wrong response, and when no pair
leaves the block. It prints, for each output, the number of cycles in which
it was unknown and the first and last of them.

In the netlist each ``scan_out`` bit is its chain's last flop ANDed with
``scan_en``, so it is low outside shift even where that flop has no reset.
Before the gate was added, chains 4 and 7 ended on registers without reset
and the check failed on ``scan_out[4]`` and ``scan_out[7]``.

Clock tree report
-----------------

``scripts/clock_report.tcl`` reads a layout database or a DEF
(``CLOCK_LAYOUT``, by default ``build/pnr/6_final.odb`` once it exists and
``build/pnr/4_cts.odb`` before that) with ``constraints/func.sdc``
(``CLOCK_SDC``) and the platform's layer resistance and capacitance. Clocks
are propagated, parasitics are estimated from placement, and the derates are
removed so that the figures are plain insertion delays. For each clock and
corner it gives the number of registers and the least, mean and greatest
arrival of the rising edge at their clock pins, with the skew as the spread
between the least and greatest. The banks and the clock gates are left out.
The last lines give the mean of ``clk`` less the mean of ``axi_clk`` at each
corner.

The report judges no limit. It fails when the layout cannot be read, when a
clock reaches no register, when a register takes neither clock, and when an
arrival cannot be read. The make target runs it in the layout tool on its own
database. OpenROAD runs the same script on a DEF, but it estimates the tree
differently (about 0.4 ns later on the mean of ``clk`` at the slow corner of
one placement), so we compare figures from one tool only.

Seen to fail
------------

Every check of ours has been run on a faulty input. ``make dft-faults``
writes the copies into ``build/dft/faults``, and the comments of
``tools/dft.mk`` give the command for each.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - fault
     - target
     - outcome
   * - chain 3 cut, so that one flop is left out
     - ``scan-shift``
     - chain 3 fails with 637 of 1406 bits wrong, the other seven pass
   * - test enable of one row's clock gate tied low
     - ``scan-shift``
     - chain 1 fails with every bit unknown, the other seven pass
   * - ``pair_valid`` register without reset, in the netlist and in the RTL
     - ``xprop``
     - ``pair_valid`` is unknown from reset until ``pair_ready`` first rises
   * - database missing
     - ``clock-report``
     - the report cannot read the file and fails
   * - ``axi_clk`` defined on the ``bx_zero`` port
     - ``clock-report``
     - ``axi_clk`` reaches no register and the report fails

Mutant draws
------------

Sign-off draws its mutants from the text of each expression, and the
default draw is caught in full (30 of 30, and 20 of 20 in control logic). We
also ran two other draws (``--seed 3`` and ``--seed 5``) with
``--only bench,coverage,mutants``. They found two gaps in the testbench, which
now has a check for each:

* With ``pair_ready`` high, a later pair of a crossing must leave in the cycle
  after the one before it, unless a pair of another crossing comes between. A
  mutant that sent such records through the queue put a one-cycle gap
  between them. The scoreboard now checks the spacing, except after a stall,
  after a dropped pair, in an uncertain window, and within 64 cycles of a
  stall longer than 16 cycles, where stale drops leave gaps.
* The ``slots`` run has a sweep of about 170 crossings whose flag patterns
  reach each node of the selector's scan count, because random traffic did
  not place single flags on rows 5 and 6 below a scan start of 8 to 11 with a
  third flagged row.

The ``--seed 3`` draw still catches 25 of 30, one short of its bar. The five
survivors cannot change any output, and sign-off's prover gave up on each
within its time limit. A side-by-side simulation of each with the RTL over
all twelve runs showed no output difference in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no output shows it
   * - ``pairing_row.sv:120``, row 9, bit 7 of ``frame_high[1]`` stuck at 0
       in ``frame_high >= 0``
     - a signed compare with 0 reads only the sign bit
   * - ``pairing_row.sv:119``, row 5, bit 4 of ``frame_low[1]`` inverted in
       ``frame_low <= FRAME_MAX``
     - a 15-bit compare with 2047 reads only bits 14 to 11
   * - ``sram_256x32.sv:22``, bank 0, write enable stuck on
     - the write command registers load only when a stub is accepted, so
       the extra writes rewrite the last stub in place, and every slot is
       written by a real command before its count marks it occupied
   * - ``match_selector.sv:105``, ``high_full`` without reset
     - a stale value clears within two phase-1 cycles of the reset release
       and only clocks data registers that every crossing reloads before
       its records form
   * - ``stub_bank.sv:45``, bank 7, ``start`` stuck at 1 in the fetch count
     - it differs only after a cycle with no fetch or with ``ring_clear``
       high, and the clear has emptied every row before the spurious word
       is broadcast

Known gaps
----------

* Branches in ``pair_queue`` at lines 164 and 176 are never reached. They
  take a crossing's first record when it arrives as the second record of a
  cycle.
* ``QUEUE_DROP_COUNT`` and ``STALE_DROP_COUNT`` are checked only as a sum.
* First-pair latency after a 16-cycle stall reaches 15 cycles. The bench
  prints it and does not check it, because the 14-cycle limit is stated with
  ``pair_ready`` high.
* The selector's scan count has nodes 16 positions apart that no input can
  exercise, since flagged rows always lie within 12 positions. Mutants drawn
  there will survive in the same way.
* After a stall longer than the permitted 16 cycles, the queue drops a stale
  record at its head in a cycle in which it sends nothing, so the output
  idles one cycle for each stale record while valid records wait. The
  interface document asks that stale records be dropped without waiting for
  the output. This is outside the permitted stall, and the RTL, frozen, is
  unchanged.
* ``NEIGHBORS``, ``HALF_MATCH`` and ``WIDE_ENABLE`` written while pairing runs
  are not tested. The interface allows an 8-cycle span in which crossings mix
  old and new values, and the testbench changes these registers only between
  crossings that lie further apart.
* The backlog sweep below runs in revision B's testbench only. The base
  testbench already uses sign-off's 12 runs, and the base RTL's queue and slot
  are unchanged in revision B.

* In revision B, a mutant that holds ``axi_rst_n`` at 1 on the test-mode
  input of the reset bypass mux survives (run BR2), because no testbench run
  asserts a reset with ``test_mode`` high. A run that does is still to be
  written.

Revision B
----------

Revision B's model and testbench are the base's with ``eco/revb_bench.patch``
applied, and the four-state reset check writes its refused transfer to a spare
address of both revisions (``eco/revb_tests.patch``).

* The model gives both windows and the wide-only flag, packs the pair word
  itself from the interface table, and returns to the base revision with
  ``+base_revision``. The model check adds edge cases for each sign of the
  bend and zero.
* Every random run programs a random ``WIDE_WINDOW`` and ``WIDE_ENABLE`` and
  aims 40% of its matching outer stubs at the wide-only band or just past its
  far edge. Bit 47 of every pair word is compared.
* The ``wide`` run sweeps ten edge kinds, three bend signs and both enable
  values (60 cells, each hit), covers extras up to 1,279 at the frame edges,
  counts truncation by hand with the enable set and clear, and toggles the
  enable between crossings.
* The ``latency`` run adds a sweep of 1,280 cases that fill the pair queue to
  every depth from 0 to 16 with ``pair_ready`` high and then present a
  crossing whose only pick is in word 1 followed by one whose first pick is in
  word 0. The worst first-pair latency is 12 cycles. A copy of the queue in
  which the queue always goes before the slot fails it with 15 to 18 cycles.
* Sign-off takes at most 12 runs, so revision B's list runs ``wide`` in place
  of ``random +seed=4``, which ``make revb-sim`` still runs.

On the base RTL the patched testbench passes every base run with
``+base_revision``. Without it, ``wide`` and ``registers`` fail, as they must.
