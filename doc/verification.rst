Verification
============

The stub-pair filter is verified against the interface document by a
self-checking testbench with its reference model, and its netlists and layout
are judged by the sign-off command. We keep a few checks of our own for what
sign-off leaves out. They follow the scan chains through a shift, look for
unknown values at the control outputs after reset, report the two clock
trees side by side, and compare the clock of each SRAM bank's read register
with the bank's own.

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
   * - SRAM input slew
     - ``check-sram-slew``
     - the worst slew at ss at the input pins of every bank, in groups by
       pin name, against the 0.5 ns that the flow holds them to, on the ECO
       stage's layout (``7_eco.def``) with its slow parasitics
     - the fast and typical corners
   * - SRAM read hold
     - ``check-sram-hold``
     - at ss and ff, the read registers of every bank clocked at most 1 ns
       after the bank's ``clk1``, on the ECO stage's layout
     - the data path from ``dout1`` and the register's own hold time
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

SRAM read hold
--------------

Each bank's read register (``read_data``) runs on the bank's data clock, the
output of its clock gate ``u_data_gate``, and takes ``dout1`` at the rising
edge of ``clk`` that also clocks port 1 of the macro. The macro's Verilog
model makes ``dout1`` unknown a short time (``T_HOLD``) after every rising
edge of ``clk1``, while its Liberty view gives ``dout1`` only a falling-edge
arc from ``clk1``. The timer therefore checks hold on this path only against
the earlier rising edge, with about 6 ns of slack, and no constraint bounds
how much later than ``clk1`` the register's clock may arrive.

``make check-sram-hold`` sets that bound. It reads the ECO stage's layout
(``7_eco.def``) with ``constraints/func.sdc`` and propagated clocks, at ss with
``parasitics/7_eco/slow.spef`` and at ff with ``fast.spef``, one corner in each
session. For every bank it compares the latest arrival of the rising edge at
the clock pins of the read registers with the earliest arrival at the macro's
``clk1``, and fails when the difference is above the margin. The constraints'
5% derates stay on, so the registers are taken late and ``clk1`` early, and no
credit is given for the part of the tree that both share. The delay from
``dout1`` to the register and the register's own hold time are not counted
either.

The margin is 1 ns, the model's ``T_HOLD`` of one time unit under the
simulator's 1 ns unit. It is the only output hold that the kit states for the
macro, and the model's own source calls it arbitrary. The Liberty view, which
changes ``dout1`` only after the falling edge, gives no figure to compare. The
read registers are clocked 0.1 to 0.7 ns after ``clk1`` (table below), so the
capture relies on the macro holding ``dout1`` that long after the rising edge,
which no characterized view of the macro confirms. A check with no margin fails
every bank.

The registers are found by name: the bank's path, ``read_data``, the bit and
the suffix that synthesis adds. Synthesis removes the registers of bits that
nothing reads, so the outer banks 4 to 7 keep 24 of their 32 (bits 1 to 4 and
17 to 20 go). The check therefore wants a register for every bit of ``dout1``
that drives a load and none for a bit that drives nothing. It also fails when
the layout has other than eight banks, when a ``clk1`` pin is missing, when a
register takes another clock than its bank's ``clk1`` or has no arrival, and
when a file cannot be read.

On the base layout P17 (``7_eco.def``, sha256 712ee652...), in the release
run of release 1.2 on commit 0355cc0 (runs, Release 1.2, pass 4), every
bank's read registers are clocked after its ``clk1``, within the margin. The
ECO stage has put a delay buffer ahead of ``clk1`` of banks 2 and 3, whose
registers lagged by 1.002 and 0.995 ns at ss before it (design plan, Timing
budgets):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - bank
     - ``clk1`` at ss (ns)
     - register at ss (ns)
     - difference at ss (ns)
     - difference at ff (ns)
   * - 0
     - 3.603
     - 4.266
     - +0.663
     - +0.209
   * - 1
     - 3.603
     - 4.096
     - +0.493
     - +0.176
   * - 2
     - 3.966
     - 4.626
     - +0.659
     - +0.218
   * - 3
     - 3.957
     - 4.619
     - +0.663
     - +0.223
   * - 4
     - 3.735
     - 4.221
     - +0.486
     - +0.169
   * - 5
     - 3.735
     - 4.062
     - +0.327
     - +0.104
   * - 6
     - 3.619
     - 4.023
     - +0.404
     - +0.143
   * - 7
     - 3.619
     - 4.025
     - +0.406
     - +0.141

