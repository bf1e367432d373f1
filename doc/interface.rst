Interface of stub_pair_filter
=============================

This is what the block shows at its ports and registers. Every number and rule
that a testbench needs is given here once. The internal structure is in the
design plan, and the integration rules (clock relation, skew,
budgets, pin edges) in the integration notes.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 12.5 ns
   * - ``axi_clk``
     - in
     - 1
     - register clock, 25 ns, rising edges on every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``axi_rst_n``
     - in
     - 1
     - register-side reset, active low, asynchronous at the pin
   * - ``bx_zero``
     - in
     - 1
     - high in the first cycle of crossing 0
   * - ``stub_valid[7:0]``
     - in
     - 8
     - lane ``l`` carries a stub in this cycle
   * - ``stub_data[127:0]``
     - in
     - 128
     - stub word of lane ``l`` at bits ``16l+15`` to ``16l``
   * - ``stub_bx[55:0]``
     - in
     - 56
     - crossing number of lane ``l``'s stub at bits ``7l+6`` to ``7l``
   * - ``pair_valid``
     - out
     - 1
     - ``pair_data`` holds a pair
   * - ``pair_ready``
     - in
     - 1
     - the link formatter takes the pair at this edge
   * - ``pair_data[47:0]``
     - out
     - 48
     - pair word
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - AXI4-Lite slave on ``axi_clk``, 8-bit address, 32-bit data, ``wstrb``, no ``prot``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - bypasses both reset synchronizers
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - scan chains 0 to 6 on ``clk``, chain 7 on ``axi_clk``

Every input is registered next to its pin, and every output comes from a
register next to its pin. ``scan_out`` is low in the RTL. When scan is
inserted, each bit becomes its chain's last flop ANDed with ``scan_en``, so it
stays low outside shift.

Crossings and alignment
-----------------------

A crossing lasts two ``clk`` cycles (phase 0 and phase 1). Crossing numbers are
7 bits and count modulo 128 without restarting, both on ``stub_bx`` and in the
block. ``bx_zero`` is high in phase 0 of crossing 0, so two consecutive pulses
must be a multiple of 256 cycles (128 crossings) apart. A machine orbit marker
must not be connected to it directly.

If ``bx_zero`` is high in port cycle ``t0``, port cycle ``t0 + 2k + p`` belongs
to crossing ``k mod 128`` in phase ``p``. We call it the crossing of that cycle.

* After a core reset the block is unaligned. It stores no stub and reads no
  crossing until the first ``bx_zero``, which aligns it without being counted.
* A ``bx_zero`` that falls on phase 0 of crossing 0 of the present alignment
  changes nothing.
* A ``bx_zero`` anywhere else is a misalignment. The block takes the new
  alignment, empties the ring, and adds one to ``MISALIGN_COUNT``. A crossing
  whose read has started but whose records are not yet formed (cycle 0 less
  than 8 cycles before the pulse, or up to 3 cycles after it) gives some of
  its pairs or none. Records already formed leave as usual.

A stub in the same cycle as a ``bx_zero`` is judged against the alignment that
the ``bx_zero`` sets.

Stub lanes
----------

Lanes 0 to 3 carry inner quarters 0 to 3 and lanes 4 to 7 outer quarters 0
to 3. A lane carries at most one stub per cycle and has no back-pressure.

.. list-table:: Stub word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 15:5
     - position
     - half-strip position in the quarter's own frame, unsigned
   * - 4:1
     - bend
     - bend in half-strips, two's complement (-8 to 7)
   * - 0
     - half
     - sensor half

A stub presented in a cycle of crossing ``n`` for crossing ``b`` (its
``stub_bx``) has the age ``a = (n - b) mod 128``. With ring offset ``R``:

#. Nothing happens while the core is in reset, while the block is unaligned,
   or while pairing is disabled. The stub is neither stored nor counted.
#. If ``a > R - 2`` the stub is late. It is dropped and counted in
   ``LATE_COUNT``. A stub for a crossing ahead of ``n`` has a large age and is
   late too.
#. Otherwise, if four stubs of crossing ``b`` are already stored on this lane,
   the stub is dropped and counted in ``EXCESS_COUNT``.
