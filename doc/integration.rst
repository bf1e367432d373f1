Integration notes
=================

``stub_pair_filter`` is a flat hard block of 2054.36 x 1283.84 um with eight
SRAM macros, closed at 80 MHz at the ss corner. These notes give what the chip
around it must provide, what it can rely on, and how to load the views of the
hand-off. Port behaviour and the register map are specified in the
interface document (Interface of stub_pair_filter). Where the two revisions
differ, both are given.

Revisions
---------

The three revisions have the same die, pins and pin order, so any of them
drops into the same place. Revision A1 is the base's first metal revision and
adds the lane mask. Revision B adds the wide window and the same lane mask.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - revision
     - layout
     - sign-off
     - state
   * - base
     - P17
     - R26
     - SIGNOFF PASS with the release bars
   * - A1
     - AP21
     - AR21
     - SIGNOFF PASS with the release bars; ``frozen`` against P17 (base layers, pins, pin order, outline, and via3 to met5 held) passes 8 of 8 items
   * - B
     - BP18
     - BR22
     - SIGNOFF PASS with the release bars; ``frozen`` against P17 (outline, pins and pin order) passes 3 of 3 items

The three runs judged layouts that ``make signoff SIGNOFF_FLAGS=--release``
built from one clean checkout of release 1.3, commit 525aa00, which also
wrote the hand-off folders (README, Release 1.3; runs, Release 1.3). The
layouts are release 1.2's, byte for byte. Release 1.2's hand-off is replaced,
since its revision B models held five input hold arcs below sign-off's timing
of BP18, and the layouts of releases 1.1 and 1.0 are replaced. Figures below
name the layout and run they come from.

Hand-off views
--------------

``make handoff`` writes the views of the base into ``build/handoff``,
``make revb-handoff`` those of revision B into ``build/revb/handoff``, and
``make a1-handoff`` those of revision A1 into ``build/a1/handoff``. Each
folder can be taken as it is, and its ``README.txt`` (written by make) lists
the files with the layout they came from, the checksum of its DEF and the
verdict of the sign-off run whose reports it holds. Its last line tells
whether the GDS is the file that run checked. The merge writes no time stamps,
so a GDS merged again from the same DEF and kit views repeats that file byte
for byte.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``stub_pair_filter.odb``, ``stub_pair_filter.def``
     - the routed database, for the layout tool, and the same layout as DEF
       for every other tool
   * - ``stub_pair_filter.gds``
     - the merged layout with the kit's cells and the SRAM macros below its
       only top cell, ``stub_pair_filter``
   * - ``stub_pair_filter.v``
     - the final netlist, without tap and fill cells
   * - ``scan_chains.txt``
     - clock, length and flops of each scan chain, from ``scan_in`` on
   * - ``stub_pair_filter.lef``
     - the abstract (pins, obstructions, supply pins)
   * - ``stub_pair_filter_<corner>.lib``
     - timing model in ``func`` for ``ss_100C_1v60``, ``tt_025C_1v80`` and
       ``ff_n40C_1v95``
   * - ``stub_pair_filter_<corner>.spef``
     - the final layout's parasitics, with the kit's maximum, nominal and
       minimum RC rules, in that order of the corners, and every coupling
       counted to ground
   * - ``stub_pair_filter_func.sdc``, ``stub_pair_filter_shift.sdc``,
       ``stub_pair_filter_capture.sdc``
     - the block's constraints of each mode (functional, scan shift and scan
       capture), written flat at ss from the final layout, as sign-off reads
       them
   * - ``timing/<mode>/<corner>/``
     - sign-off's ``setup.rpt`` and ``hold.rpt`` (the worst paths of each
       path group) and ``effective.sdc`` (the constraints as timed, with the
       port budgets and their reference registers)
   * - ``timing/report.json``, ``timing/slack.txt``
     - the sign-off run's record, and its slack and clock items
   * - ``base/stub_pair_filter.lef``, ``frozen.txt``
     - revisions B and A1 only. The base's abstract and the lines of
       sign-off's ``frozen`` check that compare the layout with the base's
       final layout (pins, pin order and outline, and for A1 also the base
       layers and the held layers via3 to met5)