In the same run, revision A1's layout AP21, made by the metal stage on P17,
read each bank within 6 ps of the base (worst banks +0.663 ns at ss and
+0.223 ns at ff), and revision B's BP18 had worst banks of +0.664 ns at ss
and +0.215 ns at ff.

The fault ``sram_read_clock_late`` of each sign-off configuration multiplies by
100 the capacitance of the clock net into ``read_data[0]`` of bank 0 in the
slow parasitics. On the base layout of commit 9301bb1 it moved bank 0 from
+0.564 ns to +1.715 ns at ss, and the check failed with ``check_sram_hold:
FAIL at ss_100C_1v60``.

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
``--only bench,coverage,mutants``. They found three gaps in the testbench,
which now has a check for each:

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
* A crossing's first record waiting in the slot must go ahead of its queued
  records also when the queue has the turn. In the ``--seed 5`` draw, the
  compare that marks a queued record as one that waits for the slot
  (``pair_queue.sv:202``, inverted) was caught only by ``random +seed=4``,
  which is not in sign-off's list. The ``output`` run now fills the
  output buffer behind a stall of 16 cycles with the last record from the
  slot, so that the queue has the next turn while a first record waits in the
  slot and a word 1 record of its crossing in the queue.

The ``--seed 3`` draw catches 25 to 27 of 30, against a bar of 26, as its
prover settles more or fewer of the survivors below within its time limit.
On the present sources one run gave the first five as survivors, and another
proved the two ``pairing_row`` mutants equivalent, set the ``high_full``
mutant aside and drew the ``broadcast_occupied`` mutant in its place. None of
them can change any output. A side-by-side simulation of each of the first
five with the RTL over all twelve runs showed no output difference in any
cycle.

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
   * - ``match_selector.sv:106``, ``high_full`` without reset
     - a stale value clears within two phase-1 cycles of the reset release
       and only clocks data registers that every crossing reloads before
       its records form
   * - ``stub_bank.sv:45``, bank 7, ``start`` stuck at 1 in the fetch count
     - it differs only after a cycle with no fetch or with ``ring_clear``
       high, and the clear has emptied every row before the spurious word
       is broadcast
   * - ``stub_pair_filter.sv:586``, ``broadcast_occupied`` without reset
     - ``ring_clear`` is high through the core reset, so the register is
       cleared at the first edge of ``clk`` in reset, and the clock runs
       while either reset is applied

Testbench checks
----------------

The checks below hold the drop counters, writes while pairing runs, stale
records, the reset bypass and the first record to the interface document.
Each was run once on a faulty copy of the RTL in a build folder (not kept),
in the four-state runs of ``make sim`` with the copy's files in
``RTL_FILES``, and the outcome is given with it. The testbench's own
consistency checks that come with them (a pair taken before its record is
counted as formed, a write that catches other than four reads in its span,
two writes that reach one read, a counter read that comes after the stall's
end, a reset pin that does not fall, a change of the read schedule that finds
fewer than nine records waiting) were each seen to fail on a copy of the
testbench changed to break them. The figures come from sign-off's bench check
on the present RTL (``--only bench,coverage,mutants``: all twelve runs pass,
coverage passes, and the mutants are caught 30 of 30 and 20 of 20), whose runs
print the same counts as both simulators in ``make sim``.

Drop counters
~~~~~~~~~~~~~

