Band crossings and the first route
==================================

The first layouts (P1 with 16 rows, P2 with 12) placed with positive setup
slack, but P2's global route overflowed where wires leave the central band:
24% of the die over capacity, 623 gcell edges short, a peak of 338% at the
south end of channel A. P1, whose die was a little wider, had routed.

Cause
-----

We counted the nets with pins both in the band and in a channel or margin
(``make crossings`` on the placed database):

.. list-table::
   :header-rows: 1

   * - placement
     - north edge
     - south edge
   * - P2, committed flow
     - 1,449
     - 1,406
   * - fences for combiners and read registers
     - 528
     - 571
   * - P3, per-lane fetch gates, no fences
     - 1,212
     - 1,126

The data flow needs a few hundred per edge. In P2, 14,736 combiner cells
(the count tables) sat in the band, 4,171 row cells in channel B, and the
queue had spilled into the east margins. One cause was in the netlist:
synthesis had built one fetch and clear decoder for each group of four
combiners (754 shared gates), so about 128 lines ran from one place to four
channels.

Fences cut the crossings to about 550 per edge but overloaded the band's
horizontal tracks, since the band is only 257 um tall (1,419 to 3,784 edges
short). Soft blockages at the channel mouths raised the peak from 167% to
350%.

Fix
---

* The flow gives each lane its own copy of the shared fetch and clear gates
  (2,897 copies, 743 originals removed), so no line fans out to four
  channels.
* The design-wide slew limit became the library's 1.5 ns. At 0.5 ns placement
  had added 6,557 repair buffers, at 1.5 ns 1,270. Every SRAM input keeps
  0.5 ns in the flow's copy of its view, and ``make check-sram-slew`` holds
  them to it after layout (worst 0.345 ns on ``din0``).

With these the first global route of P3 had no overflow. The incremental
routes after repair showed up to 677 short edges, which detailed routing
cleared.

.. list-table:: P3 by stage, flow's own reports, 8 threads
   :header-rows: 1

   * - stage
     - WNS ss (ns)
     - TNS (ns)
     - hold (ns)
     - notes
   * - place
     - +0.38
     - 0
     - 
     - 46.5% placed, 53 s
   * - clock tree
     - -0.07
     - 
     - +0.10
     - clk 3.342 ns, axi_clk 3.424 ns, 38 s
   * - route
     - -0.17
     - -0.40
     - ss +0.32, ff +0.08
     - 0 DRC, 0 antenna, 6 min 30 s
   * - ECO
     - -0.19
     - -0.99
     - ss +0.45, ff +0.12
     - 266 cells changed, 0 DRC

Open after this run: setup at ss misses by about 0.2 ns on the row
projection and ``frame_offset`` paths, which the sign-off run S-R1 confirms.
The units no longer sit where the plan's floorplan puts them, and the plan
says so.
