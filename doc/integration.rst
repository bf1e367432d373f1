Integration notes
=================

``stub_pair_filter`` is a flat hard block with eight SRAM macros. These notes
give what the chip around it must provide and what it can rely on. Port
behaviour and the register map are in the interface document (Interface of
stub_pair_filter).

Clocks
------

``clk`` (80 MHz) and ``axi_clk`` (40 MHz) are both ports. ``axi_clk`` must be a
divide-by-two of ``clk`` whose rising edges fall on every other rising edge of
``clk``. The block times every path between the two clocks as synchronous and
has no synchronizer between them, and both clock trees inside the block are
built to the same insertion delay.

The skew between the two clock ports, as they arrive at the block's pins, must
not exceed 0.25 ns in either direction at any corner. The block is signed off
with that skew added to the inter-clock uncertainty (0.625 ns for setup and
0.30 ns for hold between ``clk`` and ``axi_clk``). A divider whose output lags
``clk`` by more than that breaks hold on the paths from the counters to the
register read-back, and no slower clock cures it.

Both clocks must run while either reset is applied. In scan shift both clocks
run at 25 MHz (40 ns).

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (register side) are active low and may
change at any time. Each is synchronized inside the block to its own clock, so
the logic enters and leaves reset on a clock edge, two edges after the pin
changes. The two resets are independent, and either can be applied alone.
``test_mode`` bypasses both synchronizers and is only for scan.

Crossing alignment
------------------

``stub_bx`` and ``bx_zero`` count crossings modulo 128 without restarting at
the orbit. ``bx_zero`` must be high in the first cycle of crossing 0 and its
pulses must be a multiple of 256 ``clk`` cycles apart. The LHC orbit of 3,564
crossings is not a multiple of 128, so the orbit marker must not drive
``bx_zero`` directly: a pulse that finds the block elsewhere than crossing 0
empties the ring and is counted as a misalignment.

Bring-up
--------

#. Release both resets with both clocks running.
#. Pulse ``bx_zero`` to align the crossing counter.
#. Write the constants (``PROJECTION``, ``WINDOW``, ``ORIGIN_*``,
   ``PT_SCALE``, ``PHI_*``), which have no reset, and ``NEIGHBORS`` if the
   default is not wanted.
#. Write ``CONTROL`` with the ring offset and ``ENABLE`` set. The offset must
   exceed the largest lateness of the concentrators, in crossings, by two.

The offset can only be changed with ``ENABLE`` clear.

Pair output
-----------

The link formatter takes pairs on ``pair_valid`` and ``pair_ready`` with the
usual valid/ready rules. ``pair_ready`` must not stay low for more than 16
cycles in a row. Under that bound every pair leaves within 107 crossings of its
read, so its 7-bit crossing number is unambiguous. A longer stall is not an
error, but queued records of 64 crossings or older are then dropped and
counted in ``STALE_DROP_COUNT``.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - ports
     - delay outside the block
     - clock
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
     - 12.5 ns input and output
     - ``axi_clk``
   * - ``scan_in``, ``scan_out``
     - 10 ns input and output, shift mode only
     - ``clk`` (chains 0 to 6), ``axi_clk`` (chain 7)
   * - ``rst_n``, ``axi_rst_n``
     - asynchronous
     - 

Delays count from the mean clock arrival at the block's registers. Every input
is assumed to be driven by a ``sky130_fd_sc_hd__buf_4`` and every output to
carry 10 fF. Hold is signed off with a minimum delay of 0 ns on every port.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - ports, each bus in bit order
   * - west
     - ``stub_valid[7:0]``, ``stub_data[127:0]``, ``stub_bx[55:0]`` (192 pins)
   * - east
     - ``pair_valid``, ``pair_ready``, ``pair_data[47:0]`` (50 pins)
   * - south
     - AXI4-Lite slave, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``,
       ``bx_zero``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]`` (121 pins)

Signal pins and routing use met1 to met4. Revision B keeps every pin, its
shape and its order.

Supplies
--------

The block has one supply net, ``VDD``, and one ground net, ``VSS``, shared by
the standard cells (``VPWR``, ``VGND``) and the SRAM macros (``vccd1``,
``vssd1``). The block's
grid ends in met5 straps, which the chip connects to. The static drop inside
the block is held to 3% of the supply per rail, with 6 mW assumed for each SRAM
macro. A chip that adds its own drop above the block must share the 3% with it.

Scan
----

Eight chains, all of muxed scan flip-flops. Chains 0 to 6 are on ``clk`` and
chain 7 is on ``axi_clk``. In shift, ``scan_en`` and ``test_mode`` are high and
both clocks run at 25 MHz. ``scan_en`` is also the test enable of every clock
gate, so the gated registers shift. The chain order is written by the layout
flow with the routed database.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff``.
The timing views and parasitics are written for each corner in a session that
loads that corner alone, because with several corners loaded the fast view
would take the slow delays.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - file
     - contents
   * - ``stub_pair_filter.gds``
     - the merged layout, SRAM macros included
   * - ``stub_pair_filter.lef``
     - abstract with every pin, its antenna figures, and each used layer
       blocked over the die
   * - ``stub_pair_filter.v``
     - the final netlist, without tap and fill cells
   * - ``stub_pair_filter_<corner>.lib``
     - timing model in the functional mode for ``ss_100C_1v60``,
       ``tt_025C_1v80`` and ``ff_n40C_1v95``
   * - ``stub_pair_filter_<corner>.spef``
     - parasitics extracted with the kit's maximum, nominal and minimum RC
       rules, in that order of the corners
   * - ``stub_pair_filter_func.sdc``, ``stub_pair_filter_shift.sdc``
     - the block's constraints of each mode, written flat from the final
       layout, with the port delays referred to its clock tree

The SRAM macros have a typical view only, so the timing through them at the
slow and fast corners is an estimate, with the derate of the block's own
constraints (10% on their delays).