``QUEUE_DROP_COUNT`` and ``STALE_DROP_COUNT`` are each held to a range that
the scoreboard works out pair by pair, besides their sum. A missing pair can
have been dropped by a full queue only if at least 16 records formed before it
had not yet left when it was formed, since the slot, the lane and the output
buffer hold the others. It can have been dropped as stale only if it had not
left by cycle 128 of its read, the first cycle in which its record is stale
whatever ``RING_OFFSET``, the alignment or ``ENABLE`` have done since. The
bench takes that cycle as exact. A record is known to have left once it is
taken, once a later pair of its read is taken, or once a queued record formed
after it is taken (two of them for a first record, which may wait in the slot
and take its turn in between). Records are counted as formed in cycle 8 of
their read for word 0 and cycle 9 for word 1, and the bench fails if a pair is
taken before then. A pair that only one rule admits counts toward both bounds
of that counter, and one that both admit toward the upper bounds of both. A
pair that neither rule admits fails the run, unless its read has two
predictions or is uncertain (near a misaligned ``bx_zero``, a change of
``ENABLE`` or a register-side reset). The
record of an uncertain read may never have formed, so its missing pair counts
only toward the upper bound of each rule that admits it.

Every counter check applies it. In sign-off's runs the ``workload`` run
predicts 2,385 queue drops and no stale drop exactly, the ``latency`` run 131
and none, the ``output`` run's stale case below no queue drop and 10 stale
drops, and 63 of the 68 checks over the twelve runs have a single value for
each counter.
Copies of the queue that count stale drops as queue drops, or queue drops as
stale drops, keep the sum and fail: the first in ``output`` and ``schedule``
(a stale drop counted where no queue drop may be), the second in ``workload``
(2,385 stale drops where none may be) and ``output``.

Writes while pairing runs
~~~~~~~~~~~~~~~~~~~~~~~~~

A write of ``NEIGHBORS`` or ``HALF_MATCH`` (revision B: ``WIDE_ENABLE`` too)
while pairing runs reaches the core at the edge that takes it. The bench keeps
the stubs of the last eight reads. A read whose cycle 0 lies in the 8 cycles
before that edge gets a second prediction with the new value, and must give
the pairs of one of the two. A later read that the model had already predicted
is predicted again with the new value, and the reads after it follow the new
value anyway. ``TRUNCATED_COUNT`` takes the range of the two.

The ``registers`` run writes each value of each register over a stream of
sixteen crossings, one read every crossing, on both parities of the read
against the write edge (a misaligned ``bx_zero`` moves the reads by one
cycle). Each crossing has one inner stub and, in word 0, outer stubs that tell
the old value from the new: for ``NEIGHBORS`` one in the inner stub's quarter
and one in the next, with one diagonal of the mask before the write and the
next diagonal after, and for ``HALF_MATCH`` two in the inner stub's quarter,
one in the other sensor half. Each write catches four reads in its span and
one after it, or the run fails. In sign-off's runs the 32 reads in spans gave
the old value's pairs 18 times and the new value's 14 times. A copy in which
``NEIGHBORS`` and ``HALF_MATCH`` reach the rows ten cycles late fails
``registers`` at the first read after a span, which gives the old value's
pair.

Stale records after a long stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface document (Pair output) now says what the RTL does: a stale
record at the head of the queue is dropped in a cycle in which the queue sends
nothing, so the output can idle one cycle for each while valid records wait
behind it. It had asked that stale records be dropped without costing the
output anything. The RTL is frozen, the case lies beyond the permitted stall,
and the queue sends from a head register that is loaded once a cycle, so the
document follows the RTL.

The ``output`` run's stale case holds four crossings of four picks and, 45
crossings later, three of two picks behind ``pair_ready`` held low from cycle
9 of the first read for 121 cycles, until the old records have aged past 64
crossings and the young ones have not. ``STALE_DROP_COUNT`` is read at an edge
before the stall ends and again after the young pairs have left. The cycles
with ``pair_valid`` low between the end of the stall and the last young pair
may not outnumber the stale drops between the two reads. In sign-off's runs 10
stale records are dropped after the stall and ``pair_valid`` is low in 5
cycles. A copy of the queue that takes two cycles for each stale record at its
head fails it with 14 cycles for 10 drops.