Revision B's hand-off needs the base's folder first, which ``HANDOFF_DIR``
names. The timing reports are copied from the sign-off run of the same layout
and never recomputed. The hand-off stops when that run is missing, when it is a
run of the other revision, or when it did not read the DEF being handed off.
Revision B's hand-off also stops unless the base folder holds the layout that
its ``frozen`` check compared with. The layout is read as it stands, so a
hand-off never starts a layout stage.

The variables below point the hand-off elsewhere, for example at a copy of a
layout.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - variable
     - default
     - meaning
   * - ``HANDOFF_LAYOUT``
     - ``PNR_DIR``
     - folder of the final layout
   * - ``HANDOFF_SIGNOFF``
     - ``build/signoff/<name>``
     - output folder of the sign-off run (``--out``)
   * - ``HANDOFF_DIR``
     - ``build/handoff``
     - the base's hand-off folder
   * - ``REVB_HANDOFF_DIR``
     - ``build/revb/handoff``
     - revision B's hand-off folder
   * - ``ARCS_DIR``
     - ``build/compare_arcs``
     - sign-off's timing of every port at each corner (``<name>/<corner>/``),
       which the models are held against, and the comparison of the models
       with it (``<name>.rst``)

Each corner's timing model is written in a session that loads that corner
alone, because with several corners loaded the fast model takes the slow
delays. The SRAM has a typical view only. The slow and typical
corners read a copy of it with the slew limits of its other inputs on the
address and mask pins, the fast corner the same copy under its own name.

In a chip flow the block is placed from the abstract and timed from the
timing model of each corner. For flat timing, read the netlist, the SRAM's
Liberty from the kit and each corner's SPEF on the block's instance
(``read_spef -path``). A simulation of the netlist needs the kit's cell and
SRAM models.

Clocks
------

``clk`` (12.5 ns) and ``axi_clk`` (25 ns) are both ports. ``axi_clk`` must be
``clk`` divided by two outside the block, with its rising edges on every
other rising edge of ``clk`` and its falling edges on the rising edges in
between. The block times every path between the two clocks as synchronous
and has no synchronizer between them, and both of its trees are built to the
same insertion delay.

The skew between the two clock ports, as the clocks arrive at the block's
pins, must not exceed 0.25 ns in either direction at any corner. Sign-off adds
that skew to the inter-clock uncertainty (0.625 ns for setup and 0.30 ns for
hold between ``clk`` and ``axi_clk``). A divider whose output lags ``clk`` by
more breaks hold on the paths from the counters to the register read-back,
and no slower clock cures it.

Sign-off drives every input, the clock ports included, with a
``sky130_fd_sc_hd__buf_4``, and the session that writes the timing models
keeps those drivers. The models themselves hold no driver, and their arcs
count from the clock pins, where the chip's own tree drives them. The two pins
carry different loads (20.6 fF and 5.8 fF at ss in the base), so one kind of
driver delays their edges differently. In the release hand-off at ss, a
session with sign-off's drivers reported 0.12 ns of setup slack for the base
and 0.20 ns for revision B, and the release models' session, which left both
clock pins undriven, 0.12 ns and 0.18 ns. The skew limit therefore applies to
the edges as they arrive at the pins, after the chip's own drivers, and the
chip must count any difference between the two arrivals against the 0.25 ns.

.. list-table:: Clock pins, base, P6, R7
   :header-rows: 1
   :widths: 14 18 22 18 22

   * - corner
     - ``clk`` pin
     - ``clk`` insertion
     - ``axi_clk`` pin
     - ``axi_clk`` insertion
   * - ss
     - 20.6 fF
     - 3.384 to 3.800 ns
     - 5.8 fF
     - 3.457 to 3.536 ns
   * - tt
     - 20.1 fF
     - 1.864 to 2.091 ns
     - 5.6 fF
     - 1.905 to 1.926 ns
   * - ff
     - 19.1 fF
     - 1.236 to 1.387 ns
     - 5.5 fF
     - 1.255 to 1.278 ns

.. list-table:: Clock pins, revision B, BP7, BR4
   :header-rows: 1
   :widths: 14 18 22 18 22

   * - corner
     - ``clk`` pin
     - ``clk`` insertion
     - ``axi_clk`` pin
     - ``axi_clk`` insertion
   * - ss
     - 11.0 fF
     - 3.653 to 4.176 ns
     - 6.2 fF
     - 3.667 to 3.853 ns
   * - tt
     - 10.6 fF
     - 2.051 to 2.319 ns
     - 5.9 fF
     - 2.055 to 2.165 ns
   * - ff
     - 10.3 fF
     - 1.373 to 1.531 ns
     - 5.7 fF
     - 1.360 to 1.432 ns

