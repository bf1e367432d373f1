Release 1.3
===========

Release 1.3 writes the hand-off views of release 1.2's layouts again, with
timing models held against sign-off's own timing of every port, and stops the
hand-off on any model arc below that timing. The RTL, constraints, flow
settings and layouts are release 1.2's.

The fault
---------

``scripts/compare_arcs.py`` on release 1.2's hand-off folders (the release
run on 0355cc0, pass 4 of release 1.2) found 0 optimistic arcs in the base
and A1, and 5 in revision B, all hold arcs of a falling input whose figure
came from the script's own run:

.. list-table:: Optimistic arcs of release 1.2, revision B, BP18, BR20
   :header-rows: 1
   :widths: 10 22 16 18 18 16

   * - corner
     - port
     - arc
     - sign-off's timing
     - model
     - margin
   * - tt
     - ``s_axi_wdata[24]``
     - hold, fall
     - 1.378 ns
     - 1.347 ns
     - -0.031 ns
   * - tt
     - ``stub_data[58]``
     - hold, fall
     - 1.197 ns
     - 1.192 ns
     - -0.005 ns
   * - ff
     - ``s_axi_wdata[24]``
     - hold, fall
     - 0.964 ns
     - 0.936 ns
     - -0.028 ns
   * - ff
     - ``stub_data[40]``
     - hold, fall
     - 1.024 ns
     - 1.016 ns
     - -0.008 ns
   * - ff
     - ``stub_data[58]``
     - hold, fall
     - 0.775 ns
     - 0.761 ns
     - -0.014 ns

The hand-off session held each hold table against its own worst path,
counted from the pin, with its own delay of the port's driver added back.
The two timers split a long port net differently between the driver and the
wire. For ``s_axi_wdata[24]`` falling at tt on BP18, whose 190 fF net runs to
its first buffer ``rebuffer19887`` (``clkbuf_4``):

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 18 20

   * - timer
     - driver (``buf_4``)
     - ``rebuffer19887``
     - pin time
     - arrival at D
   * - hand-off session (layout tool)
     - 0.1031 ns
     - 0.5384 ns
     - 2.0861 ns
     - 2.9180 ns
   * - sign-off's (OpenROAD)
     - 0.2433 ns
     - 0.3976 ns
     - 2.2261 ns
     - 2.9172 ns

On light nets both timers give the driver nearly the same delay (0.0075 and
0.0076 ns on ``stub_bx[3]``, 2.9 fF), but above about 100 fF the layout
tool's driver delay stays near 0.1 ns while sign-off's grows with the net
(0.0917 against 0.1215 ns at 104 fF on ``stub_data[44]``, 0.1063 against
0.2233 ns at 181 fF on ``stub_data[58]``). The added-back driver delay
covered the difference only while it was smaller than that delay.

The check
---------

Before the mend, ``scripts/compare_arcs.py`` printed the count of optimistic
arcs and exited 0, and no target ran it. From ec653d9 it exits 1 on an
optimistic arc, and ``make handoff`` runs it on its folder
(``handoff-arcs``). The target's command on release 1.2's revision B
folder gave::

  Optimistic arcs (margin below -0.0005 ns), stub_pair_filter_revb: 5
  compare_arcs: optimistic arcs, 5 in stub_pair_filter_revb

with exit 1. With the ports extended to ``scan_in``, ``scan_en``,
``test_mode``, the resets and ``scan_out`` (3c9beba), the same comparison of
release 1.2's three folders gave base 0, A1 0 and revision B 5, exit 1.

The mend
--------

Two mends were tried on copies of the release 1.2 layouts, with the hand-off
sessions run by hand, one corner a session, and compared with sign-off's
reports of R24, AR19 and BR20:

* Still in the hand-off session, the hold figure counted from the driving
  cell's input, with the driving cell's table delay into the port net's whole
  capacitance as one load taken as the most that any timer puts ahead of the
  pin. It left 0 optimistic arcs, with least hold margins of +0.022 ns (B at
  ff) to +0.106 ns (base at ss) and median hold margins of +0.057 to
  +0.165 ns. It was not kept, because it is no bound on sign-off's timer.
  On light nets both timers report the driver's delay above its delay at no
  load (0.0076 ns on ``stub_bx[3]``, where the cell's table gives about
  0.11 ns at 2.9 fF). Read so, sign-off's 0.2433 ns on ``s_axi_wdata[24]``
  puts that driver at about 0.35 ns, more than the 0.293 ns that the table
  gives the cell into the whole net as a lumped load, and the arc passed only
  by the part of the cell's delay at no load that the figure counted in.