#. Otherwise it is stored in the next free slot of crossing ``b`` (slots 0 to
   3, in the order of arrival).

The legal offsets are 2 to 126, derived in the design plan. Every stored stub
is read once, with the next read of its crossing.

Reading a crossing
------------------

The ring is read while the block is aligned and pairing is enabled. Crossing
``c`` is read when the crossing counter reaches ``(c + R) mod 128``. Cycle 0 of
the read of ``c`` is the port cycle two cycles after the first cycle of
crossing ``(c + R) mod 128``. Reading a crossing removes its stubs from the
ring, and slots of an earlier turn of the ring are never read.

Pairing
-------

The block has ``NUM_ROWS`` pairing rows, 12 as built. Row ``r`` holds the
inner stub of quarter ``q = r mod 4`` and slot ``s = r div 4``, so slots 0 to 2
of every quarter have a row. Its window comes from the stub's position ``x``, its bend
``d`` (signed) and the configuration, in exact integer arithmetic:

.. code-block:: text

   proj  = x + (SHIFT_A_EN ? d << SHIFT_A : 0) + (SHIFT_B_EN ? d << SHIFT_B : 0)
   width = WIN_BASE + (|d| << WIN_SHIFT)
   lo    = proj - width
   hi    = proj + width

An outer stub of quarter ``o`` at position ``y`` matches the row when all of
these hold:

* bit ``4q + o`` of ``NEIGHBORS`` is set,
* ``lo + ORIGIN[q] - ORIGIN[o] <= y <= hi + ORIGIN[q] - ORIGIN[o]``,
* ``HALF_MATCH`` is 0, or both stubs have the same sensor half.

The outer stubs of crossing ``c`` are taken in two words. Word ``w`` holds
outer slots ``2w`` and ``2w + 1`` of every outer quarter. Within a word, outer
lane ``j = 2o + k`` is slot ``2w + k`` of quarter ``o``. Row ``r`` and lane
``j`` form flag ``f = 8r + j`` (0 to ``8 NUM_ROWS - 1``, which is 95).

For each word, the selector takes at most two matches. It scans the flags
starting at ``f0 = 8 (c mod NUM_ROWS)`` in rising order, wrapping from the
last flag to 0, and takes the first two that are set. The rest of that word's
matches are counted in ``TRUNCATED_COUNT``. A crossing therefore gives at most
four pairs, in this order: the word 0 picks in scan order, then the word 1
picks.

An inner stub in a slot without a row (slot 3 with 12 rows) is never paired.
It is counted in ``UNSERVED_COUNT`` when its crossing is read. With 16 rows
every slot has a row and that counter stays 0.

Pair word
---------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - value
   * - 6:0
     - crossing
     - ``c``
   * - 8:7
     - inner quarter
     - ``q``
   * - 10:9
     - inner slot
     - ``s``
   * - 12:11
     - outer quarter
     - ``o``
   * - 14:13
     - outer slot
     - ``2w + k``
   * - 25:15
     - inner position
     - ``x``
   * - 37:26
     - phi
     - ``(PHI_ORIGIN[q] + ((x * PHI_PITCH) >> 8)) mod 4096``
   * - 46:38
     - pT
     - signed crude pT, two's complement, -255 to 255
   * - 47
     - reserved
     - 0

The crude pT comes from the position difference in the common frame,
``delta = (y + ORIGIN[o]) - (x + ORIGIN[q])``, by a piecewise-linear
reciprocal. All values are integers and every shift truncates.

.. code-block:: text

   a = |delta|
   if a == 0:  magnitude = 255
   else:
       e = floor(log2(a))                           (0 to 13)
       f = six bits of a below its leading one      (a >> (e-6), or a << (6-e), modulo 64)
       r = f < 32 ? 128 - f - (f >> 1) : 96 - (f >> 1)
       magnitude = min(255, (PT_SCALE * r) >> (e + 7))
   pT = delta < 0 ? -magnitude : magnitude

Pair output
-----------

