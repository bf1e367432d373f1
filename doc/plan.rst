Stub-pair filter design plan
============================

The stub-pair filter reads the inner and outer pT modules of one double-stack
layer. Every bunch crossing it pairs their stubs and forwards only
curvature-consistent pairs to the uplink. It is one flat sky130hd block,
``stub_pair_filter``, with eight 256 x 32 SRAM banks, closed at 80 MHz at the
ss corner (1.60 V, 100 C). Revision B adds a displaced-track window in the same
outline.

What is visible at the ports and registers is specified in the interface
document (Interface of stub_pair_filter). This plan gives the structure, the
cycle table, the derived sizes, the floorplan and the clocking.

Data flow
---------

Stubs arrive on eight lanes at the west edge, one lane per phi quarter and
module. Each lane feeds a write combiner, which packs two stubs per 32-bit word
into its bank. A bank is a ring of 128 crossings with four stub slots each (two
words). A sequencer reads one crossing every two cycles from all eight banks.
The four inner banks load the pairing rows, and the four outer banks stream
their stubs past the rows on a broadcast bus. The match flags go to the
selector, which moves up to two pairs per cycle toward the arithmetic lane. The
lane turns each pair into a 48-bit word, which leaves at the east edge on
valid/ready.

The array follows the block-matching array of "A low power ASIC Design of a
FSBM Motion Estimator For H.264 AVC" (section 2) in three points. The inner stub
is stationary in its row, the outer stubs stream past, and registers that hold
no stub for the crossing at hand have their clock gated.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - unit
     - instances
     - function
   * - ``lane_input``
     - 8
     - pin register and carry register of one lane
   * - ``write_combiner``
     - 8
     - judges age and count, keeps the 128-entry count table, writes the bank
   * - ``stub_bank``
     - 8
     - ``sram_256x32`` with the read register at its pins
   * - ``crossing_sequencer``
     - 1
     - crossing counter and alignment, read schedule, occupancy fetch, ring emptying
   * - ``pairing_row``
     - 12
     - one inner stub, its window in four outer frames, eight compares per cycle
   * - ``match_selector``
     - 1
     - flag gather, first two picks, truncation count, record stage
   * - ``pair_queue``
     - 1
     - priority slot, 16-entry queue, issue on credit, 5-entry output buffer
   * - ``pair_arithmetic``
     - 1
     - crude pT and phi in two stages
   * - ``axi_lite_registers``
     - 1
     - AXI4-Lite slave, configuration, status, counters
   * - ``reset_synchronizer``, ``clock_gate``, ``sram_256x32``
     - 
     - wrappers of flip-flops, the kit's ``sdlclkp`` cell and the SRAM macro

``NUM_ROWS`` is 12, set from the first synthesis (see Sizes). Row ``r``
serves inner quarter ``r mod 4`` and slot ``r div 4``, so slot 3 of every
quarter has no row and its stubs are counted as unserved.

The ring
--------

Each bank is a ``sky130_sram_1kbyte_1rw1r_32x256_8`` macro. Port 0 writes and
port 1 reads. A crossing ``b`` owns words ``2b`` and ``2b + 1``, and slot ``s``
lies in word ``s div 2``, half ``s mod 2`` (selected by the byte mask). An SRAM
word has no spare bit to mark an empty slot, so each combiner keeps a 3-bit
count for every crossing. The count picks the slot, and the read side clears it
when the crossing is read.

The sequencer's counter stands for the crossing of the port cycle two cycles
earlier, which is when a stub reaches the combiner after its pin and carry
registers. A stub is judged and its count updated in that cycle. Its SRAM write
command is registered and is at the SRAM pins one cycle later, and the SRAM
writes it at the falling edge of the cycle after. The read side fetches the
count of crossing ``c`` one crossing ahead, in phase 1 of internal crossing
``c + R - 1``, and addresses word 0 in cycle 0, phase 0 of internal crossing
``c + R``. The outer banks are read two cycles later. A misaligned
``bx_zero`` empties the ring and cancels the outer fetch of the read whose
inner fetch falls in its cycle. The clear drops that read anyway, and its
outer fetch would clear the count of an outer stub that the new alignment
stores in the pulse's cycle.