* Kept (3c9beba): the figures come from ``scripts/port_timing.tcl``, the
  session that sign-off times the block with, which make runs in OpenROAD on
  the hand-off's DEF and parasitics (``scripts/compare_arcs.py --figures``).
  The hand-off session moves each table to the safe side of those figures
  plus the guard of 5 ps, and its own port timing is no longer used. On the
  copies: 0 optimistic arcs at every level, every arc's margin +0.005 ns or
  more, the greatest hold margins +0.030 ns (base at ss) and +0.118 ns (B at
  ss), and every one of sign-off's reported port paths the same to 1 ps.

Release run, pass 1
-------------------

A clean clone of 525aa00 with an empty ``build/`` ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` from 22:37:13Z to 23:31:10Z
(53 min 57 s), exit 0::

  SIGNOFF PASS stub_pair_filter: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS stub_pair_filter_a1: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS stub_pair_filter_revb: 32 passed; not applicable: rebuilt, levels
  Optimistic arcs (margin below -0.0005 ns), stub_pair_filter: 0
  Optimistic arcs (margin below -0.0005 ns), stub_pair_filter_a1: 0
  Optimistic arcs (margin below -0.0005 ns), stub_pair_filter_revb: 0

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 33 33

   * - revision
     - layout
     - run
     - DEF sha256
     - GDS sha256
   * - base
     - P17
     - R26
     - ``712ee6526c0a92a8d11979d3dcb40bd9a3829a989aa203cd3a7cc3057430d085``
     - ``9bf22af6a07c743e350c04c3b75e1b90fa2b615c988d715d1a5d794eb54b3f29``
   * - A1
     - AP21
     - AR21
     - ``960ef16e82346c8bd93d3ae9269bc926e7dad3e86a610bd737d5775754252104``
     - ``a85f19310bd3dd0ea0a6a597c58bc1173b9ac6d8f04f7d9dc2eb7fe9f625e2e1``
   * - B
     - BP18
     - BR22
     - ``6b5d53faecdb22b54e77104904cef928ad366b285d973c1e9fbfe1709e3d4ce9``
     - ``e8f3c42dc31b5b9444ebde7c83d613a3de7ede2ac972b0fc0af6e58f126fa7c1``

The six digests are release 1.2's (pass 4 on 0355cc0), and every figure of
the three ``report.json`` files equals pass 4's but the testbench's run time
(``rtl_simulation_s``). Against the hand-off folders of pass 4, the netlists,
GDS, abstracts and SDC files are the same files, the parasitics differ only
in the date line of their extraction, and the nine timing models differ.
Each hand-off's README ends with its GDS "read by that run".

``make handoff`` compared each level's models with sign-off's timing (tables
in ``runs/arcs_release_1_3/``, the script's output): every reported port path
of sign-off's came out of the session the same (20 in the base and A1, 22 in
B), and every arc at every corner has a margin of +0.005 ns or more. Of each
corner's 1,368 arcs, 76 have no clocked path. The calibration logs give
1,055 to 1,210 tables moved of 1,372 in the base and A1, and 1,004 to 1,191
in B; the largest moves are on ``stub_data[100]`` hold (base, A1, +0.137 ns
at ss) and ``s_axi_wdata[24]`` hold (B, +0.223 ns at ss).

``check-sram-hold`` read at most +0.663 ns at ss and +0.223 ns at ff in the
base and A1, and +0.664 ns and +0.215 ns in B. After the run,
``scripts/gate_clock_slew.tcl`` on the three sign-off folders found 13 of 51
clock gates above 150 ps at tt in the base and A1 (worst 388.2 ps,
``u_selector.u_record_gate``) and 4 in B (worst 188.9 ps,
``u_selector.u_high_gate_0``). ``.ci/run`` passed on another clean clone of
525aa00 beside it, from 22:37:22Z to 22:53:50Z.

Timing models before release 1.3
--------------------------------

The integration notes described the calibration and its results up to
release 1.2 as follows; the text is kept here as it stood there.

that times the block as sign-off does. It reads the mode's SDC whole, with a
``sky130_fd_sc_hd__buf_4`` on every input including the clock ports, 10 fF
loads and 5% derates, and reads the corner's parasitics again once the SDC
has set the loads. The layout tool's model writer takes no driver into the
model. A model written with the clock ports' drivers kept, left out, or with
no driver at all is the same file byte for byte, and each arc is tabled by the
slew at the pin.

The written models fall short of sign-off in two ways, which the session
corrects after writing the file:

* The clock-to-output arcs carry no derate, while the port checks do. At the
  SDC's 5% they came out 0.21 to 0.27 ns short of sign-off's late arrival at
  ss, and as much beyond its early one, so both setup and hold at a chip's
  registers behind the block's outputs read better than sign-off's. We scale
  their late tables by the SDC's late derate and their early ones (the
  groups with an ``sdf_cond``, as the file's head says) by its early derate.
* Each arc is characterized with an ideal ramp at the pin. On an input with
  a long wire inside the block, such as ``stub_data[24]`` (139 fF from the
  pin to a delay cell), a timer puts part of the delay ahead of the pin or
  behind it depending on how it models the driver. With the same arrival at
  the register to 1 ps, sign-off's OpenROAD put 0.09 ns more of it ahead of
  the pin than the layout tool, and the models' hold arcs of such inputs
  were up to 0.10 ns short at ss.

We therefore hold every port check and clock-to-output table against the
session's own worst path of that port, edge and clock, counted from the clock
pin. The table is read at the slews that the path had at the clock and data
pins, and at the pin's capacitance plus the SDC's load. A setup check or a
late delay is raised to at least the session's figure plus a guard of 5 ps,
and an early delay is lowered to at most the figure less 5 ps. The guard
covers report rounding and the difference between the session's timer and
sign-off's: on P12 the session read the clock-to-output of ``pair_data[12]``
at ss 2.6 ps later than sign-off, 1.1 ps of it in the clock port's driver
and the rest in the output buffer, and the guard of 2 ps used before
release 1.1 left that hold arc 1 ps optimistic. A hold check is raised in
the same way, with the delay from the pin counted short by the input driver's
own delay, which covers any split of a port net between driver and wire. A
table is moved as a whole, and one that already lies on the safe side stays.
Each session's log ends with the number of tables moved and the largest move
(0.56 ns, ``stub_data[21]`` hold, at ss in the base's P6). The clock tree
paths and pin loads are left as written, so the clock-pin tables above hold
for these models too.

``scripts/compare_arcs.py`` compares each port of the stub lanes
(``stub_*``, ``bx_zero``), of the pair output (``pair_valid``,
``pair_data``, ``pair_ready``) and of the AXI slave, for setup and hold, for
a rising and a falling edge at the pin, at each corner. Both sides count from
the block's clock pin, because sign-off's driver on the clock port stands for
the chip's, which the chip counts itself.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - arc
     - sign-off's figure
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

The pin's capacitance is counted into the output load because OpenSTA counts
it into the net. The margin is the model's pessimism, which is the model's
figure less sign-off's, or sign-off's less the model's for output hold. A
negative margin is optimistic.

Sign-off's ``setup.rpt`` and ``hold.rpt`` hold only the worst paths of each
group, so the script repeats sign-off's timing session in OpenROAD and reports
each port's worst path of each edge. The session reads sign-off's libraries,
the hand-off's DEF and SPEF and the project's SDC with sign-off's variables,
times with propagated clocks and on-chip variation, and reads the SPEF again
after the SDC. Every path of sign-off's reports from or to a compared port
must come out of that run the same to 1 ps, or be beaten there by a worse path
of the same port, edge and clock, which the model then follows; otherwise the
script stops. Each row names whether its figures come from sign-off's reports
or from the script's own run. For the base (P6, R7) all 23 such paths came out
the same to 0.1 ps, and for revision B (BP7, BR4) all 18. Outside the script,
the same session gave every one of the 36,826 endpoint slacks of R7 at each of
the three corners, setup and hold, with the same start, equal to the slack in
sign-off's own records (``sta.tsv``) to 1e-6 ns.

Read in this way, the release models of P6 were optimistic on 1,854 of their
4,008 arcs. The output arcs were optimistic by 0.21 to 0.27 ns at ss, 0.12 to
0.14 ns at tt and 0.08 to 0.09 ns at ff, the inputs' hold arcs by up to
0.10 ns (``stub_data[24]``) at ss, and setup arcs by up to 3 ps. The tables
of release 1.0 (0.02 to 0.05 ns of hold below sign-off on AXI inputs) counted
the capture clock from the ideal edge ahead of sign-off's ``buf_4`` on the
clock port, and read the model at a zero clock slew. Counted from the pin,
those AXI inputs were within 2 ps of sign-off, on the safe side. The rest was
the driver's delay (0.03 ns on ``axi_clk`` at ss) and the slew it gives
(0.05 ns), both of which the chip counts itself.

The tables below come from models that ``flow/handoff.tcl`` wrote from copies
of the release layouts P6 and BP7 (the Makefile's command, one corner a
session), compared with the reports of R7 and BR4 and with the script's own
run. No arc is optimistic, and a least margin shown as -0.000 ns lies less
than half a picosecond below zero. The greatest margins are all on inputs'
hold arcs, and are mostly the driver's delay that those arcs count short.
Seven AXI inputs have no path in ``func`` (``s_axi_awaddr[1:0]``,
``s_axi_araddr[1:0]`` and ``s_axi_wdata[31:29]``), which leaves 28 arcs at
each corner without a figure.

The same script on release 1.1's three hand-off folders, as the release run
of pass 5 (runs, Release 1.1) wrote them from P12 (R12), AP13 (AR7) and BP13
(BR11) with the guard of 2 ps, found three arcs optimistic by no more than
1 ps: the falling output hold arc of ``pair_data[12]`` at ss in the
base and in revision A1, and one more ``pair_data`` output hold arc at ss in
the base. The cause is the 2.6 ps by which the session's timer read that
clock-to-output later than sign-off (above), and the guard is 5 ps since.
On the hand-off folders of the release run (pass 6), written from P12 (R13),
AP13 (AR8) and BP15 (BR15) with the guard of 5 ps, the script found 0
optimistic arcs in each of the three revisions (runs, Release 1.1, pass 6).
A repeat of that run on another machine (pass 7: R14, AR9, BR16, with the
same DEF and GDS digests) gave the same: 0 optimistic arcs, least margins
of +0.002 ns at ss and +0.003 to +0.004 ns at tt and ff. There A1's 22 and
B's 28 reported port paths came out the same, and of the base's 23 all but
``s_axi_awaddr[3]`` setup, falling, at ff, where the own run found a worse
path (1.5014 ns against 1.4742 ns). The record of pass 5 says that every
reported path came out the same there; it read the same layout P12, and that
statement was not checked again.

On the hand-off folders of release 1.2's release run on commit 0355cc0,
written from P17 (R24), AP21 (AR19) and BP18 (BR20) with the guard of 5 ps,
all 21 of sign-off's reported port paths of each revision came out the same
in the script's own run. The base's and A1's models have 0 optimistic arcs,
with least margins of +0.002 ns at ss and +0.004 ns at tt and ff. Revision
B's models have 5 optimistic arcs, all input hold arcs of a falling input
whose figure comes from the own run (no path of sign-off's reports):

.. list-table:: Optimistic arcs, revision B, BP18, BR20
   :header-rows: 1
   :widths: 10 22 16 18 18 16

   * - corner
     - port
     - arc
     - own run
     - model
     - margin
   * - tt
     - ``s_axi_wdata[24]``
     - hold, fall
     - 1.378 ns
     - 1.347 ns
     - -0.031 ns
   * - tt
     - ``stub_data[58]``
     - hold, fall
     - 1.197 ns
     - 1.192 ns
     - -0.005 ns
   * - ff
     - ``s_axi_wdata[24]``
     - hold, fall
     - 0.964 ns
     - 0.936 ns
     - -0.028 ns
   * - ff
     - ``stub_data[40]``
     - hold, fall
     - 1.024 ns
     - 1.016 ns
     - -0.008 ns
   * - ff
     - ``stub_data[58]``
     - hold, fall
     - 0.775 ns
     - 0.761 ns
     - -0.014 ns

The same ports' rising hold arcs are pessimistic by 0.129 ns
(``s_axi_wdata[24]`` at tt) and 0.150 ns (``stub_data[58]`` at tt). The
cause of the falling arcs' shortfall was not found. Until it is, the chip
should take the hold requirement of revision B's inputs 0.035 ns above the
models' figures at tt and ff.

.. list-table:: Port arcs by group, base, P6, R7
   :header-rows: 1
   :widths: 7 12 13 25 25 10 8

   * - corner
     - ports
     - arcs (own run)
     - setup, least margin
     - hold, least margin
     - greatest margin
     - optimistic
   * - ss
     - stub_valid
     - 32 (32)
     - +0.001 ns, ``stub_valid[4]`` fall
     - +0.019 ns, ``stub_valid[7]`` fall
     - +0.298 ns
     - 0
   * - ss
     - stub_data
     - 512 (512)
     - -0.000 ns, ``stub_data[34]`` fall
     - +0.017 ns, ``stub_data[46]`` fall
     - +0.507 ns
     - 0
   * - ss
     - stub_bx
     - 224 (224)
     - +0.001 ns, ``stub_bx[16]`` fall
     - +0.016 ns, ``stub_bx[53]`` fall
     - +0.321 ns
     - 0
   * - ss
     - bx_zero
     - 4 (4)
     - +0.002 ns, ``bx_zero`` fall
     - +0.051 ns, ``bx_zero`` fall
     - +0.063 ns
     - 0
   * - ss
     - pair_ready
     - 4 (4)
     - +0.002 ns, ``pair_ready`` fall
     - +0.067 ns, ``pair_ready`` fall
     - +0.085 ns
     - 0
   * - ss
     - s_axi inputs
     - 200 (194), 28 without a path
     - +0.001 ns, ``s_axi_wdata[14]`` fall
     - +0.020 ns, ``s_axi_rready`` fall
     - +0.272 ns
     - 0
   * - ss
     - pair_valid
     - 4 (4)
     - +0.004 ns, ``pair_valid`` rise
     - +0.001 ns, ``pair_valid`` fall
     - +0.004 ns
     - 0
   * - ss
     - pair_data
     - 192 (192)
     - +0.003 ns, ``pair_data[36]`` fall
     - +0.000 ns, ``pair_data[33]`` fall
     - +0.005 ns
     - 0
   * - ss
     - s_axi outputs
     - 164 (164)
     - +0.003 ns, ``s_axi_bvalid`` fall
     - +0.000 ns, ``s_axi_rresp[1]`` rise
     - +0.009 ns
     - 0
   * - tt
     - stub_valid
     - 32 (32)
     - +0.001 ns, ``stub_valid[7]`` fall
     - +0.012 ns, ``stub_valid[7]`` fall
     - +0.167 ns
     - 0
   * - tt
     - stub_data
     - 512 (512)
     - +0.001 ns, ``stub_data[35]`` fall
     - +0.010 ns, ``stub_data[46]`` fall
     - +0.280 ns
     - 0
   * - tt
     - stub_bx
     - 224 (224)
     - +0.001 ns, ``stub_bx[16]`` fall
     - +0.010 ns, ``stub_bx[29]`` fall
     - +0.189 ns
     - 0
   * - tt
     - bx_zero
     - 4 (4)
     - +0.003 ns, ``bx_zero`` fall
     - +0.029 ns, ``bx_zero`` fall
     - +0.036 ns
     - 0
   * - tt
     - pair_ready
     - 4 (2)
     - +0.002 ns, ``pair_ready`` fall
     - +0.038 ns, ``pair_ready`` fall
     - +0.048 ns
     - 0
   * - tt
     - s_axi inputs
     - 200 (193), 28 without a path
     - +0.002 ns, ``s_axi_arvalid`` fall
     - +0.012 ns, ``s_axi_rready`` fall
     - +0.152 ns
     - 0
   * - tt
     - pair_valid
     - 4 (4)
     - +0.002 ns, ``pair_valid`` rise
     - +0.002 ns, ``pair_valid`` fall
     - +0.002 ns
     - 0
   * - tt
     - pair_data
     - 192 (192)
     - +0.002 ns, ``pair_data[41]`` rise
     - +0.001 ns, ``pair_data[18]`` fall
     - +0.003 ns
     - 0
   * - tt
     - s_axi outputs
     - 164 (164)
     - +0.002 ns, ``s_axi_bresp[1]`` rise
     - +0.001 ns, ``s_axi_rdata[23]`` fall
     - +0.003 ns
     - 0
   * - ff
     - stub_valid
     - 32 (32)
     - +0.002 ns, ``stub_valid[7]`` fall
     - +0.008 ns, ``stub_valid[7]`` fall
     - +0.108 ns
     - 0
   * - ff
     - stub_data
     - 512 (512)
     - +0.001 ns, ``stub_data[122]`` rise
     - +0.007 ns, ``stub_data[46]`` fall
     - +0.181 ns
     - 0
   * - ff
     - stub_bx
     - 224 (224)
     - +0.002 ns, ``stub_bx[43]`` rise
     - +0.008 ns, ``stub_bx[29]`` fall
     - +0.123 ns
     - 0
   * - ff
     - bx_zero
     - 4 (4)
     - +0.003 ns, ``bx_zero`` rise
     - +0.020 ns, ``bx_zero`` fall
     - +0.024 ns
     - 0
   * - ff
     - pair_ready
     - 4 (2)
     - +0.002 ns, ``pair_ready`` fall
     - +0.027 ns, ``pair_ready`` fall
     - +0.034 ns
     - 0
   * - ff
     - s_axi inputs
     - 200 (194), 28 without a path
     - +0.002 ns, ``s_axi_arvalid`` fall
     - +0.009 ns, ``s_axi_rready`` fall
     - +0.098 ns
     - 0
   * - ff
     - pair_valid
     - 4 (4)
     - +0.002 ns, ``pair_valid`` rise
     - +0.002 ns, ``pair_valid`` fall
     - +0.002 ns
     - 0
   * - ff
     - pair_data
     - 192 (192)
     - +0.002 ns, ``pair_data[8]`` rise
     - +0.001 ns, ``pair_data[17]`` fall
     - +0.003 ns
     - 0
   * - ff
     - s_axi outputs
     - 164 (164)
     - +0.002 ns, ``s_axi_rdata[11]`` rise
     - +0.002 ns, ``s_axi_rdata[20]`` fall
     - +0.003 ns
     - 0

.. list-table:: Port arcs by group, revision B, BP7, BR4
   :header-rows: 1
   :widths: 7 12 13 25 25 10 8

   * - corner
     - ports
     - arcs (own run)
     - setup, least margin
     - hold, least margin
     - greatest margin
     - optimistic
   * - ss
     - stub_valid
     - 32 (32)
     - +0.000 ns, ``stub_valid[7]`` rise
     - +0.017 ns, ``stub_valid[3]`` fall
     - +0.134 ns
     - 0
   * - ss
     - stub_data
     - 512 (511)
     - -0.000 ns, ``stub_data[80]`` fall
     - +0.018 ns, ``stub_data[121]`` fall
     - +0.426 ns
     - 0
   * - ss
     - stub_bx
     - 224 (224)
     - +0.000 ns, ``stub_bx[53]`` fall
     - +0.017 ns, ``stub_bx[22]`` fall
     - +0.102 ns
     - 0
   * - ss
     - bx_zero
     - 4 (4)
     - +0.001 ns, ``bx_zero`` fall
     - +0.034 ns, ``bx_zero`` fall
     - +0.039 ns
     - 0
   * - ss
     - pair_ready
     - 4 (3)
     - +0.001 ns, ``pair_ready`` fall
     - +0.028 ns, ``pair_ready`` fall
     - +0.032 ns
     - 0
   * - ss
     - s_axi inputs
     - 200 (196), 28 without a path
     - +0.000 ns, ``s_axi_araddr[3]`` fall
     - +0.020 ns, ``s_axi_araddr[7]`` fall
     - +0.148 ns
     - 0
   * - ss
     - pair_valid
     - 4 (4)
     - +0.007 ns, ``pair_valid`` rise
     - +0.001 ns, ``pair_valid`` fall
     - +0.009 ns
     - 0
   * - ss
     - pair_data
     - 192 (192)
     - +0.004 ns, ``pair_data[35]`` fall
     - -0.000 ns, ``pair_data[33]`` rise
     - +0.008 ns
     - 0
   * - ss
     - s_axi outputs
     - 164 (164)
     - +0.005 ns, ``s_axi_rdata[19]`` fall
     - +0.001 ns, ``s_axi_rdata[18]`` rise
     - +0.009 ns
     - 0
   * - tt
     - stub_valid
     - 32 (32)
     - +0.001 ns, ``stub_valid[7]`` fall
     - +0.011 ns, ``stub_valid[3]`` fall
     - +0.077 ns
     - 0
   * - tt
     - stub_data
     - 512 (512)
     - +0.001 ns, ``stub_data[108]`` fall
     - +0.011 ns, ``stub_data[0]`` fall
     - +0.238 ns
     - 0
   * - tt
     - stub_bx
     - 224 (224)
     - +0.001 ns, ``stub_bx[25]`` rise
     - +0.011 ns, ``stub_bx[13]`` fall
     - +0.058 ns
     - 0
   * - tt
     - bx_zero
     - 4 (4)
     - +0.002 ns, ``bx_zero`` fall
     - +0.019 ns, ``bx_zero`` fall
     - +0.021 ns
     - 0
   * - tt
     - pair_ready
     - 4 (3)
     - +0.002 ns, ``pair_ready`` fall
     - +0.016 ns, ``pair_ready`` fall
     - +0.018 ns
     - 0
   * - tt
     - s_axi inputs
     - 200 (195), 28 without a path
     - +0.001 ns, ``s_axi_araddr[7]`` fall
     - +0.013 ns, ``s_axi_wstrb[1]`` fall
     - +0.082 ns
     - 0
   * - tt
     - pair_valid
     - 4 (4)
     - +0.002 ns, ``pair_valid`` fall
     - +0.002 ns, ``pair_valid`` rise
     - +0.003 ns
     - 0
   * - tt
     - pair_data
     - 192 (192)
     - +0.002 ns, ``pair_data[17]`` fall
     - +0.001 ns, ``pair_data[35]`` fall
     - +0.003 ns
     - 0
   * - tt
     - s_axi outputs
     - 164 (164)
     - +0.002 ns, ``s_axi_rdata[21]`` rise
     - +0.001 ns, ``s_axi_rdata[14]`` fall
     - +0.003 ns
     - 0
   * - ff
     - stub_valid
     - 32 (32)
     - +0.002 ns, ``stub_valid[2]`` fall
     - +0.008 ns, ``stub_valid[3]`` fall
     - +0.050 ns
     - 0
   * - ff
     - stub_data
     - 512 (512)
     - +0.001 ns, ``stub_data[20]`` rise
     - +0.008 ns, ``stub_data[108]`` fall
     - +0.159 ns
     - 0
   * - ff
     - stub_bx
     - 224 (224)
     - +0.002 ns, ``stub_bx[43]`` fall
     - +0.008 ns, ``stub_bx[22]`` fall
     - +0.039 ns
     - 0
   * - ff
     - bx_zero
     - 4 (4)
     - +0.002 ns, ``bx_zero`` fall
     - +0.013 ns, ``bx_zero`` fall
     - +0.015 ns
     - 0
   * - ff
     - pair_ready
     - 4 (3)
     - +0.002 ns, ``pair_ready`` fall
     - +0.011 ns, ``pair_ready`` fall
     - +0.013 ns
     - 0
   * - ff
     - s_axi inputs
     - 200 (195), 28 without a path
     - +0.002 ns, ``s_axi_wdata[5]`` fall
     - +0.009 ns, ``s_axi_araddr[7]`` fall
     - +0.054 ns
     - 0
   * - ff
     - pair_valid
     - 4 (4)
     - +0.002 ns, ``pair_valid`` rise
     - +0.002 ns, ``pair_valid`` rise
     - +0.002 ns
     - 0
   * - ff
     - pair_data
     - 192 (192)
     - +0.002 ns, ``pair_data[38]`` rise
     - +0.001 ns, ``pair_data[35]`` fall
     - +0.003 ns
     - 0
   * - ff
     - s_axi outputs
     - 164 (164)
     - +0.002 ns, ``s_axi_rdata[21]`` fall
     - +0.002 ns, ``s_axi_rdata[14]`` fall
     - +0.002 ns
     - 0

