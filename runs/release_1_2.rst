Release 1.2
===========

Release 1.2 mends two faults of the RTL that the base, revision A1 and
revision B shared, and three checks that were weaker than the documents said.

* A waiting record was judged stale against the crossing counter less the
  live ``RING_OFFSET``. A change of the offset, a register-side reset or a
  misaligned ``bx_zero`` moved that reference by many crossings, so young
  records in the slot and the queue were dropped (5 of 12 in the failing
  input). Each record now carries the 8-bit free-running cycle count of cycle
  0 of its read, and is stale from cycle 128 of that read (9301bb1).
* A misaligned ``bx_zero`` did not cancel the outer fetch of the read fetched
  in its cycle. That fetch cleared the count of an outer stub that the new
  alignment had stored in the pulse's cycle, so the stub was lost. The fetch
  is now cancelled (9301bb1).
* The first-pair latency after a ``pair_ready`` stall is stated as the miss it
  is (interface document, Pair output).
* ``check-sram-hold`` compares each bank's read-register clock with its
  ``clk1`` at ss and ff (verification notes, SRAM read hold), and
  ``check-sram-slew`` reads the ECO stage's layout at every level.
* The ECO stage puts a clock delay buffer ahead of the ``clk1`` of any bank
  whose read register is clocked more than 0.8 ns after ``clk1`` at ss
  (3f34ace), since the first release run stopped at ``check-sram-hold`` on
  P15 (below).
* The ECO stage gives a diode to every routed net within 0.01% of an antenna
  limit (7102519), since the second release run failed sign-off's antenna
  check on P16 at a ratio that the router's own check passed (below).

How each revision is mended
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - revision
     - mended by
     - reason
   * - base
     - a new layout (P17)
     - The stale mend puts an 8-bit count into the read schedule, the
       selector's two records, the slot, the 16 queue entries and the queue
       head: 177 more flops in synthesis (8,672 to 8,849), and with the
       queue's write and read muxes 819 more cells in sign-off's count
       (38,958 to 39,777). The spare groups hold 88 flops over the whole
       die, so no metal revision can make it.
   * - A1
     - its metal stage on the new base (AP21)
     - A1 stays the base's first metal revision. ``eco/a1_metal.tcl`` runs on
       P17, whose digest ``eco/a1_base.sha256`` now holds.
   * - B
     - a new layout (BP18)
     - B has its own layout in the base's outline and pins, and the same RTL
       fault.

Release 1.1's layouts (P12, AP13, BP15) are built by commit 5502854. No ECO
script or patch of release 1.1 is left without use: A1's metal script and B's
ECO settings run on the new layouts.

Layout runs
-----------