Acceptance window
~~~~~~~~~~~~~~~~~

We want every count update to land before its fetch, and every SRAM write to
land before port 1 reads the word. In internal crossings (``n``, phase):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event for crossing ``c``
     - internal cycle
   * - last stub accepted (age ``R - 2``) is judged
     - ``(c + R - 2, 1)``
   * - its count is visible
     - ``(c + R - 1, 0)``
   * - its write command is at the SRAM pins
     - ``(c + R - 1, 0)``
   * - the SRAM writes it (falling edge)
     - ``(c + R - 1, 1)``
   * - the count of ``c`` is fetched
     - ``(c + R - 1, 1)``
   * - inner words read (cycles 0 and 1)
     - ``(c + R, 0)`` and ``(c + R, 1)``
   * - outer words read (cycles 2 and 3)
     - ``(c + R + 1, 0)`` and ``(c + R + 1, 1)``
   * - first write of the next turn
     - ``(c + 128, 0)`` judged, SRAM write at ``(c + 128, 1)`` or later

A stub of age ``R - 1`` would be judged in ``(c + R - 1, 1)``, the cycle of the
fetch, so its count would be missed and its write would come after the read.
The window is therefore age ``0`` to ``R - 2``. The offset must be at least 2
so that a stub of the present crossing is accepted, and at most 126 so that the
outer read in ``(c + R + 1, 1)`` comes before the next turn's first write. The
legal range is 2 to 126, and ``CONTROL`` refuses any other value.

Changing the offset while the ring is read would leave crossings unread and
their counts uncleared, so the offset can be written only while pairing is
disabled, and enabling pairing empties the ring.

Pipeline
--------

Cycle 0 is the cycle in which the inner banks are addressed for a crossing's
word 0. An entry is captured at the rising edge that ends the cycle. The SRAM
gives its data after the falling edge, and it is registered at once.

.. list-table::
   :header-rows: 1
   :widths: 8 34 30 28

   * - cycle
     - inner banks and rows
     - outer banks and broadcast
     - selector and output
   * - 0
     - word 0 address
     - 
     - 
   * - 1
     - word 0 read register
     - 
     - 
   * - 2
     - word 1 read register, word 0 projection
     - word 0 address
     - 
   * - 3
     - word 1 projection, slot 0 and 1 next windows
     - word 0 read register
     - 
   * - 4
     - slot 2 and 3 active windows, slot 0 and 1 next to active
     - word 1 read register, word 0 broadcast
     - 
   * - 5
     - flags of word 0
     - word 1 broadcast
     - 
   * - 6
     - flags of word 1
     - 
     - word 0 flags gathered
   * - 7
     - 
     - 
     - word 0 picks, word 1 gathered
   * - 8
     - 
     - 
     - word 0 records, word 1 picks
   * - 9
     - 
     - 
     - word 0 issue and lane stage 1, word 1 records
   * - 10
     - 
     - 
     - lane stage 2 into the output buffer head
   * - 11
     - 
     - 
     - first word 0 pair on the port
   * - 12
     - 
     - 
     - first word 1 pair on the port

Rows of slots 0 and 1 get their inner stub from word 0 and finish their windows
in cycle 3, while the rows are still comparing the previous crossing's word 1.
They keep a next set of window registers that moves to the active set at the
crossing boundary. Rows of slots 2 and 3 get their stub from word 1 and load
the active set directly in cycle 4. Each register group has a clock gate
enabled by the occupancy of the crossing that it is loading, and a row whose
slot is empty clears its flags instead of holding them.

Latency is counted from cycle 0 of the read to the first cycle in which the
crossing's first pair is on the port with ``pair_valid`` high, with
``pair_ready`` high. The planned figure is 12 cycles on the word-1 path, and
13 when the output gives its turn to the queue first. The limit is 14, so one
cycle is spare in the worst case. It is kept for a wire stage that placement
may ask for in the flag gather or the broadcast, and revision B does not use
it. These figures hold once the output has been idle since the last
``pair_ready`` stall. While the output buffer is still full from a stall, the
first pair can come later and miss the limit (interface document, Pair
output).

Pair output
-----------