Changes of the read schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record ages from its own read. Clearing ``ENABLE``, a new ``RING_OFFSET``,
the register-side reset and a misaligned ``bx_zero`` all change which crossing
is read next, but none of them may make a waiting record stale early. A stub
presented with a misaligned ``bx_zero`` is stored by the new alignment and
read with the next read of its crossing. The ``schedule`` run holds the block
to both in the cases below, 7,832 cycles in all. ``+case=NAME`` runs only the
cases whose names begin with NAME. Each case checks its exact pair count and
both drop counters, on top of the scoreboard. Sign-off's list of the base runs
it in place of ``random +seed=4``, which ``make sim`` still runs.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - case
     - stimulus
     - expected
   * - ``disable``
     - ring offset 8 with ``HALF_MATCH``, six crossings two apart, each of an
       inner stub on lane 0 and two matching outer stubs on lane 4, read while
       ``pair_ready`` is high one cycle in 17. About 20 cycles after the last
       read, with 10 records waiting, ``CONTROL`` is written 0x0802 and then
       0x4402 (``ENABLE`` cleared, then offset 68), and ``pair_ready`` stays
       high from then on.
     - all 12 pairs, no drop
   * - ``axi_reset``
     - as ``disable``, with ``axi_rst_n`` low for 6 cycles in place of the
       writes (11 records waiting)
     - all 12 pairs, no drop
   * - ``pulse_40`` to ``pulse_110``
     - as ``disable``, with the reads 27 to 17 crossings before a misaligned
       ``bx_zero`` in phase 0 of crossing 40, 60, 64, 70, 90 or 110, and
       ``pair_ready`` high from the pulse on (10 records waiting)
     - all 12 pairs, no drop
   * - ``stale_cycle_R_even``, ``stale_cycle_R_odd``
     - five records fill the output buffer behind ``pair_ready`` held low, and
       a later crossing's two records wait in the slot and at the head of the
       queue until ``pair_ready`` rises in cycle R (125 to 127) of their read,
       on both parities of cycle 0
     - the slot's record leaves if it can reach the lane (cycle R + 1) before
       cycle 128, the queue's (cycle R + 2) likewise, and the others are
       counted stale
   * - ``same_cycle_offsetR_ageA``
     - offset R (4, 6, 8, 10), an inner stub on lane 1 and an outer stub on
       lane 6 of age A (0, 1, 2) under the new alignment, so for crossing 0,
       127 or 126, both with a misaligned ``bx_zero`` in phase 0 of crossing
       R - A, where the read that the pulse cuts short is of that crossing
     - one pair (inner quarter 1, outer quarter 2, pT 255), and
       ``MISALIGN_COUNT`` 1 with every other counter 0

The ``stale_cycle`` cases count on the output buffer freeing an entry in the
cycle after a transfer, so the slot's record reaches the lane one cycle after
``pair_ready`` rises and the queue's, which goes after the slot's, one cycle
later.

The run was seen to fail on these copies of the RTL:

* A queue that judges a record's age by the crossing being read, which it
  takes as the crossing counter less the present ``RING_OFFSET``, fails
  ``disable`` and ``axi_reset`` with 7 of 12 pairs and 5 stale drops, and
  ``pulse_40`` to ``pulse_70`` with 3 or 4 stale drops. ``pulse_90`` and
  ``pulse_110`` pass on it, since none of their waiting records then looks
  64 crossings old. The scoreboard's check of pairs that no rule admits also
  fails ``bx_zero`` on it.
* A sequencer that lets the outer fetch of a read fetched in the cycle of a
  misaligned ``bx_zero`` go ahead fails every ``same_cycle`` case with no
  pair and no counter moved but ``MISALIGN_COUNT``.
* Records dated a cycle early (``SELECT_CYCLE`` 7) fail
  ``stale_cycle_125_even``, and a cycle late (5) ``stale_cycle_126_even``.
  Bit 0 of the date stuck at 0 in the selector's pick register fails
  ``stale_cycle_125_odd``, and in the slot alone ``stale_cycle_126_odd``,
  where the slot's record is dropped and the queue's leaves in its place.
  Bit 7 of the cycle count stuck at 0 fails ``schedule`` and ``output`` with
  pairs that no rule admits.