The insertion delays are the least and greatest clock tree path of the
release models, with an ideal edge at the pin. Sign-off found the mean arrival
of ``clk`` at the registers at 3.733 ns at ss in R7 and 3.977 ns in BR4, with
a buf_4 on the pin. The base's ``clk`` pin carries more wire than revision
B's, since the first buffer of its tree sits about 55 um from the pin and
revision B's beside it.

In scan shift both clocks run at 25 MHz (40 ns) and in phase. Both clocks must
run while either reset is applied.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (register side) are active low and may
change at any time. Each passes a two-flop synchronizer of its own clock, so
the logic enters and leaves reset at the second edge of that clock after the
pin changes. The two resets are independent and either can be applied alone.
``test_mode`` bypasses both synchronizers and is for scan only.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - reset
     - clock
     - clears
   * - ``rst_n``
     - ``clk``
     - the ring, the rows, the queue and the output buffer, the alignment and
       the counters. ``pair_valid`` is low while it lasts.
   * - ``axi_rst_n``
     - ``axi_clk``
     - the AXI slave, ``CONTROL`` and ``NEIGHBORS`` (and ``WIDE_CONTROL`` in
       revision B), which stops pairing. The constants keep their values.

The block comes up in this order:

#. Start both clocks and hold both resets low for at least two edges of each
   clock.
#. Release both resets, and wait for the AXI readies to rise before the
   first transfer.
#. Pulse ``bx_zero`` to align the crossing counter.
#. Write the constants (``PROJECTION``, ``WINDOW``, ``ORIGIN_*``,
   ``PT_SCALE``, ``PHI_*``), which have no reset, and ``NEIGHBORS`` if the
   default is not wanted. In revision B, write ``WIDE_WINDOW`` before
   setting ``WIDE_ENABLE``.
#. Write ``CONTROL`` with the ring offset and ``ENABLE`` set. The offset must
   exceed the largest lateness of the concentrators, in crossings, by two.

The offset can only be changed with ``ENABLE`` clear.

Crossing alignment
------------------

``stub_bx`` and ``bx_zero`` count crossings modulo 128 without restarting at
the orbit. ``bx_zero`` must be high in the first cycle of crossing 0 and its
pulses must be a multiple of 256 ``clk`` cycles apart. The LHC orbit of 3,564
crossings is not a multiple of 128, so the orbit marker must not drive
``bx_zero`` directly. A pulse that finds the block elsewhere than crossing 0
empties the ring and is counted as a misalignment.

Port budgets
------------

The budgets are the delays that the chip may take outside the block. They
count from the mean clock arrival at the block's registers, so in the
sign-off constraints each port delay refers to the register nearest that
mean. ``timing/<mode>/<corner>/effective.sdc`` in the hand-off folder shows
the reference registers as they were timed.

.. list-table::
   :header-rows: 1
   :widths: 36 22 16 26

   * - ports
     - delay outside the block
     - clock
     - share of the period
   * - ``stub_valid``, ``stub_data``, ``stub_bx``, ``bx_zero``
     - 5.6 ns input
     - ``clk``
     - 45%
   * - ``pair_data``, ``pair_valid``
     - 8.1 ns output
     - ``clk``
     - 65%
   * - ``pair_ready``
     - 8.1 ns input
     - ``clk``
     - 65%
   * - ``s_axi_*``
     - 12.5 ns input and output
     - ``axi_clk``
     - 50%
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``, ``test_mode``
     - 3.125 ns in ``func``, 10 ns in ``shift`` and ``capture``
     - ``clk``
     - 25%
   * - ``scan_in[7]``, ``scan_out[7]``
     - 6.25 ns in ``func``, 10 ns in ``shift`` and ``capture``
     - ``axi_clk``
     - 25%
   * - ``rst_n``, ``axi_rst_n``
     - 10 ns maximum delay into the synchronizers
     - asynchronous
     - 