``pair_valid`` and ``pair_data`` follow the usual valid/ready rules. A pair is
transferred at a ``clk`` edge where both ``pair_valid`` and ``pair_ready`` are
high. Once ``pair_valid`` is high it stays high, and ``pair_data`` stays
unchanged, until the pair is transferred. ``pair_ready`` may be high while
``pair_valid`` is low and has no effect then. ``pair_valid`` is low while the
core is in reset.

Pairs of one crossing leave in the order given above, less any that were
dropped. Pairs of different crossings may interleave, since the pair word
carries the crossing number.

Records wait for the output in two places. The first record of each crossing
goes to a priority slot, or to the pair queue (16 entries) when the slot is
taken. Every other record goes to the queue. A record that finds the queue full
is dropped and counted in ``QUEUE_DROP_COUNT``. When two records of one cycle
find a single free entry, the first in scan order takes it. A queue entry that
is freed in a cycle can be taken only from the next cycle on. The slot counts
as free in the cycle in which its record leaves.

While both the slot and the queue hold records, the output takes them in turn.
A record is stale from cycle 128 of its read (64 crossings after its cycle 0),
whatever ``RING_OFFSET``, the alignment or ``ENABLE`` do meanwhile. It is
dropped at the head of the queue or in the slot, without waiting for the
output, and counted in ``STALE_DROP_COUNT``. A stale record at the head of the
queue is dropped in a cycle in which the queue sends no record, so the output
can idle for one cycle for each such record while valid records wait behind it,
as after a ``pair_ready`` stall longer than the 16 cycles allowed below. The
queue sends from a head register that is loaded once a cycle, so the record
behind a dropped head can leave only in the next cycle.

With ``pair_ready`` held high, the output takes one pair per cycle while
records wait, less the cycles that stale records take. If it is held high from
the read on and the output has been idle (``pair_valid`` low) in some cycle
since the last ``pair_ready`` stall, the first pair of a crossing is on the port
(``pair_valid`` high) at most 14 cycles after cycle 0 of its read. The planned
figures are 11 cycles when the first pick is in word 0 and 12 when it is in
word 1.

Otherwise the first pair can come later, which misses the 14-cycle target. The
output buffer (the head register and four entries) fills during a stall, and
while the queue holds records the lane refills one entry for each pop, so the
buffer stays full. A first record that takes the priority slot is then on the
port at most 15 cycles after cycle 0 when the first pick is in word 0 and 16
when it is in word 1. A first record can also find the slot still taken by the
previous crossing's first record and join the queue. Its pair then comes up to
two cycles later for each record ahead of it in the queue.

The arithmetic lane reads ``PT_SCALE``, ``PHI_PITCH`` and ``PHI_ORIGIN`` as
each record passes it, so these should be changed only while no records wait.

The crossing number of a pair is unambiguous only while pairs leave within 127
crossings of their read. The link formatter must therefore not hold
``pair_ready`` low for more than 16 cycles in a row. Stale records leave the
queue at 64 crossings, and the output buffer adds at most 5 x 17 cycles, so a
pair then leaves within 107 crossings of its read.

Register map
------------