Resets with test_mode high
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``resets`` run asserts each reset with ``test_mode`` high. The core reset
comes in mid-traffic with a pair on the port: ``pair_valid`` falls in the next
cycle, ``STATUS.CORE_RESET`` reads 1, a counter read gets SLVERR, the
configuration reads back unchanged, and after the release a ``bx_zero`` in
the next cycle aligns the block, whose ring, queue and counters then hold
nothing from before. The register-side reset comes in mid-traffic with
``HALF_MATCH`` and a neighbor mask set, a write response and a read response
waiting and a write address held without its data: all three transfers are
lost, the readies are low and no transfer is taken while the pin is low,
``CONTROL`` and ``NEIGHBORS`` (revision B: ``WIDE_CONTROL``) read their reset
values afterwards, the constants (revision B: ``WIDE_WINDOW``) keep theirs,
pairing stays off until ``CONTROL`` is written, and transfers held through the
reset are taken at the second register edge after the release. A copy whose
register-side bypass holds the pin high with ``test_mode`` high fails
``resets`` with the readies high during the reset.

First record and scan order
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two branches of ``pair_queue`` that take a crossing's first record from
the second record of a cycle (lines 170 and 182) cannot be reached, and the
design plan (Pair output) gives the reason and lists the logic that serves no
case. Sign-off refuses a testbench that reaches into the design or binds to
it, so the testbench holds the ports to what the reason implies, in every run:
a pair that leaves after a later pick of its crossing fails the run, and a
crossing's first pick, which takes the priority slot, with a message of its
own. A copy of the selector that marks the second record of a cycle as its
crossing's first when the cycle has two fails ``slots`` and ``latency`` with
that message, first pick after the second.

Known gaps
----------

* The requirement of at most 14 cycles from a crossing's read to its first
  pair without back-pressure is missed for crossings read after a
  ``pair_ready`` stall while the output buffer is still full. The head
  register and the four entries fill during the stall, and while the queue
  holds records the lane refills one entry for each pop, so the slot's record
  waits behind four others: 15 cycles for a first pick in word 0, 16 in word
  1, and two more for each queued record ahead of a first record that finds
  the slot taken (interface document, Pair output). The bench prints this
  latency as ``latency_after_stall_cycles`` (15 at most in its runs) and
  checks 14 cycles only for crossings read after the output has been idle
  since the last stall.
* The model clears a counter written at the ``axi_clk`` edge at which the
  register side enters reset, where the RTL does not (interface document,
  Resets). No run writes a counter at that edge.
* The selector's scan count has nodes 16 positions apart that no input can
  exercise, since flagged rows always lie within 12 positions. Mutants drawn
  there will survive in the same way.
* The drop counters are held to ranges, which are wide where a missing pair
  may have gone either way: after the 160-cycle stall in ``output`` (72 queue
  drops against 0 to 78, 17 stale drops against 11 to 89) and around the
  misaligned pulses of ``bx_zero`` (no drop, against 0 to 70 queue drops and
  0 to 47 stale drops, since the reads near a pulse are uncertain). There a
  fault that moved some drops from one counter to the other would pass, and
  so would a pair of an uncertain read lost without being counted.
* Writes while pairing runs are tested on crossings with one row and one word,
  so a crossing gives the old value's pairs or the new value's. The interface
  also lets one crossing mix the two by rows or words, which no run produces
  and the bench could not predict. Random traffic writes these registers only
  while pairing is disabled or the ring has been read empty.
* The stale case counts every stale drop after the stall against the cycles
  with ``pair_valid`` low, those dropped while the output buffer still empties
  included, which cost no cycle at the port. A queue that idled the output a
  cycle or two more than the interface allows would pass. The case is not
  repeated in random traffic, where the scoreboard skips the spacing check
  for 64 cycles after a long stall.
* The first-record check sees the ports only. A selector that put a first
  record in the second place in the right order would reach the two branches
  unchecked, and coverage still lists them as never reached.