The link formatter owns 65% of the cycle on the pair output. It gets 8.1 ns of
the 12.5 ns for ``pair_data`` and ``pair_valid`` after they leave the block,
and may take 8.1 ns before ``pair_ready`` reaches the block, so its own logic
and the wires to it must fit in those 8.1 ns. On the block's side,
``pair_data`` and ``pair_valid`` come from the output buffer's head register
beside the east pins, and ``pair_ready`` only moves the buffer's read pointer
and reloads that register.

Every input is assumed to be driven by a ``sky130_fd_sc_hd__buf_4`` and every
output to carry 10 fF. Hold is signed off with a minimum delay of 0 ns on
every port. In ``shift`` and ``capture`` the functional ports keep their
functional budgets.

Timing views against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We write the timing model of each corner in a session of ``flow/handoff.tcl``.
It reads the mode's SDC whole, with a ``sky130_fd_sc_hd__buf_4`` on every
input including the clock ports, 10 fF loads and 5% derates, and reads the
corner's parasitics again once the SDC has set the loads. The layout tool's
model writer takes no driver into the model. A model written with the clock
ports' drivers kept, left out, or with no driver at all is the same file byte
for byte, and each arc is tabled by the slew at the pin.

As written, the models fall short of sign-off in two ways, which the session
corrects after writing the file:

* The clock-to-output arcs carry no derate, while the port checks do. We
  scale their late tables by the SDC's late derate and their early ones (the
  groups with an ``sdf_cond``, as the file's head says) by its early derate.
* Each arc is characterized with an ideal ramp at the pin, so the hold arcs
  of an input with a long wire inside the block come out short of sign-off.
  How much of such a port net's delay lies ahead of the pin depends on the
  timer's model of the driver: on revision B's BP18 at tt, the layout tool's
  timer put 0.103 ns of the 190 fF net of ``s_axi_wdata[24]`` ahead of the
  pin and sign-off's 0.243 ns, with the same arrival at the register to 1 ps.

We therefore hold every port check and clock-to-output table against
sign-off's own timing of the port. ``scripts/port_timing.tcl`` is the session
that sign-off times the block with, and make runs it in OpenROAD on the
hand-off's DEF and parasitics at each corner (``scripts/compare_arcs.py
--figures``, into ``ARCS_DIR``). For every port but the two clocks, every
edge at the pin and setup and hold, it gives the worst path to each clock, and
each path's figure counts from the clock pin (table below). The hand-off
session reads the table at the slews that the path had at the clock and data
pins, or for an output at the clock pin's slew and at the pin's capacitance
plus the SDC's load. A setup or hold check or a late delay is raised to at
least the figure plus a guard of 5 ps, and an early delay is lowered to at most
the figure less 5 ps. The guard covers report rounding and the 1 ps within
which that session must repeat sign-off's reported port paths (below). A
table is moved as a whole, and one that already lies on the safe side stays.
A port, edge and check without a clocked path keeps its table as written:
``rst_n`` and ``axi_rst_n``, whose only paths are the bounds of a reset,
``scan_en``, ``test_mode`` and ``scan_out``, and seven AXI inputs without a
path in ``func`` (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and
``s_axi_wdata[31:29]``). Each session's log ends with the number of tables
moved and the largest move. The clock tree paths and pin loads are left as
the writer gave them.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - arc
     - figure
     - model read at
   * - input setup
     - delay from the pin to the register plus the register's setup time,
       less the capture clock's arrival at the register from the clock pin
     - the slews that the path had at the clock and data pins
   * - input hold
     - the capture clock's arrival plus the hold time, less the delay from
       the pin
     - the slews that the path had at the clock and data pins
   * - output
     - arrival at the pin from the launch clock's arrival at the clock pin,
       late for setup and early for hold
     - the clock pin's slew, and the pin's capacitance (the block's own wire)
       plus 10 fF

Both sides count from the block's clock pin, because sign-off's driver on the
clock port stands for the chip's, which the chip counts itself. The pin's
capacitance is counted into the output load because OpenSTA counts it into
the net. The margin of an arc is the model's pessimism: the model's figure
less sign-off's, or sign-off's less the model's for output hold. A negative
margin is optimistic.

``make handoff`` ends with ``scripts/compare_arcs.py`` on the folder
(``handoff-arcs``, its tables in ``ARCS_DIR/<name>.rst``), and fails on an
optimistic arc, or on a report or path that the script can't read. Sign-off's
``setup.rpt`` and ``hold.rpt`` hold only the worst paths of each group, so the
script compares each model with the same session's paths of every port, and
first checks that session against sign-off: every path of sign-off's reports
from or to a port must come out of it the same to 1 ps, or be beaten there by
a worse path of the same port, edge and clock; otherwise the script stops.
Since the models are held against that session's figures, the comparison
tests the moves of the tables and the session's agreement with sign-off's
reports. It does not time the block a second way.

On the hand-off folders of release 1.3's release run (pass 1 on commit
525aa00: P17 with R26, AP21 with AR21, BP18 with BR22), every one of
sign-off's reported port paths came out of the session the same to 1 ps (20
in the base and in A1, 22 in revision B), and no arc of any revision's models
is optimistic. Of each corner's 1,368 arcs, 76 have no clocked path.