The output side is sized by a credit loop. The lane issues one record per cycle
while it holds a credit, and a credit returns when the output buffer pops. The
loop from issue through the two lane stages to a pop and back is the lane's
depth plus two cycles, so a buffer of four entries is the least that sustains
one pair per cycle. We use five, which the stall bound in the interface
document assumes. The buffer's head register drives ``pair_data`` and
``pair_valid``. The late ``pair_ready`` (8.1 ns of 12.5 ns taken outside) only
advances the read pointer and reloads the head register.

The first record of each crossing goes to the priority slot, so a backlog in
the queue delays it by one issue at most. A first record that finds the slot
taken joins the queue in order. While both hold records the lane alternates
between them. With strict priority for the slot, a formatter that is ready
every second cycle would let only first records through and leave the queue
waiting forever.

A crossing's first record is always the first record of its cycle. The
selector forms at most two records a cycle, the first and the second pick of
one word in scan order, and a second pick exists only beside a first. It marks
a record as its crossing's first only in the first place of the cycle, and the
mark of the second place is tied to 0. No input sequence can therefore bring a
first record in the second place, and this logic of ``pair_queue`` serves no
case:

* ``to_slot[1]``, which is always 0, so the slot is never loaded from the
  second record,
* the second record's arm of the slot's next crossing number (line 164) and
  of the slot entry (line 176), the two branches that coverage never reaches,
* the second record's arm of the slot's bypass candidate, which is read only
  when the slot is bypassed by a first record in the second place, and the
  ``!record[1].first`` term of the queue bypass, which is always 1.

The frozen RTL keeps them. The testbench holds the ports to what the argument
implies in every run: the pairs of a crossing leave in scan order, so its
first pick, which takes the slot, never leaves after a later pick of its
crossing. A check inside the design cannot be added to the testbench, since
sign-off refuses a testbench that reaches into the design or binds to it.

The pair word's crossing number has 7 bits. A record waiting in the queue would
become ambiguous after 128 crossings, so a record is dropped as stale at the
head of the queue or in the slot from cycle 128 of its read (64 crossings).
Each record carries an 8-bit free-running cycle count taken in cycle 0 of its
read, so its age does not depend on ``RING_OFFSET``, the alignment or
``ENABLE``. A stale head is dropped without a credit, so no record behind it
ever grows older than the head, and no waiting record reaches the 256 cycles at
which the count would wrap. The integration notes bound a ``pair_ready`` stall
to 16 cycles, and the buffer then adds at most 85 cycles, so a pair leaves
within 107 crossings of its read.

Arithmetic lane
---------------

Stage 1 takes the magnitude of the position difference, finds its leading one,
normalizes it to six fraction bits and forms the piecewise-linear reciprocal
(two segments, ``128 - f - f/2`` below one half and ``96 - f/2`` above, in
units of 1/128). Stage 2 multiplies by ``PT_SCALE``, shifts by ``e + 7``,
saturates to 255 and applies the sign. The reciprocal is within 6.3% of
``1/(1 + x)`` over the whole range. Phi is the quarter's origin plus the inner
position times the pitch, in stage 1. No lookup table is used.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - clock
     - period
     - source
     - domain
   * - ``clk``
     - 12.5 ns
     - port
     - everything but the register side
   * - ``axi_clk``
     - 25 ns
     - port, a divide-by-two of ``clk`` made outside
     - AXI slave, configuration, counter readback

The SDC defines ``axi_clk`` with its rising edges on every other rising edge of
``clk``. Paths between the two clocks are timed as synchronous and need no
synchronizer, so both trees are built to the same insertion delay. The skew
between the two clock ports is bounded in the integration notes and is added
to the inter-clock uncertainty.

