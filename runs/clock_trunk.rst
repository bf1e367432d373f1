Clock trunk for clk
===================

The ``clk`` tree of R7 is 12 levels deep and reaches the registers at a mean
of 3.414 ns at ss by the flow's estimate (3.733 ns at sign-off). We tried a
trunk of placed clock buffers from the ``clk`` port to the band, with the
stock tree builder working only below the trunk's taps. No trunk came out
earlier or tighter than the stock tree, so the flow is unchanged.

Cause
-----

The stock tree already crosses from the port to the band in one level. Its
first buffer, about 50 um from the pin, drives 766 um of wire to two
``clkbuf_16`` cells at the middle of the band, reached 0.47 ns after the edge.
Levels 2 to 5 then stay within about 150 um of the band's middle, at about
0.3 ns each:

.. code-block:: text

   L1 clkbuf_1_0_0_clk  clkbuf_16 at 1065,635  0.471 ns
   L2 clkbuf_2_0_0_clk  clkbuf_8  at  856,551  0.825 ns
   L3 clkbuf_3_0_0_clk  clkbuf_16 at  721,540  1.154 ns
   L4 clkbuf_4_0_0_clk  clkbuf_8  at  856,660  1.464 ns
   L5 clkbuf_5_0_0_clk  clkbuf_4  at  769,766  1.765 ns

These levels are delay that balances the tree, not transport. What they wait
for is the clock gates. Each of the 51 ``sdlclkp`` gates clocks 24 to 132
registers, and some of these spread over 1 mm. ``u_broadcast_gate`` clocks 96
registers from x = 513 to 1549 um in the south half, and its own tree takes
1.8 ns from the gate's clock pin to its last register. The builder reaches
that gate at 1.86 ns and delays every other branch to match it.

A trunk cannot shorten that chain. Every trunk stage took 0.3 to 0.6 ns at ss
whatever the cell and the wire width, since the RC of 1 mm of met3 adds under
20 ps, and the builder puts a root buffer of its own behind each tap. Below a
tap the builder again went 6 to 10 levels deep for most taps.

Trunks tried
------------

All trunks had ``clkbuf_16`` cells at the pin and along the band's middle,
on met4 up channel B and met3 along the band, with a rule of twice the width
and spacing (``create_ndr``, ``assign_ndr``). Sinks went to the nearest tap.
K0 to K5 and BK0 to BK2 were built on the release placements and measured
right after the tree, before timing repair and before ``axi_clk`` is
balanced. K6 is a whole tree stage.

* K1. Port, centre, two branches and four taps, with the tap nets and the 51
  gated nets given to ``clock_tree_synthesis -clk_nets``. The gated trees
  were built but not balanced against the taps, and the latest registers
  arrived at 5.66 ns.
* K2. The port cell drives four taps directly. Each tap output carried a
  clock of its own while the tree was built, so that the builder traced
  through the gates as it does for the stock tree. Each tap's tree was 6 to
  9 levels deep.
* K3 and K4. 8 and 16 taps at the centroids of their sinks, as K2
  otherwise. The taps' trees were 3 to 10 levels deep.
* K5. K2 with every gate first moved to the median of its registers.
* K6. The stock tree with every gate moved next to the register nearest the
  median of its registers, through ``make cts``.

Delaying the early taps to the latest one would put every register at or
above the latest arrival of each trunk, from 3.85 to 5.66 ns, where the stock
tree's latest is 3.51 ns.

Results
-------

Arrivals are from ``make clock-report`` (registers only, estimated
parasitics). Clock power is report_power's clock group at tt with the
default switching activity, on estimated parasitics, and for R7 and BR4 on
their tree stage (R7 reads 13.4 mW on its final extracted parasitics).

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 10 10 10 16

   * - layout
     - clock tree
     - min (ns)
     - mean (ns)
     - max (ns)
     - spread (ns)
     - clock power (mW)
   * - R7
     - stock, release 1.0
     - 3.351
     - 3.415
     - 3.507
     - 0.156
     - 13.0
   * - K0
     - stock, built again
     - 3.351
     - 3.414
     - 3.507
     - 0.156
     - 13.0
   * - K1
     - trunk, 4 taps, gated nets apart
     - 3.068
     - 3.752
     - 5.658
     - 2.590
     - 14.5
   * - K2
     - trunk, 4 taps
     - 3.278
     - 3.638
     - 3.945
     - 0.667
     - 14.8
   * - K3
     - trunk, 8 taps
     - 2.723
     - 3.624
     - 4.380
     - 1.657
     - 15.4
   * - K4
     - trunk, 16 taps
     - 2.697
     - 3.521
     - 4.257
     - 1.561
     - 15.9
   * - K5
     - trunk, 4 taps, gates moved
     - 3.145
     - 3.513
     - 3.845
     - 0.700
     - 15.0
   * - K6
     - stock, gates moved
     - 3.292
     - 3.383
     - 3.470
     - 0.178
     - 14.7
   * - BR4
     - stock, release 1.0, revision B
     - 3.523
     - 3.625
     - 3.813
     - 0.291
     - 13.1
   * - BK0
     - stock, revision B, built again
     - 3.523
     - 3.625
     - 3.721
     - 0.199
     - 13.1
   * - BK1
     - trunk, 4 taps, revision B
     - 2.851
     - 3.627
     - 4.066
     - 1.215
     - 13.9
   * - BK2
     - trunk, 8 taps, revision B
     - 2.649
     - 3.464
     - 4.054
     - 1.405
     - 14.8

Timing at the route stage is that of release 1.0 (R7 +0.126 ns setup at ss
and +0.091 ns hold at ff from the flow, +0.121 ns and +0.090 ns at sign-off,
BR4 +0.132 ns and +0.078 ns from the flow). No trunk was routed, since each
lost at the tree stage, and K6 was not routed either.

The builder's result moves by up to 0.4 ns with small changes of placement.
With each gate moved to the median point itself rather than to the register
nearest it, the mean was 2.989 ns. Building the gated trees
first and the rest of the tree in a second call gave 3.100 ns on the base and
3.739 ns on revision B, against 3.625 ns for BK0. A gain under about 0.4 ns
therefore needs showing on both revisions before it is kept.

The builder can also copy clock gates so that each copy clocks a cluster of
nearby registers (see ``tools/``). That shortens the gated trees, and it was
earlier on both revisions: a mean of 2.998 ns against 3.414 ns on the base
(latest 3.111 ns, 165 copies) and 3.394 ns against 3.625 ns on revision B
(latest 3.471 ns, 135 copies), for 2.1 and 0.5 mW more clock power. It
changes the netlist, so the routed equivalence proof, the scan shift test and
the gate fault on ``gen_row[0].u_row.u_active_gate`` would have to be run
again. It was not routed or signed off.

Not checked
-----------

* No trunk layout was routed, extracted or timed at ss and ff after repair,
  and no sign-off check was run on any of them.
* The power figures use default switching activity, not the workload that
  sign-off reads.
* The trunk script is not part of the flow.