.. list-table:: Port arcs against sign-off, release 1.3
   :header-rows: 1
   :widths: 12 8 22 22 14 10

   * - revision
     - corner
     - setup, least margin
     - hold, least margin
     - greatest margin
     - optimistic
   * - base, P17
     - ss, tt, ff
     - +0.005 ns
     - +0.005 ns
     - +0.146, +0.097, +0.067 ns
     - 0
   * - A1, AP21
     - ss, tt, ff
     - +0.005 ns
     - +0.005 ns
     - +0.147, +0.097, +0.068 ns
     - 0
   * - B, BP18
     - ss, tt, ff
     - +0.005 ns
     - +0.005 ns
     - +0.242, +0.145, +0.100 ns
     - 0

A margin above the guard is one where the written table already lay beyond
sign-off's figure. The script's tables of that run, by port group and with
the clock pins, are in ``runs/arcs_release_1_3/``.

Two things are left to the chip:

* The models keep the early times of each clock-to-output arc in a separate
  group marked by an ``sdf_cond``. OpenSTA 3.1.0 reads those groups the
  other way round. A model in a small test netlist gave the ``sdf_cond``
  group for max and the other for min, which with the derated tables makes
  every output 10% optimistic both ways. A chip timed in OpenSTA must
  therefore not read the models' output arcs as they stand. It should time
  the block flat from its netlist and parasitics, or read each corner's model
  once for setup and once for hold with the other group removed.
* A chip that derates the block's instance as well counts the 5% twice on
  the output arcs, which is pessimistic.

Pair output
-----------

The link formatter takes pairs on ``pair_valid`` and ``pair_ready`` with the
usual valid/ready rules. ``pair_ready`` must not stay low for more than 16
cycles in a row. Under that bound every pair leaves within 107 crossings of
its read, so its 7-bit crossing number is unambiguous. A longer stall is not
an error, but queued records of 64 crossings or older are then dropped and
counted in ``STALE_DROP_COUNT``.

.. list-table:: Pair word
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - 6:0
     - crossing number
   * - 8:7, 10:9
     - inner quarter and slot
   * - 12:11, 14:13
     - outer quarter and slot
   * - 25:15
     - inner position
   * - 37:26
     - phi
   * - 46:38
     - pT, signed, -255 to 255
   * - 47
     - 0 in the base. In revision B, set for a pair that matched the wide
       window only, and always 0 while ``WIDE_ENABLE`` is clear.

The formulas for phi and pT are in the interface document.

Registers
---------

The register map is the same in both revisions except for the rows below. A
driver written for the base runs unchanged on revision B, which behaves as the
base while ``WIDE_ENABLE`` is clear.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - address
     - base
     - revision B
   * - 0x00
     - ``ID`` reads 0x53504600
     - ``ID`` reads 0x53504601
   * - 0x30
     - spare, SLVERR
     - ``WIDE_WINDOW``, [7:0] ``WIDE_BASE``, [10:8] ``WIDE_SHIFT``, no reset
   * - 0x34
     - spare, SLVERR
     - ``WIDE_CONTROL``, [0] ``WIDE_ENABLE``, reset by ``axi_rst_n``

Pins, obstructions and layers
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - edge
     - layer
     - ports, each bus in bit order
   * - west
     - met3
     - ``stub_valid[7:0]``, ``stub_data[127:0]``, ``stub_bx[55:0]`` (192 pins)
   * - east
     - met3
     - ``pair_valid``, ``pair_ready``, ``pair_data[47:0]`` (50 pins)
   * - south
     - met2
     - AXI4-Lite slave, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``,
       ``bx_zero``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]`` (121 pins)