All runs are at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - layout
     - commit
     - result
   * - P13
     - 9301bb1
     - Routed clean. Sign-off's ``clocks`` failed one register clock pin at
       173.6 ps at tt (``u_selector.inner_position[45]``), since the base's
       ECO stage resized no clock buffer. The stage now upsizes the buffer
       ahead of any clock pin above 135 ps, as revision B's did (00db22f).
   * - P14
     - 00db22f
     - 4 clock buffers resized; sign-off run R15 passed every check but
       ``record``. DEF sha256 ``3ef533e5...``; b30e4ea left it byte for byte
       the same.
   * - AP14
     - 9301bb1
     - A1's metal stage on P13 with every other wire fixed: 2 shorts at the
       abutting port spares ``spare_port_nor2_0`` and ``_3``, and 3 nets over
       the antenna rule (met2 side-area ratios of 420 to 526 against 400), so
       the stage stopped.
   * - AP15
     - 3a0a7a2
     - Only nets that reach met4 or met5, and the clock nets, are fixed, so
       other neighbours may move on met1 to met3. 0 routing and 0 antenna
       violations; sign-off's ``frozen`` passed 8 of 8.
   * - AP16
     - a198056
     - The same stage on P14, 124 nets changed. Run AR10 failed ``drc``
       (ct.1_b, 2 markers: a router contact to li1 beside the own contact of
       the met1 ``SET_B`` pin of ``u_registers.neighbors[15]``, on the
       rerouted reset net) and the shift and capture modes' setup, -0.825 ns
       from ``rst_n`` through the ``CONTROL`` select and one ``nor2_1`` load
       gate for all eight mask flops (slew 1.07 ns) to
       ``spare_register_sdfrtp_3``. The run was stopped there.
   * - AP17
     - a198056 and a trial
     - li1 blocked under the met1 pins of the changed nets, and a load gate
       for each pair of mask flops: run AR11 (slack, frozen, drc) found ct.1_b
       at the ``SET_B`` pins of ``neighbors[1]`` and ``neighbors[11]`` on the
       same net, and setup at -0.224 ns. Not kept.
   * - P15
     - ede6591
     - The register-block group's four NOR gates are ``nor2_2``. Run R16
       (slack, clocks, drc) passed; setup +0.302 ns at ss. DEF sha256
       ``983d203b...``.
   * - AP18
     - 39f3126
     - On P15, the mask flops take the register side's reset ahead of the
       repair buffers, which keeps the rerouted net off the met1 ``SET_B``
       pins, and each pair of flops has its ``nor2_2`` load gate. 63 spare
       gates and the group's 8 flops, 128 nets changed. Run AR12 (slack,
       frozen, drc) passed: the mask flops meet the 10 ns bound by 1.54 ns,
       ``frozen`` 8 of 8, no DRC marker.
   * - BP16
     - 9301bb1
     - Global route asked for up to 172% near (1118, 524) um with 115 gcell
       edges short, in the band where the wide window's flags and the banks'
       read copies meet the rows. Detailed routing took 881 s and closed,
       but its detours left 29 pins over the slew limit at ss (6.27 ns at
       ``antbuf30266/A``) and setup at -2.37 ns on ``s_axi_araddr[5]`` to
       ``s_axi_rdata[15]``.
   * - BT1
     - 9301bb1
     - Density target 0.62 in place of 0.66, judged at global route: up to
       156%, 6,130 tracks over 115%, no gcell edge short. Stopped there.
   * - BP17
     - 9301bb1
     - Density target 0.70: up to 147%, 5,940 tracks over 115%, no edge
       short; detailed routing closed in 217 s. Setup in func passed, but
       two hold buffers that the ECO stage put on the path from ``rst_n`` to
       ``u_registers.window[6]`` left it 48 ps short of its 10 ns bound in the
       shift and capture modes.
   * - BP18
     - b30e4ea
     - The ECO stage repairs setup with ``test_mode`` high once more after
       hold repair. Sign-off's ``slack``, ``electrical`` and ``clocks`` passed
       (setup +0.087 ns, hold +0.107 ns). Run BR17, the full sign-off,
       passed every check but ``record``.
   * - P16
     - 3f34ace
     - The first release run (below) stopped at ``check-sram-hold`` on P15,
       whose banks 2 and 3 clocked their read registers 1.002 and 0.995 ns
       after ``clk1`` at ss. Their data clock gate hangs on a leaf net of
       0.39 pF with 0.65 ns of slew at ss, which also feeds two of the
       selector's clock gates. The ECO stage, rerun from P15's ``6_final``,
       put a ``clkdlybuf4s15_1`` ahead of ``clk1`` of banks 2 and 3: 7 cells
       added, resized or moved, 12 nets routed again. ``check-sram-hold``
       read at most 0.664 ns at ss and 0.224 ns at ff. Run R18 (slack,
       electrical, clocks, drc) passed; setup +0.302 ns at ss, hold
       +0.089 ns at ff. DEF sha256 ``31c3d920...``. Revision B's stage on
       the same commit added nothing, and BP18 came out byte for byte the
       same (``6b5d53fa...``).
   * - AP19
     - 3f34ace
     - A1's metal stage on P16: 63 spare gates and the group's 8 flops, 128
       nets changed, no routing or antenna violation. Run AR14 (slack,
       frozen, drc) passed: ``frozen`` 8 of 8, no DRC marker, capture setup
       +1.540 ns at ss. Compared with P16, the NETS section of its DEF has
       63 new nets, 17 reconnected ones and 422 others whose wires differ,
       all on li1 to met3 (a comparison of the two DEFs, not a project
       check).
   * - P17
     - 7102519
     - The second release run (below) failed sign-off's antenna check on P16
       alone: ``stub_data[53]``, routed on met4 from the west edge to its
       input buffer ``input15078``, read a met4 side-area ratio of 400.00
       against 400, which the router's check had read the same and passed.
       The net had not changed since ``6_final``; 81 ratios of P16 and 97 of
       BP18 lie within 5% of their limits by the router's check, the worst
       of BP18 at 399.89. The ECO stage, rerun from P16's ``6_final``, gives
       every routed net within 0.01% of a limit a diode: one diode, on
       ``stub_data[53]``. Run R21 (antenna) passed, and run R22 (slack) gave
       setup +0.302 ns and hold +0.089 ns. DEF sha256 ``712ee652...``.
       Revision B's stage added no diode, and BP18 came out byte for byte the
       same.
   * - AP20
     - 7102519
     - A1's metal stage on P17: the same 63 spare gates, the group's 8 flops
       and 128 nets, no routing or antenna violation. Run AR16 (antenna,
       frozen) passed. DEF sha256 ``bf0aaba7...``. Compared with P17, its
       DEF's NETS section has the same 63 new and 17 reconnected nets and
       400 others whose wires differ, on li1 to met3.
   * - AP21
     - 4f50f8c
     - A1's metal stage on P17, with the mask flops' ``RESET_B`` pins on a
       spare ``buf_8`` near the reset driver (``spare_cluster_06_buf_0``),
       since the release run's AR17 failed ``electrical`` on AP20 (below):
       64 spare gates, the group's 8 flops, 130 nets changed, no routing or
       antenna violation. DEF sha256 ``960ef16e...`` as pass 4 built it;
       the digest of the earlier build that AR18 judged was not recorded.