The AXI4-Lite slave decodes ``awaddr[7:2]`` and ``araddr[7:2]``. Address bits
1 and 0 are ignored. Field bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 18 12 14 47

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x53504600
     - block identifier, revision in bits 7:0 (0 for the base, 2 for revision A1, 1 for revision B)
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x00004000
     - [0] ``ENABLE``, [1] ``HALF_MATCH``, [14:8] ``RING_OFFSET``
   * - 0x08
     - ``STATUS``
     - RO
     - 
     - [0] ``CORE_RESET`` (core domain in reset), [1] ``ALIGNED``
   * - 0x0C
     - ``NEIGHBORS``
     - RW
     - 0x0000CE73
     - [15:0] bit ``4q + o``: inner quarter ``q`` is paired with outer quarter ``o``
   * - 0x10
     - ``PROJECTION``
     - RW
     - none
     - [2:0] ``SHIFT_A``, [3] ``SHIFT_A_EN``, [6:4] ``SHIFT_B``, [7] ``SHIFT_B_EN``
   * - 0x14
     - ``WINDOW``
     - RW
     - none
     - [7:0] ``WIN_BASE``, [10:8] ``WIN_SHIFT``
   * - 0x18
     - ``ORIGIN_01``
     - RW
     - none
     - [12:0] ``ORIGIN[0]``, [28:16] ``ORIGIN[1]``, unsigned half-strips
   * - 0x1C
     - ``ORIGIN_23``
     - RW
     - none
     - [12:0] ``ORIGIN[2]``, [28:16] ``ORIGIN[3]``, unsigned half-strips
   * - 0x20
     - ``PT_SCALE``
     - RW
     - none
     - [15:0]
   * - 0x24
     - ``PHI_PITCH``
     - RW
     - none
     - [7:0]
   * - 0x28
     - ``PHI_ORIGIN_01``
     - RW
     - none
     - [11:0] ``PHI_ORIGIN[0]``, [27:16] ``PHI_ORIGIN[1]``
   * - 0x2C
     - ``PHI_ORIGIN_23``
     - RW
     - none
     - [11:0] ``PHI_ORIGIN[2]``, [27:16] ``PHI_ORIGIN[3]``
   * - 0x30, 0x34
     - spare
     - 
     - 
     - reserved in the base revision, used by revision B
   * - 0x40
     - ``LATE_COUNT``
     - RO, W clears
     - 0
     - [15:0]
   * - 0x44
     - ``EXCESS_COUNT``
     - RO, W clears
     - 0
     - [15:0]
   * - 0x48
     - ``TRUNCATED_COUNT``
     - RO, W clears
     - 0
     - [15:0]
   * - 0x4C
     - ``QUEUE_DROP_COUNT``
     - RO, W clears
     - 0
     - [15:0]
   * - 0x50
     - ``STALE_DROP_COUNT``
     - RO, W clears
     - 0
     - [15:0]
   * - 0x54
     - ``MISALIGN_COUNT``
     - RO, W clears
     - 0
     - [15:0]
   * - 0x58
     - ``UNSERVED_COUNT``
     - RO, W clears
     - 0
     - [15:0], inner stubs in slots without a row

``CONTROL`` and ``NEIGHBORS`` are reset by the register-side reset. The
constants marked "none" have no reset. They must be written before pairing is
enabled and changed only while ``ENABLE`` is 0, and they keep their values
through either reset. ``NEIGHBORS`` and the ``HALF_MATCH`` bit of ``CONTROL``
may be written while pairing runs. Crossings whose read begins in the 8 cycles
before the write reaches the core may be paired with the old value in some
rows or words and the new value in others, and later crossings use the new
value. The counters are in
the core domain, count modulo 65536 and are cleared by a core reset.

Responses
~~~~~~~~~

Every transfer gets OKAY unless one of these applies, in which case it gets
SLVERR and changes nothing. A read with SLVERR returns 0.

* The address is not in the map (the spare addresses included).
* A write to ``ID`` or ``STATUS``.
* An access to a counter while the core is in reset.
* A write to ``CONTROL`` whose new ``RING_OFFSET`` lies outside 2 to 126.
* A write to ``CONTROL`` that changes ``RING_OFFSET`` while ``ENABLE`` is 1
  before the write, also when the write clears ``ENABLE``.

``wstrb`` selects the bytes that a write changes. The rules above judge the
register's value after the byte merge, so a ``CONTROL`` write whose strobes
leave out byte 1 never changes the offset. A write to a counter with any
strobe set clears the whole counter. A write with no strobe set changes
nothing and gets OKAY, unless the address alone, or a counter access while the
core is in reset, calls for SLVERR.

Handshake
~~~~~~~~~

* The slave holds one write address and one write data word. ``awready`` is
  high while it holds no address, and ``wready`` while it holds no data, so
  the address and the data can come in either order or together. Neither
  ready depends on a valid input.
* The write is made at the first edge at which the slave has both the
  address and the data (taken at that edge or held) and no write response is
  waiting. ``bvalid`` rises in the next cycle and stays high until ``bready``.
  An address or data word that arrives while a response waits is held until
  the response has been taken. A response counts as waiting up to and
  including the edge at which ``bready`` takes it, so the next write is made
  one edge later at the earliest.