``rst_n`` and ``axi_rst_n`` each pass a two-flop synchronizer of their own
domain, which asserts and releases the reset on a clock edge. Each reset is
therefore a timed signal in the other domain, and neither changes state
between the other clock's edges. ``test_mode`` bypasses both synchronizers.
Only control state is reset. Datapath registers are qualified by valid bits.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - mode
     - clocks
     - settings
   * - ``func``
     - ``clk`` 12.5 ns, ``axi_clk`` 25 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``clk`` and ``axi_clk`` 40 ns (25 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - ``capture``
     - ``clk`` and ``axi_clk`` 40 ns (25 MHz)
     - ``scan_en`` = 0, ``test_mode`` = 1

Scan is full, with eight chains stitched by location after the first global
placement. Seven chains are on ``clk`` and one on ``axi_clk``, so no chain
crosses a clock, and no chain ends on a synchronizer's first stage. The clock
gates are the kit's ``sdlclkp`` behind ``clock_gate``, with the test enable on
``scan_en``.

In ``capture`` the tester pulses both clocks in phase, as in ``shift``. Every
flip-flop takes its functional input, and every clock gate follows its
functional enable because its test enable is ``scan_en`` alone. The resets
bypass their synchronizers and reach the registers from the pins, with the
same 10 ns bound as in ``shift``. The functional ports keep their functional
budgets and the scan ports keep the shift budget. Sign-off times the mode at
every corner, as it does the other two.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - ports
     - budget
     - against
   * - ``stub_valid``, ``stub_data``, ``stub_bx``, ``bx_zero``
     - 5.6 ns input
     - ``clk``
   * - ``pair_ready``
     - 8.1 ns input
     - ``clk``
   * - ``pair_data``, ``pair_valid``
     - 8.1 ns output
     - ``clk``
   * - ``s_axi_*``
     - 12.5 ns in and out
     - ``axi_clk``
   * - ``scan_in``, ``scan_out`` (shift and capture)
     - 10 ns in and out
     - the chain's clock
   * - ``rst_n``, ``axi_rst_n``
     - 10 ns maximum delay
     - asynchronous, into the synchronizers

Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs carry 10 fF. The
setup uncertainty is 375 ps and the hold uncertainty 50 ps on both clocks, with
5% on-chip variation on cells and nets and 10% on the SRAM, whose view is
typical only. Budgets count from the mean clock arrival at the registers.

The SRAM's read data arrives about 6.8 ns after the rising edge, so the read
register at its pins has about 5 ns of margin. The pair output has about
4.0 ns from the clock to the pin, so the head register sits beside the east
pins, and ``pair_ready`` has about 4.0 ns from the pin to the pointer and head
register enables.

Each bank's read register runs on the bank's gated data clock and takes
``dout1`` at the rising edge that also clocks port 1. The tree balances the
macro's ``clk1`` against the clock gate's own pin, so the register's clock
comes one gate and one buffer after ``clk1``, while the macro's model holds
``dout1`` for 1 ns after that edge (verification notes, SRAM read hold). The
ECO stage therefore puts a ``sky130_fd_sc_hd__clkdlybuf4s15_1`` ahead of the
``clk1`` of any bank whose read register is clocked more than 0.8 ns after
``clk1`` at ss, counted as ``check-sram-hold`` counts it. The buffer delays port
1 by about 0.36 ns at ss, which comes off the read path's margin.

Floorplan
---------

The core is a rectangle of aspect 1.6:1 sized for 44% utilization, where
utilization is the standard-cell area (scan flip-flops included, taps and fill
excluded) over the core area less the macros' area.

* The banks are turned a quarter turn (397.5 um wide, 479.8 um tall), because
  four unturned banks in a row need 1.92 mm and leave no channels.
* They stand in four columns, one per quarter, with the inner bank in the north
  row and the outer bank in the south row. A band runs west to east between the
  rows.
* Columns 0 and 1 face their read ports into channel A, columns 2 and 3 into
  channel C. Columns 1 and 2 face their write ports into channel B, column 0
  into the west margin and column 3 into the east margin.
* Channel B is the widest, because it holds four combiners with their count
  tables. Channels A and C hold the read registers. The margins hold the
  combiners of columns 0 and 3.
* The rows of quarters 0 and 1 sit in the band at the mouth of channel A, and
  those of quarters 2 and 3 at channel C. The selector and the register block
  sit in the band under channel B, and the queue, the lane and the output
  buffer at the east end.
* Each macro row is set in from the core edge by a routing strip for the write
  address pins, with a hard placement blockage.

The widths are derived by the floorplan script from the synthesized area and
checked at global route, where the congestion map decides. For 0.46 mm2 of
cells after scan insertion the script gives:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - die
     - 2054.36 x 1283.84 um (1.60:1)
   * - margins, west and east
     - 89 um each
   * - channels A and C
     - 44 um each
   * - channel B
     - 177 um
   * - band between the macro rows
     - 260 um
   * - routing strip at the north and south edges
     - 21.76 um (eight rows), hard blockage

The space left beside the four 397.5 um columns is split 80:40:160:40:80
between the margins and channels, the ratio of the logic that each holds.

The unit positions above are what the data flow asks for, but the placer is
not fenced to them. With fences for the combiners and the rows the crossings
of the band's edges fell from about 1,400 to about 550 nets per edge, yet the
band, 257 um tall, then ran out of horizontal tracks. What made the block
routable was removing demand instead. Synthesis had built one fetch and clear
decoder for each group of four combiners, so about 128 lines fanned from one
place to four channels. The flow gives each lane its own copy of those gates,
and with free placement global routing then has no overflow. Lane 0's pins sit
on the west edge beside the north-west margin and lanes 1 to 7 beside the
band, each bus in bit order.

Signals use met1 to met4. Power uses met4 straps (sparse in the band) and met5
straps over everything. A turned bank's met4 supply stripes run parallel to
met5, so the macro grid lays met5 straps exactly over each bank's stripes, with
one pattern per orientation. The static drop limit is 3% per rail with 6 mW
per bank. The ECO stage gives a diode to every routed net within 0.01% of an
antenna limit, since the router's own check passes a ratio equal to the limit
that sign-off's check fails.

Pins: the stub lanes on the west edge, the pair output on the east edge, and
the AXI port, clocks, resets, ``bx_zero`` and scan on the south edge, each bus
in bit order.

Revision B
----------

Revision B is the base RTL with the patches in ``eco/`` applied to a copy
(interface document, Revision B). ``make revb-<target>`` builds the copy in
``build/revb`` with the base's targets. The base files stay as they are, so
``make`` still rebuilds the frozen design.

* ``eco/revb_rtl.patch`` and ``eco/revb_bench.patch`` change the RTL, the
  model and the testbench.
* ``eco/revb_flow.patch`` changes the layout settings (die, placement
  density, global route), the routing script and the ECO stage's settings:
  setup is repaired only where it fails, and clock pins are held to 135 ps at
  the typical corner, where sign-off allows 150. The ECO stage gives the
  tree's buffer ahead of a slower clock pin, clock gates included, the next
  larger size. The base's stage has no such limit, because its layout is
  released and its metal revisions change no cell.
* ``signoff/stub_pair_filter_revb.toml`` is the sign-off configuration. It
  includes the same locked limits and shared settings as the base, and its
  ``frozen`` table names the base's final layout.
* ``eco/stub_pair_filter_revb.json`` names the patched sources and the
  testbench runs. Sign-off takes at most 12 runs, so revision B runs ``wide``
  and ``mask`` in place of the second and fourth random seeds, which
  ``make revb-sim`` still runs. Revision A1 runs ``mask`` in place of the
  fourth.

Each compare gains one bound check and a second flag, so the flag gather
doubles. We first kept the base's row structure, in which every row holds its
window moved into each of the four outer quarters' frames and clamped to the
position range. The wide window's far edge then cost each row four more frame
adders with clamps and 53 more window registers, and synthesis gave 46,259
cells, 7,219 more than the base (+18.5%). Its layout did not route in the base
outline (run record, Revision B routing).

The rows now keep one window per row, in the inner quarter's own frame, and
compare outer positions moved into that frame instead:

* The projection stage registers three 14-bit bounds: ``lo``, ``hi`` and the
  far edge of the wide window (``hi + extra`` for a bend of zero or more,
  ``lo - extra - 1`` below zero, so one compare serves both signs).
* The window stage copies the three bounds, the neighbor bits, the half bit
  and the bend's sign, 48 bits against the base's 93.
* The broadcast stage forms ``y + ORIGIN[o] - ORIGIN[q]`` for each inner
  quarter and outer lane and registers them beside the broadcast. That takes
  24 adders, because the eight values with ``o = q`` pass ``y`` unchanged. The rows of quarter ``q`` compare those values with their bounds
  in full precision, which is exactly the interface formula, so no bound is
  clamped. Fourteen bits hold every sum that can fall inside a window. A sum
  above 8191 wraps below -6145, and no bound lies outside -4607 to 6141.

The pipeline keeps its depth, so the latency figures stay as in the base.
Synthesis gave 41,190 cells (8,820 registers), 2,150 more than the base
(+5.5%), against the plan's 3,000. Once the reset synchronizers' bypass
became a library mux (run record, Revision B sign-off run BR1) it gave
41,594, and sign-off counts 41,586 without the banks, 2,554 more than the
base (+6.5%). The rows take 11,781 of them (base 10,722)
and the 24 frame sums at the broadcast register most of the rest. The
registers change as follows (synthesis register reports, registers of the RTL
by name):

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - registers
     - base
     - revision B
     - change
   * - row window stage (12 rows)
     - 1,116
     - 576
     - -540
   * - positions in the row frames
     - 0
     - 336
     - +336
   * - row far bound and bend sign
     - 0
     - 180
     - +180
   * - wide flags in the rows and the selector
     - 0
     - 192
     - +192
   * - wide constants, enable and picks
     - 0
     - 27
     - +27
   * - kept by synthesis
     - 8,625
     - 8,820
     - +195

The projection registers of rows in slots 0 and 1 serve as their next window,
so each row keeps one window set.

The outline, pins and pin order are the base's. The floorplan patch sets the
base's die, and the floorplan script places the macros and pins by the same
rules, so they land where the base has them. Sign-off's ``frozen`` check holds
the final layout's pins, pin order and outline to the base's final layout.
Utilization at the floorplan is 46.8%, against the base's 44.9%. The least
feasible placement density rises from 0.51 to 0.54. The placement target is
0.70: at 0.66, which kept the base's headroom between the two (run record,
Revision B routing), the netlist of release 1.2 asked the global route for up
to 172% of the band's tracks and detailed routing left long detours, while
0.70 asked for 147% and routed clean (run record, Release 1.2).