Recorded figures
----------------

``runs/signoff.csv`` holds sign-off's main figures of each level, which the
``record`` check of a sign-off run compares within 2%. Runs R19 (base, P16)
and AR15 (A1, AP19; its ``size`` check in a run of its own, after A1's
synthesis) wrote them with ``--record --only`` the checks that give
them (size, placement, routing, power, ir, parasitics, slack, clocks,
constrained, exceptions, crossings). Revision B's figures are those of run
BR18 on BP18, which this release keeps. The bench figures come from the
earlier ``--record`` runs of the bench on the same RTL. P17, AP20 and AP21
differ from P16 and AP19 by one diode and one net's wires, and AP21 also by
one spare buffer and two nets, and were not recorded again: the release
runs' ``record`` check compares their figures with these, and passed in
R23, BR19, R24, AR19 and BR20.

Release run
-----------

Pass 1. A clean clone of 125b920 with an empty ``build/`` ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` from 08:43:36Z and stopped at
09:04:22Z in the base's ``check-sram-hold``, before any sign-off run: bank 2
of P15 at +1.002 ns at ss against the margin of 1 ns, bank 3 at +0.995 ns,
and every bank within it at ff (at most +0.339 ns). Revision B's build had
passed the same check (at most +0.664 ns at ss). A start on 3f34ace was
stopped within a minute, since ``runs/signoff.csv`` still held P15's and
AP18's figures.

Pass 2. A clean clone of 5796403 with an empty ``build/`` ran the same command
from 10:23:14Z to 11:06:50Z, exit 2. Both ``check-sram-hold`` runs passed on
P16 and BP18. Run R20, the base's sign-off of P16, passed 30 checks and
failed ``antenna`` on ``stub_data[53]`` (above), so revision B's judge and
revision A1's level did not run.

Pass 3. A clean clone of 7102519 with an empty ``build/`` ran the same command
from 11:20:54Z to 12:55:50Z (94 min 56 s), exit 2.

* R23, base on P17: SIGNOFF PASS, 31 checks passed; DEF ``712ee652...``, GDS
  ``9bf22af6...``. Setup +0.302 ns at ss, hold +0.089 ns at ff.
* AR17, revision A1 on AP20: SIGNOFF FAIL, ``electrical`` 22 of 28 items:
  ``_36900_/X``, the register side's reset driver, at 166.3 fF against
  108 fF and 2.261 ns against 1.495 ns at ss, and the eight mask flops'
  ``RESET_B`` pins and six register resets on that net at 2.266 ns against
  1.5 ns, in all three modes. Every other check passed, ``frozen`` 8 of 8.
  DEF ``bf0aaba7...``. No earlier run of AP18 to AP20 had run ``electrical``.
* BR19, revision B on BP18: SIGNOFF PASS, 32 checks passed, ``frozen`` 3 of
  3; DEF ``6b5d53fa...``, GDS ``e8f3c42d...``. Setup +0.087 ns at ss, hold
  +0.107 ns at ff.

The make stopped on AR17, so revision B's hand-off folder was not written by
this run; the base's was. ``scripts/compare_arcs.py`` and
``scripts/gate_clock_slew.tcl`` were not run on this run's folders.
``check-sram-hold`` read at most +0.664 ns at ss in the base, +0.664 ns in A1
and +0.663 ns in B.

AP21. The metal stage now drives the mask flops' ``RESET_B`` pins through a
spare strong buffer whose input is the reset net. Placed at the group's
centre (``spare_register_buf_2``), the stage's route left one short and four
met2 antenna violations on nets it had changed, and the stage stopped. Taken
near the reset net's driver, the route closed with no violation: 64 spare
cells, 130 nets changed. Run AR18 (electrical, slack, frozen, antenna, drc)
passed every check it ran: ``electrical`` 28 of 28, ``frozen`` 8 of 8, no DRC
marker. Pass 4 gave it the release bars.

Pass 4. A clean clone of 0355cc0 with an empty ``build/``, on a new machine
with no earlier build, ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=6`` from 16:44:00Z to 17:43:06Z (59 min 6 s), exit 0, and wrote
the three hand-off folders.

* R24, base on P17: SIGNOFF PASS, 31 checks passed; DEF ``712ee652...``, GDS
  ``9bf22af6...``, both as in pass 3. Setup +0.302 ns at ss, hold +0.089 ns
  at ff, shift and capture setup +2.490 ns.
* AR19, revision A1 on AP21: SIGNOFF PASS, 32 checks passed, ``electrical``
  28 of 28, ``frozen`` 8 of 8 (0 cells added, removed, resized or moved; 519
  nets whose wires differ from P17's); DEF ``960ef16e...``, GDS
  ``a85f1931...``. Setup +0.302 ns at ss, hold +0.089 ns at ff, shift and
  capture setup +1.520 ns.
* BR20, revision B on BP18: SIGNOFF PASS, 32 checks passed, ``frozen`` 3 of
  3; DEF ``6b5d53fa...``, GDS ``e8f3c42d...``, both as in pass 3. Setup
  +0.087 ns at ss, hold +0.107 ns at ff.

``check-sram-hold`` read at most +0.663 ns at ss and +0.223 ns at ff in the
base and in A1, and +0.664 ns and +0.215 ns in B. The make's log interleaves
the base's and B's builds; each block was assigned here by its banks'
``clk1`` arrivals, which differ between P17 and BP18. Pass 3's figures above
were read from the same kind of log without that test, and give the base and
B the other way round. After the run,
``scripts/gate_clock_slew.tcl`` on the three sign-off folders found 13 of 51
clock gates above 150 ps at tt in the base and in A1 (worst 388.2 ps,
``u_selector.u_record_gate``) and 4 in B (worst 188.9 ps,
``u_selector.u_high_gate_0``). ``scripts/compare_arcs.py`` on the three
hand-off folders found all 21 reported port paths of each revision the same,
0 optimistic arcs in the base and A1, and 5 in B: the falling input hold
arcs of ``s_axi_wdata[24]`` (-0.031 ns at tt, -0.028 ns at ff),
``stub_data[58]`` (-0.005 ns at tt, -0.014 ns at ff) and ``stub_data[40]``
(-0.008 ns at ff), whose cause was not found (integration notes, Timing
views against sign-off). The picture of AP21 was drawn from this run's
layout. ``.ci/run`` passed on another clean clone of 0355cc0 beside it, from
16:44:08Z to 17:02:24Z.

Pass 5. Commit 0c27884 adds a row of the project's own to ``signoff/pending``
(the first-pair latency after a stall, 15 cycles against 14), keyed by no
sign-off check. A run of ``lock`` and ``design`` alone showed that sign-off
reads the row and lets the checks pass. A clean clone of 0c27884 with an
empty ``build/`` then ran the same release command from 18:15:55Z to
19:16:58Z (61 min 3 s), exit 0: R25 (base, 31 checks), AR20 (A1, 32) and BR21
(B, 32) gave SIGNOFF PASS. The six DEF and GDS digests, setup and hold
slack, shift setup, clock-pin slew, port skew, power and
``bench_max_latency_after_stall_cycles`` (15 at each level) equal pass 4's.
``.ci/run`` passed on another clean clone of 0c27884 from 18:16:01Z to
18:33:32Z.