* ``arready`` is high while no read response is waiting. The slave takes a
  read at an edge where ``arvalid`` and ``arready`` are both high. ``rvalid``,
  ``rdata`` and ``rresp`` follow in the next cycle and stay until ``rready``.
* A read and a write taken in the same cycle are independent. If they meet on
  one register, the read returns the value from before the write.
* While the register side is in reset, every ready and valid output is low.

Enabling and disabling
~~~~~~~~~~~~~~~~~~~~~~

``ENABLE`` reaches the core at the ``axi_clk`` edge that takes the write. A
stub presented at least two cycles after that edge is judged with the new
value, and one presented two or more cycles before it with the old value.
Setting ``ENABLE`` (a write that changes it from 0 to 1) empties the ring, so
crossings read afterwards hold only stubs presented after the write. A write
that keeps it at 1 does not. Clearing it stops storing and reading. Reads whose
cycle 0 ends 6 or more cycles before the edge that clears ``ENABLE`` give all
their pairs, and later reads give some of their pairs or none. Records already
formed leave as usual. The register-side reset clears ``ENABLE`` in the same
way, at the edge at which that side enters reset.

Counters and their clear
~~~~~~~~~~~~~~~~~~~~~~~~

A counter adds every event of a ``clk`` cycle, however many (one per lane for
``LATE_COUNT`` and ``EXCESS_COUNT``, up to ``8 NUM_ROWS - 2``, 94 with 12 rows,
per word for ``TRUNCATED_COUNT``). Each event is counted at one ``clk`` edge.
For a stub presented in the cycle that ends at edge ``t``, ``LATE_COUNT`` or
``EXCESS_COUNT`` counts it at edge ``t + 4``, and ``MISALIGN_COUNT`` counts a
``bx_zero`` of that cycle at edge ``t + 2``. ``UNSERVED_COUNT`` counts at the
edge that ends cycle 0 of the read, ``TRUNCATED_COUNT`` and
``QUEUE_DROP_COUNT`` at the edge that ends cycle 9 of the read for word 0 and
cycle 10 for word 1, and ``STALE_DROP_COUNT`` at the edge that ends the cycle
of the drop. A read returns the count before the edge that takes it. A write
clears the counter at the ``axi_clk`` edge that takes the write, so the events
counted at that edge are lost and later ones count from 0.

Resets
------

Each reset pin is sampled by its own clock. The logic behind it enters and
leaves reset at the second edge of that clock after the pin changes. If
``rst_n`` is first seen high at ``clk`` edge ``k``, the core leaves reset at
edge ``k + 1``, and a stub or ``bx_zero`` in the cycle that ends at edge
``k + 2`` is the first one taken. The same holds for ``axi_rst_n`` on
``axi_clk``, except that the slave sets its readies one edge later, so
``awready``, ``wready`` and ``arready`` are first high in the cycle that ends
at edge ``k + 3``. With ``test_mode`` high both pins act directly.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset
     - effect
   * - core (``rst_n``)
     - empties the ring, the rows, the queue and the output buffer, makes the
       block unaligned and clears the counters. The configuration stays.
       While it lasts, stubs and ``pair_ready`` are ignored, ``pair_valid``
       is low, ``STATUS.CORE_RESET`` is 1, and counter accesses get SLVERR.
   * - register side (``axi_rst_n``)
     - returns the slave, ``CONTROL`` and ``NEIGHBORS`` to their reset values,
       so pairing stops. The constants keep their values, and records in flight
       leave with the values they started with. While it lasts the slave takes
       no transfer. A transfer that was under way is lost. A write taken at
       the edge at which that side enters reset is still made and gets no
       response. ``CONTROL`` and ``NEIGHBORS`` then take their reset values,
       and a counter written at that edge is not cleared.

The two clocks must run while either reset is applied.

Revision A1
-----------

Revision A1 is the base revision with a lane mask, made by a change of the
metal layers alone. It keeps every port, the pin order, the outline and all
timing of the base. ``ID`` reads 0x53504602.

Lane mask
~~~~~~~~~