Every signal pin sits on the die edge. The abstract blocks every layer from
the wells to met5 over the whole die, so the block leaves no routing layer to
the chip over its area, and the chip's cells and wires stay outside the die.
The chip reaches each pin from outside on the pin's layer and must leave
itself room for those wires along the three pin edges. Inside, signals use
met1 to met4 and power uses met4 and met5. Revision B keeps every pin, its
shape and its order, and ``frozen.txt`` in its hand-off folder holds
sign-off's comparison with the base.

Supplies and power
------------------

The block has one supply net, ``VDD``, and one ground net, ``VSS``, shared by
the standard cells (``VPWR``, ``VGND``) and the SRAM macros (``vccd1``,
``vssd1``). Each rail has 26 met5 straps (1.6 um wide, four of them
1.74 um) that run across the whole die, west edge to east edge, in power and
ground pairs. The chip's grid meets them at their ends on the west and east
edges. The abstract gives each strap as a pin shape, with the 10 um feed
points at both ends, and also gives the met4 straps below as pin shapes of
the same nets. Those lie inside the obstruction under met5 and cannot be
reached from outside.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - base, R7
     - B, BR4
   * - power, workload at tt (estimate)
     - 127.0 mW
     - 133.0 mW
   * - of which in the SRAMs (estimate)
     - 72.7 mW
     - 72.7 mW
   * - static drop per rail inside the block, at that power
     - 0.76% (13.7 mV)
     - 0.78% (14.0 mV)
   * - left to the chip of the 3% limit
     - 2.24% (40 mV)
     - 2.22% (40 mV)

The drop limit is 3% of the supply per rail, from the chip's supply to any
pin inside the block, with 6 mW assumed for each SRAM macro. Sign-off computes
the block's share with every one of the 104 met5 feed shapes of each rail held
at the ideal supply. In a hierarchy the chip's own grid therefore may drop at
most the rest, about 40 mV at 1.8 V, at every feed shape of the block, and
must feed both the west and the east ends of every strap.

Scan
----

The block has eight chains of muxed scan flip-flops. Chains 0 to 6 are on
``clk`` and chain 7 on ``axi_clk``, so no chain crosses a clock, and none ends
on a synchronizer's first stage. The order and length of each chain are in
``scan_chains.txt`` of the hand-off folder, written by the layout flow with
the routed database. ``make scan-shift`` flushed all eight chains on P6 and
on BP7 in the release run.

In shift, ``scan_en`` and ``test_mode`` are high and both clocks run at 25 MHz
in phase. ``scan_en`` is also the test enable of every clock gate, so the
gated registers shift. ``test_mode`` bypasses both reset synchronizers, and
the tester holds both reset pins high while it shifts. Each ``scan_out`` bit
is its chain's last flop ANDed with ``scan_en``, so it is low outside shift.
In functional operation ``scan_en`` and ``test_mode`` must be held low.

Sign-off times ``func``, ``shift`` and ``capture``. In capture ``scan_en`` is
low, ``test_mode`` is high and both clocks run at 25 MHz in phase. Every
flip-flop takes its functional input, and every clock gate follows its
functional enable because ``scan_en`` alone drives its test enable. The resets
reach the registers from the pins, with the same 10 ns bound as in shift.

Estimates
---------

The SRAM macro has a typical view only. Every path into or out of a bank is
therefore timed at ss and ff from that view with a 10% derate, and is an
estimate. The same holds for the minimum period in the timing models, the
SRAM share of the power and the static drop, which also rests on the 6 mW
assumed for each macro. The port arcs of the timing models start or end at
registers next to the pins, so they do not rest on the SRAM's view. The clock
insertion figures of ``make clock-report`` come from estimated parasitics.

Not checked
-----------

The GDS holds filler cells (no decap cells) but no metal density fill, and
sign-off's DRC deck did not check density in either release run. The chip's
fill step must cover the block's area, which the abstract blocks on every
layer. The GDS has one top cell, ``stub_pair_filter``, with the kit's cells
and the SRAM macros below it. Its rule checks and LVS are sign-off's, run on
the block alone; nothing was checked with the chip around it.