Spare cells
-----------

Both revisions carry spare cells, so that the base layers can take later
fixes by metal alone. The placement stage adds them by query from the placed
design (``flow/spares.tcl``, settings in ``flow/settings/place.tcl``). Every
spare input is tied through a tie cell of its group, and every output is
open. Spares change no function, so each revision stays equal to its RTL.

* The register-block group stands at the centre of the register block's
  ``axi_clk`` flops. Its eight scan flip-flops with reset are created after
  the first global placement, on the net that clocks most of those flops, so
  they are stitched into the ``axi_clk`` chain and the tree balances them with
  the registers they will serve. Their reset is tied inactive, so scan shifts
  through them. The group's gates go into free sites once the placement is
  legal, part of them nearest to the flops and part nearest to the read-data
  registers at the AXI port.
* General clusters stand on a 200 um grid along the centre lines of the west
  margin, channel B and the east margin (three in each bank row of each
  strip), which hold the combiners, and in two rows along the band, which
  holds the lane inputs at its west end and the output at its east end. A
  cluster goes into the free sites nearest to its grid point, so it takes no
  room that the placer gave to logic. Cluster flops have their clocks tied
  low, so the tree builder does not take them as sinks.
* The combinational spares are kept from every repair. Spare flops stay
  free, because the tree builder stops on a flop that it may not touch.