``CONTROL[23:16]`` is ``LANE_MASK``, read and write. Bit ``l`` masks stub lane
``l``. A stub on a masked lane is dropped before its combiner, exactly as if
its ``stub_valid`` had been low. It is neither stored nor paired, and it is
not counted in ``LATE_COUNT`` or ``EXCESS_COUNT``. The other lanes are judged
as before. A crossing can therefore be stored with only some of a lane's
stubs, and it is then paired like a crossing that had fewer stubs.

.. list-table::
   :header-rows: 1
   :widths: 9 18 12 14 47

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x00004000
     - [0] ``ENABLE``, [1] ``HALF_MATCH``, [14:8] ``RING_OFFSET``, [23:16] ``LANE_MASK``

* ``LANE_MASK`` is written by a ``CONTROL`` write with ``wstrb[2]`` set, under
  the same response rules as the other fields, so a write that gets SLVERR
  leaves the mask as it was. A write whose ``wstrb[2]`` is clear keeps the
  mask, and a write with only ``wstrb[2]`` set changes only the mask.
* A read of ``CONTROL`` returns the mask in bits 23:16. A read and a write of
  ``CONTROL`` in the same cycle return the mask from before the write.
* The register-side reset clears the mask. A core reset keeps it.
* The new mask applies from the ``axi_clk`` edge that takes the write. A stub
  presented in the ``clk`` cycle that ends at that edge, or in any later cycle,
  is judged with the new mask. A stub presented in an earlier cycle is judged
  with the old mask, even where its crossing is read later.
* The mask may be written at any time, while pairing runs and in the first
  cycle in which the slave takes a transfer after either reset. A stub in the
  cycle that ends at the edge taking the first write after a register-side
  reset is the first one judged with the written mask. After a core reset the
  first stub taken is judged with the mask as it stands.

Revision B
----------

Revision B keeps every port, the pin order and the outline, and adds a second
window that is wider than the base window and shares the base window's edge
nearer to the inner stub's own position. It also has the lane mask of
revision A1, with the same rules. ``ID`` reads 0x53504601.

.. code-block:: text

   extra = WIDE_BASE + (|d| << WIDE_SHIFT)
   d >= 0:  wide window [lo, hi + extra]
   d <  0:  wide window [lo - extra, hi]

An outer stub of quarter ``o`` at position ``y`` matches the row's wide
window when all of these hold:

* bit ``4q + o`` of ``NEIGHBORS`` is set,
* for ``d >= 0``, ``lo + ORIGIN[q] - ORIGIN[o] <= y <= hi + extra + ORIGIN[q] - ORIGIN[o]``,
  and for ``d < 0``, ``lo - extra + ORIGIN[q] - ORIGIN[o] <= y <= hi + ORIGIN[q] - ORIGIN[o]``,
* ``HALF_MATCH`` is 0, or both stubs have the same sensor half.

A compare then gives two flags: a match in the base window, and a match in the
wide window only, which is a wide-window match that is not a base-window
match. With ``WIDE_ENABLE`` set, the selector takes both kinds alike, they
count alike in ``TRUNCATED_COUNT``, and a pair that matched only the wide
window has bit 47 set. With ``WIDE_ENABLE`` clear, wide-only matches are
neither taken nor counted, and the block behaves as the base revision.
``WIDE_ENABLE`` may be written while pairing runs, with the same 8-cycle rule
as ``NEIGHBORS``. ``WIDE_WINDOW`` has no reset and need only be written before
``WIDE_ENABLE`` is set, so software written for the base revision runs
unchanged. The choice of the
shared edge for each sign of the bend (the edge on the side of the undeflected
position, with zero bend taken as positive) still awaits the trigger group's
approval.

.. list-table::
   :header-rows: 1
   :widths: 9 18 12 14 47

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x30
     - ``WIDE_WINDOW``
     - RW
     - none
     - [7:0] ``WIDE_BASE``, [10:8] ``WIDE_SHIFT``
   * - 0x34
     - ``WIDE_CONTROL``
     - RW
     - 0
     - [0] ``WIDE_ENABLE``, reset by the register-side reset
