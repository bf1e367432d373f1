Revision B closure
==================

Sign-off run BR2 missed setup by 0.061 ns at ss on six endpoints, all from
bank 3's read register to row 7's projection. The read register drove 141 fF
and a ``buf_6`` behind it 249 fF at 0.77 ns of slew, because each inner
bank's read word reached the three rows of its quarter and the selector's
position table. The flow's own routed timing had read the same layout 0.24 ns
worse than sign-off (runs, Timing correlation), so its ECO stage repaired the
wrong paths. We took the causes in this order: the load, the routing that the
new netlist needed, the clock tree, and the ECO stage's margin.

Read register
-------------

The selector reads only the two positions of an inner word. Each inner bank
now keeps a second register of those 22 bits, clocked by the same gate as the
read register, and the selector takes its positions from it. The rows keep
the full read word. The outer banks are unchanged. Latency does not change,
and synthesis gives 41,048 cells (8,908 registers), 2,008 more than the base.

A first version (BX8) copied the whole word in all eight banks. Its global route
ended with 1,872 gcell edges short of free tracks and a peak of 303% at the
north mouth of channel A, beside bank 1's data pins, and detailed routing
stalled at 1,687 violations after eight passes, so we stopped it. The
positions-only copy in the inner banks gave 2,167 edges short at the same
place, in a trial at four threads (BX9). The congestion map showed both hot spots
inside channels A and C, next to their mouths, where the placer had put
combiner, lane and bank logic that can leave the channel only through its
mouth.

Narrow channels
---------------

Channels A and C now hold soft placement blockages from the band edge to the
core edge, so the placer keeps logic out of them and repair can still place
buffers there. With them the first global route left no gcell edge short of
free tracks and a peak of 160% in the band centre, and detailed routing went
from 58,033 violations to 0 in its fifth pass (base: four). We read the map
again and kept the placement density of 0.66 and the 150 rounds of the first
global route. A run with the base's density was not made.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 18 20

   * - layout
     - edges short
     - peak
     - routing passes
     - result
   * - BP4 (BR2's netlist)
     - 0
     - 146%
     - 10
     - routed
   * - BX8, full copy, all banks
     - 1,872
     - 303%
     - stopped at 8
     - 1,687 violations
   * - BX9, positions, inner banks
     - 2,167
     - 287%
     - not run
     - trial at four threads
   * - BP5, with the blockages
     - 0
     - 160%
     - 5
     - routed

Clock tree
----------

The tree of ``clk`` is 12 cells deep at most registers. The port sits on the
south edge, and the first six levels are single or paired buffers that carry
the clock about 1.3 mm to the band and the north row at about 0.3 ns each at
ss. Clock gates hang at depths 7 to 10, each with a tree of two levels behind
it. The bank read registers sit behind their bank's data gate at depth 10,
like the rows' projection registers behind their own gates, so the two ends of
the failing path shared the tree up to depth 9 and differed by the cells
below. On BR2's worst path that was 0.50 ns of arrival difference, of which
the reconvergence credit took back 0.28 ns and about 0.15 ns was the 5% derate
on the 1.5 ns below the common point.

We built the tree alone on a fixed placement with other settings:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - tree settings
     - mean ``clk`` (ns)
     - buffers
     - slack before repair (ns)
   * - flow (clusters of 24 within 100 um, ``clkbuf_4`` to ``16``)
     - 3.394
     - 1,493
     - -0.84
   * - no ``clkbuf_4``, clusters of 40 within 150 um
     - 3.370
     - 990
     - -1.09
   * - no ``clkbuf_4``, clusters of 48 within 200 um
     - 3.428
     - 869
     - -1.16
   * - as the second, 400 um between buffers
     - 3.536
     - 1,028
     - -0.76

Larger clusters and stronger cells halved the buffer count but moved the
insertion delay by less than 0.15 ns, because the depth comes from the way
from the south-edge port to the far corners, not from the leaves. The pins
are frozen to the base's, so the port stays where it is, and we kept the
flow's settings. The insertion delay is 3.63 ns for ``clk`` and 3.59 ns for
``axi_clk`` after the tree of BP5, and the two trees stay balanced within
0.10 ns by the flow's delay cells at the root of ``axi_clk``. This item is
not cut.

ECO margin
----------

BP5 met every limit before the ECO stage, with +0.05 ns of setup at ss, so
the stage changed nothing. Its worst path was a stub lane input. Placement
moves slack by up to 0.3 ns between runs, so revision B's ECO stage now also
repairs where setup slack falls below 0.10 ns (``eco_setup_margin``; the base
keeps 0). On BP5's routed database that resized 42 cells, added 301 hold
buffers and routed 629 nets again.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - layout
     - setup at ss (ns)
     - hold at ff (ns)
     - note
   * - BP4 (BR2)
     - -0.061
     - +0.091
     - sign-off
   * - BQ1, BP4 with the ECO stage on OpenROAD's extraction
     - +0.08
     - +0.09
     - trial at four threads, not kept
   * - BP5
     - +0.05
     - +0.09
     - no ECO change
   * - BP6
     - +0.20
     - +0.11
     - ECO margin 0.10 ns

The figures of BP5 and BP6 are the flow's reports on OpenROAD's extraction,
which lie within 3.2 ps of sign-off's on BP4. The trial on BP4 shows that the
corrected ECO stage alone would have closed BR2's layout, at less margin.

Shift mode
----------

A sign-off run on BP6 (BR3a, not recorded) passed ``func`` and failed setup
in ``shift`` at ss by 0.485 ns on four endpoints, from ``rst_n`` through the
reset bypass mux and the core reset tree to ``u_registers.s_axi_rdata[0]``.
In shift ``test_mode`` is high, so the reset reaches data pins through the
bypass within its 10 ns bound. The flow's constraints hold ``test_mode`` low,
so no stage had timed that path, and BR2 had passed it by 1.1 ns of chance.
Revision B's ECO stage now also judges setup with ``test_mode`` held high and
repairs it in a second pass. It read the path at -0.48 ns, as sign-off did.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - layout
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - BP6
     - +0.20
     - +0.11
     - -0.485 (BR3a)
     - passed (BR3a)
   * - BP7
     - +0.20
     - +0.11
     - +0.12
     - +0.11

The base
--------

The base keeps its single read register. The base RTL changes only for a
report's reason, here the same bank-to-row path within 0.1 ns of zero. In the
release run R7 the five worst setup paths of ``clk`` at ss all run from
``row_shift_b[1]`` to row 7's projection registers, at +0.121 to +0.201 ns,
and no bank read register starts any of the reported paths.