* The backlog sweep below runs in revision B's testbench only. The base
  testbench already uses sign-off's 12 runs, and the base RTL's queue and slot
  are unchanged in revision B.
* Sign-off takes at most 12 runs, so each list leaves some runs to
  ``make sim`` alone (Changes of the read schedule, Revision B, Lane mask).
  Under sign-off, revision B's coverage and mutants see ``random +seed=1``
  alone of the random runs.
* The ``schedule`` run tests the changes of the read schedule at ring offset 8
  and the stub with a misaligned ``bx_zero`` at offsets 4 to 10 only. Its
  ``stale_cycle`` cases fail on a change of the output buffer's timing that
  the interface would allow.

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
* Sign-off takes at most 12 runs, so revision B's list runs ``wide``,
  ``mask`` and ``schedule`` in place of ``random +seed=2``, ``random +seed=4``
  and ``exact +seed=3``, which ``make revb-sim`` still runs.
* ``WIDE_ENABLE`` written while pairing runs is tested as ``NEIGHBORS`` is
  (Testbench checks, Writes while pairing runs): the ``registers`` run writes
  both of its values on both parities, over crossings with one outer stub in
  the base window and one in the wide-only band. In revision B's sign-off
  runs below, its 48 reads in spans gave the old value's pairs 26 times and
  the new value's 22 times. The bench no longer fails a
  read with wide-only compares within 16 cycles of a ``WIDE_ENABLE`` change.
  Random traffic still changes it only 20 cycles after the ring has been read
  empty, since a random crossing's rows could mix the two values.
* The ``resets`` run's register-side reset with ``test_mode`` high also
  checks that ``WIDE_CONTROL`` returns to 0 and ``WIDE_WINDOW`` keeps its
  value. The mutant that holds ``axi_rst_n`` at 1 on the test-mode input of
  the reset bypass mux, which survived BR2, is caught by ``resets`` when
  sign-off runs its checks ``lock,design,bench,mutants`` on revision B's
  present sources: all four pass, with 30 of 30 and 20 of 20 mutants caught.

On the base RTL the patched testbench passes every base run with
``+base_revision``. Without it, ``wide`` and ``registers`` fail, as they must.

Lane mask
---------

Revisions A1 and B have the lane mask of the interface document (Revision A1,
Lane mask). Their testbenches are the base's with ``eco/a1_bench.patch`` or
``eco/revb_bench.patch`` applied, and both add the ``mask`` run.

* The model drops a stub on a masked lane before it is judged, so the stub is
  neither stored nor counted late or excess.
* The bench predicts a write at the edge that takes it, after the model has
  judged the stubs of the cycle that ends at that edge. A write that changes
  the mask therefore takes those stubs back and judges them again with the new
  mask. The register-side reset does the same when it clears the mask.
* ``write_control`` writes bytes 0 and 1 alone, so it keeps the mask.
* The ``registers`` run expects ID 0x53504602 (A1) or 0x53504601 (B), and the
  mask in bits 23:16 after its all-ones write.
* Revision B's model returns to a ``CONTROL`` without the mask under
  ``+base_revision``, and the ``mask`` run then fails at once.