The register-block group is sized from a trial of revision A1's lane mask on
the base (the A1 script run on the base's final database). Its gates stand in
two parts: one beside its flops, and one beside the read-data registers at the
AXI port on the south edge, some 340 um away, because a readback mux beside
the flops left the read-data gates driving that distance in the trial.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 14 22

   * - cells
     - beside the flops
     - at the port
     - each cluster
     - lane mask uses
   * - ``sdfrtp_1`` (scan flip-flop with reset)
     - 8
     - 
     - 
     - 8
   * - ``dfrtp_1``
     - 
     - 
     - 2
     - 
   * - ``mux2_1``
     - 16
     - 20
     - 1
     - 8, 17 and 8 of clusters
   * - ``nand2_1``
     - 4
     - 8
     - 1
     - 0, 2
   * - ``nor2_2`` beside the flops, ``nor2_1`` elsewhere
     - 4
     - 8
     - 1
     - 4, 4
   * - ``inv_1``
     - 4
     - 4
     - 2
     - 1, 2
   * - ``a21oi_1``, ``o21ai_1``
     - 
     - 
     - 1 each
     - 
   * - ``buf_8``
     - 8
     - 4
     - 1
     - 8, 1 and 9 of clusters
   * - tie cell
     - 1 for both parts
     - 
     - 1
     - 

The lane mask takes eight muxes beside the flops to hold the mask, and at
the port eight for the write data (held or from the port), one for the strobe
of byte 2 and eight for the readback into ``rdata[23:16]``. The readback
decode of ``araddr[7:2] = 1`` with the read data's load select takes six
two-input gates, two inverters and a strong buffer. The load enable takes an
inverter and four NOR2 gates, one beside each pair of mask flops: with the
test mode's reset bypass the ``CONTROL`` select arrives late, within the
10 ns bound from ``rst_n``, and one gate for all eight flops slewed too slowly
to meet it. The NOR2 gates beside the flops are therefore of double size.
The carry registers of the eight lanes sit at the west end of the band, 500
to 900 um from the register block, so each mask bit leaves the group through
a ``buf_8`` and ends on a cluster's ``buf_8`` beside its lane, whose large gate
keeps the long wire within the antenna rule. After the lane mask the group
keeps 11 muxes, 10 NAND2, 4 NOR2, 5 inverters and 3 strong buffers, and the 40
clusters keep 32 muxes, 31 strong buffers and 80 flops (layout AP21, whose
stage also takes a cluster buffer for the mask flops' reset). A second change of the
lane mask's size in the band fits in the clusters along it. Its register-side
part would need the group's flops and most of its muxes again, so the group
alone does not hold a second register of eight bits.

Revision A1
-----------

Revision A1 is the base's first metal revision (interface document, Revision
A1). It adds the lane mask and sets ``ID[7:0]`` to 0x02 by rewiring spare
cells of the base on met1 to met3 alone. ``make a1-<target>`` builds it in
``build/a1``.

* ``eco/a1_rtl.patch`` and ``eco/a1_bench.patch`` give the RTL, the model and
  the testbench of the revision, applied to a copy of the base. Synthesis of
  the patched RTL is the reference of sign-off's ``equiv`` check. It builds
  its operators as the base's synthesis did, from the record of choices that
  the base's synthesis writes, because A1's final netlist keeps the base's
  gates: built without it, the selector's group counters took another form,
  and 12 of their registers stayed undecided in ``equiv`` (run AR2).
* ``eco/a1_metal.tcl`` is the layout stage. It reads the base's final
  database, finds every object by query, takes the spare nearest to each
  function, rewires, and routes the changed nets again below met4. The wires
  of every net that reaches met4 or met5, and of the clock nets, stay fixed,
  and other neighbours may move on met1 to met3 to make way for pins of
  abutting spares. No cell is added, removed or moved, fill included.
  The stage fails on a route that does not close or on an antenna violation.
* ``eco/a1_base.sha256`` holds the digest of the released base's final DEF.
  The stage stops if the base it starts from differs.
* ``signoff/stub_pair_filter_a1.toml`` is the sign-off configuration, with the
  same locked limits and a ``frozen`` table against the base's final layout:
  base layers, pins, pin order and outline kept, and via3, met4, via4 and met5
  held.

The mask register is the register-block group's eight flops, so it is on the
balanced ``axi_clk`` tree and in the ``axi_clk`` chain. Its hold muxes load
the write data when the ``CONTROL`` write is applied with byte 2 strobed. The
base's select for the ``CONTROL`` fields is found as the one net that feeds
the data gate of every ``CONTROL`` register, and its sense by propagating
constants through one of those gates. A select is tapped in a form whose
wires keep below met4 in the base: its own net, or the output or input of an
inverter or buffer beside it, with the sense turned where the form is
inverted. The read-data registers' select has met4 in the base layout P17, as
in P12 and P15, so A1 reads it through a buffer or inverter that the base already
has. Each readback mux stands on
the read-data register's D pin, whose net the base keeps below met4, unless
no spare mux stands within 60 um of the gate that loads the register. That
gate may be a weak cell beside the register, so the mux then stands ahead of
it, on its data input, in the sense in which the gate passes the data; on
P17 this holds for read data 23, whose nearest free spare mux stood just over
60 um from that gate. Each lane's carry register takes its
valid through a mux with its other input tied low, so a masked lane's stub is
dropped one register before the combiner, and the mask applies from the
``axi_clk`` edge that takes the write. Revision number bit 1 moves from the
low to the high output of its own tie cell.

The router moves neighbours to make way and lifts a detour to met4 where
met1 to met3 are full. The base therefore keeps below met4, from its first
route, every net that the lane mask taps (the register block's holding, read
and control nets, the AXI inputs behind their buffers and the lanes' carry
inputs), and revision A1 routes with met3 as its top layer and the wires that
reach met4 fixed. The mask flops take the register side's reset ahead of the
repair buffers before the register block's reset pins, because the buffered
net reaches ``SET_B`` pins drawn on met1, where a rerouted wire got router
contacts to li1 beside the cells' own and broke the contact length rule
(ct.1_b). They take it through a spare strong buffer placed near the reset
driver (``spare_cluster_06_buf_0`` on P17), since their eight pins on the
net itself took the driver over its capacitance and slew limits.

Verification
------------

The reference model is a SystemVerilog package of classes, written from the
interface document before the RTL. The top-level testbench drives only the
ports and checks every pair, counter and response against the model. Its runs
are listed with the testbench. The workload run gives
the throughput and the activity for power, and the latency run the worst
first-pair latency.

Sizes
-----

The brief plans about 38,000 cells and accepts 12 to 16 rows. The first
synthesis at the ss corner, flat, with registers kept, gave 41,488 cells with
16 rows. The 12-row netlist below is 1,655 cells smaller, about 400 cells a
row, and 12 rows come nearest the plan.
With 12 rows synthesis gave 39,833 cells (8,625 registers) and 0.402 mm2 of
standard cells, 4.8% over the plan. Once the design-wide slew limit became the
library's 1.5 ns (the SRAM inputs keep 0.5 ns in the flow), synthesis gives
38,383 cells, 1.0% over the plan. We neither pad nor cut the design to close
that gap.

Routed long nets and the sign-off derates then took 0.3 to 0.5 ns more than
the synthesis estimate, and setup failed by 0.195 ns at ss (run R2). Synthesis
now aims at 92% of the period, which keeps 1.0 ns in hand and gave 38,834
cells, 1.2% more, and setup then passed with 0.245 ns to spare (run R3). The
frozen RTL, whose selector reads its inner positions from a 16-entry table,
gives 39,040 cells with the eight banks (8,625 registers, 0.388 mm2 of
standard cells), 2.7% over the plan. Sign-off counts 39,032, without the banks.

The locked limits state the plan's 38,000 cells, and sign-off allows 1.5
times that figure at synthesis. They also cap the die at 2,637,500 um2, the
base outline of 2054.36 x 1283.84 um that both revisions share.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 16 28

   * - unit
     - instances
     - cells
     - area (um2)
     - plan (cells)
   * - ``write_combiner``
     - 8
     - 14,182
     - 141,107
     - 10,400 (count tables)
   * - ``pairing_row``
     - 12
     - 10,798
     - 110,701
     - 12,000 (16 rows)
   * - ``pair_queue`` with the lane
     - 1
     - 5,632
     - 54,457
     - 4,500
   * - ``match_selector``
     - 1
     - 3,189
     - 35,624
     - 2,500
   * - ``stub_bank`` (less the macro)
     - 8
     - 3,135
     - 27,996
     - 
   * - ``axi_lite_registers``
     - 1
     - 1,867
     - 17,658
     - 3,000
   * - ``lane_input``
     - 8
     - 384
     - 7,814
     - 2,900 (with combiners)
   * - ``crossing_sequencer``, top, wrappers
     - 
     - 638
     - 6,296
     - 1,000

Figures from ``make synth`` at commit "Build 12 pairing rows" (the unit
report of synthesis, which credits shared logic to the first unit that it
feeds). The combiners are the largest item: each count table has 384
flip-flops and two 128-way read ports, and the write side adds the age and
count judgement.