The ``mask`` run takes 5,440 cycles, 0.27 s in sign-off's bench and about 1 s
in the four-state simulator. Its traffic is light and ``pair_ready`` stays
high, so no pair may be lost, and every pair and counter is held to the model
as in the other runs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - part
     - stimulus and checks
   * - readback
     - ID and the reset value of ``CONTROL``, then writes with ``wstrb[2]``
       alone, without it, with bytes 0 and 1, with all four, with none and
       with byte 3 alone, each read back. Five refused writes (offset 0 or
       127, an offset change while enabled) keep the mask, and a read taken
       with a mask write returns the old mask.
   * - each lane alone
     - each lane masked in turn, with one crossing of five stubs and a late
       stub on the masked lane and on the other lane of its quarter, every
       position inside the other lane's windows. The crossing gives no pair,
       and ``LATE_COUNT`` and ``EXCESS_COUNT`` read 1 each. Then 12 crossings
       of random traffic.
   * - mid-crossing
     - a write taken at a planned edge E masks one lane or opens it again, for
       each lane and on both phases of a crossing (32 writes). The lane brings
       four stubs of one crossing in cycles E - 3 to E and late stubs in
       cycles E - 4 and E + 1. It must store the two stubs on its side of
       cycle E - 1, in slots 0 and 1, and count one late stub. The pairs with
       the other lane of the quarter show which two were stored.
   * - mid-traffic
     - 160 crossings of random traffic with 20% late and 10% excess stubs
       added, and a random mask every 2 to 24 cycles, written by the mask byte
       alone or with the bytes of ``ENABLE`` and the offset
   * - all eight lanes
     - 40 crossings with every lane masked give no pair and leave every
       counter at 0
   * - core reset
     - with lanes 0 and 7 masked, the mask reads back during and after the
       reset, and of three quarters presented in the first cycle taken after
       the release, only quarter 1 pairs
   * - register-side reset
     - a read and a mask write of ``CONTROL`` held through the reset are the
       first transfers taken, at the second register edge after the release,
       and the read returns 0x00004000. Pairing then runs with the new mask. A
       second reset, followed by a write of ``ENABLE`` and the offset alone,
       opens every lane.

Sign-off takes at most 12 runs. A1's list runs ``mask`` and ``schedule`` in
place of ``random +seed=2`` and ``random +seed=4``, and revision B's list is
given above. Both simulators still run the left-out runs in ``make sim`` of
each revision.

Sign-off's checks ``lock,design,bench,coverage,mutants`` pass on the patched
sources of both revisions. All 12 runs pass, coverage reaches 100% of the
lines and 99.1% of the branches in A1 and 99.2% in revision B (all but the two
``pair_queue`` branches above), and 30 of 30 and 20 of 20 mutants are caught.
No mutant of that draw lies in the mask logic, which the faults below exercise
instead.

The ``mask`` run was seen to fail on a copy of the A1 RTL for each fault below
(not kept), in the four-state simulator. The table gives the first check that
fired.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - first failure
   * - the base RTL with only the revision number changed
     - readback: ``CONTROL`` reads 0x00000800 after the mask byte is written
       (0x00A50800 expected)
   * - mask not cleared by the register-side reset
     - ``CONTROL`` reads unknown in bits 23:16 before its first write, and
       the read taken first after the reset gives 0x003C4000
   * - mask applied one cycle late
     - mid-crossing: a pair of the stub in cycle E - 1 on a lane just masked
       is no predicted pair
   * - mask read back in byte 3
     - readback: ``CONTROL`` reads 0xA5000800
   * - mask cleared by the core reset
     - ``CONTROL`` reads 0x00000801 during the core reset, and quarter 0
       pairs after it
   * - mask written whatever the strobes
     - readback: 0x005A0A02 after a write without ``wstrb[2]``
   * - mask written by a refused ``CONTROL`` write
     - readback: 0x005A0C02 after the refused writes
   * - masked stubs kept out of the ring but still judged
     - each lane alone: ``LATE_COUNT`` is 2 where 1 is expected

Known gaps of the mask tests:

* Pairing is off after a register-side reset until ``ENABLE`` is written, and
  the edge that sets ``ENABLE`` leaves stubs next to it uncertain. For the
  first write after that reset, the cycle from which the new mask applies is
  therefore checked by readback alone.
* With ``test_mode`` high the register-side reset clears the mask in the cycle
  in which the pin falls, and the model judges only that cycle again. The runs
  keep stubs away from that reset, as they do for ``ENABLE``.
* With the kit's model of the tie cells, which drives them through pull
  primitives, the two-state simulator of ``make sim`` drove only the first
  cell's high output (a revision number of 0xFF read 0x01), so A1's
  ``registers``, ``resets`` and ``mask`` runs failed there, on ``ID`` alone.
  The simulation now models the tie cell by two constant assignments, and
  ``make a1-sim-verilator`` then passed ``registers`` and ``mask``.
