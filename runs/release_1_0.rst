Release 1.0
===========

Release 1.0 is commit a31080b. The release run took a clean checkout of it
with an empty ``build/`` folder and ran, side by side::

  make signoff-level SIGNOFF_FLAGS=--release SIGNOFF_CORES=7
  make revb-signoff-level SIGNOFF_FLAGS=--release SIGNOFF_CORES=7

These are the two halves of ``make signoff SIGNOFF_FLAGS=--release``, which
runs them one after the other. Each builds its revision from the sources
(synthesis, every layout stage, the ECO stage and the GDS), runs the project's
own checks, then ``signoff run`` on its configuration with the release bars,
then writes its hand-off folder. Revision B's sign-off compares its pins with
the base's final layout, and its hand-off takes the base's abstract. The
revision B half started 90 s after the base half and builds for longer, and
the base half reached both points first. Layouts and the sign-off runs are named in the runs table as P6
and R7 for the base and BP7 and BR4 for revision B.

Both halves ended with exit status 0, both sign-off runs with **SIGNOFF
PASS**, and both hand-off folders were written.

Durations
---------

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 22 16 14

   * - half
     - started
     - GDS written
     - sign-off verdict
     - hand-off written
     - total
   * - base
     - 13:16:43
     - 13:25:54
     - 13:59:52, its last check (``drc``) at 1,850 s
     - 14:00:24
     - 43 min 41 s
   * - revision B
     - 13:18:13
     - 13:32:34
     - 14:15:15, its last check (``drc``) at 2,382 s
     - 14:15:57
     - 57 min 44 s

Times are UTC on 2026-12-21, from the shell around each half and the files'
times. Both halves together took 59 min 14 s.

The layout stages ran at eight threads and the sign-off runs at seven, 15
threads in all on 15 cores once both sign-off runs had started. Run one after
the other, as ``make signoff`` does, the two halves would take about
100 minutes, somewhat less without the other half's load.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - revision
     - layout
     - DEF sha256
     - GDS sha256
   * - base
     - P6
     - ``57b6ff1fab02e6ddbc03f7324f7468835905668ba4e452b4714ec45e6dae7207``
     - ``a78bbd58994ca8423e9ed9b2892dae3f9f99c0b4568f2446dee05a5fc5e13daa``
   * - B
     - BP7
     - ``4e750bfaee12cafb8051a3ba58bc86cbac5cb67043f2afb989099be5e8564ee7``
     - ``f271ea4832c989e6b14a141c643e04765ba9d23fc7a799a265c390e6235eb98f``

Each hand-off folder's ``README.txt`` names the same two sums, and says that
its GDS is the file that the sign-off run read.

The DEFs are those of the pre-release runs: P6's DEF is equal to P5's, and
BP7's to the one that BR3 recorded from a clean clone of d3384a1. Only the GDS
differs from the earlier passes below, because the merge now deletes the
library cells that the design does not place (one top cell, 402 cells in
all, where P6's GDS of the earlier passes had 212 top cells). An XOR of every
layer under the top cell, between the GDS of P6 before and after that change,
was empty.

The project's own checks
------------------------

Each ran in the release run before sign-off, on the layout that sign-off then
judged. The lines are as the checks printed them.

Base::

  ok    utilization 44.0% at the floorplan, target 44%
  ok    outline 2054.36 x 1283.84 um, aspect 1.600
  ok    8 banks in columns 0 to 3, inner north and outer south, ports facing their channels
  ok    no cell within 4.0 um of a bank or in a routing strip, 8 hard blockages
  ok    13 buses in bit order, stub lanes west, pair output east, the rest south
  ok    8 chains cover all 8625 scan flops, each on one clock
  ok    signals on met1-met4, clocks on met3-met4, supplies alone on met5
  check_floorplan: passed
  check_placed: 8 macros legal, all 200558 supply pins connected
  check_sram_slew: 456 SRAM inputs at or below 0.5 ns at ss
  check_floorplan: passed                                   (final layout)
  chain 0      clk  1195 flops  pass  1406 bits, each after exactly 1195 shifts
  ...
  chain 7  axi_clk   257 flops  pass  2344 bits, each after exactly 257 shifts
  SCAN SHIFT PASS
  XPROP PASS                                                (RTL)
  XPROP PASS                                                (7_eco.v)
  clk      slow        8368    3.351    3.415    3.507    0.156
  axi_clk  slow         257    3.351    3.361    3.365    0.013
  mean clk - mean axi_clk at slow     +0.053

Revision B::

  ok    utilization 45.7% at the floorplan in the frozen outline
  ok    8 chains cover all 8908 scan flops, each on one clock
  check_floorplan: passed
  check_placed: 8 macros legal, all 211726 supply pins connected
  check_sram_slew: 456 SRAM inputs at or below 0.5 ns at ss
  check_floorplan: passed                                   (final layout)
  chain 6      clk  1235 flops  pass  1444 bits, each after exactly 1235 shifts
  chain 7  axi_clk   269 flops  pass  2410 bits, each after exactly 269 shifts
  SCAN SHIFT PASS
  XPROP PASS                                                (RTL)
  XPROP PASS                                                (7_eco.v)
  clk      slow        8639    3.523    3.625    3.813    0.291
  axi_clk  slow         269    3.571    3.584    3.603    0.032
  mean clk - mean axi_clk at slow     +0.041

The words in brackets are added here; the clock report's columns are
registers, least, mean and greatest insertion delay and skew in ns, on the
flow's parasitics. Revision B's other floorplan lines read as the base's, and
its chains 0 to 5 pass with 1,234 flops each.

Sign-off
--------

The last lines of each run, as printed::

  PASS  mutants      2 of 2 items passed, 1313 s
  PASS  drc          3 of 3 items passed, 1850 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       8 of 8 items passed, 18 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS stub_pair_filter: 31 passed; not applicable: frozen, rebuilt, levels

  PASS  lvs          10 of 10 items passed, 1537 s
  PASS  drc          3 of 3 items passed, 2382 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       8 of 8 items passed, 16 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS stub_pair_filter_revb: 32 passed; not applicable: rebuilt, levels

Revision B's ``frozen`` result, as the hand-off's ``frozen.txt`` holds it::

  pass  frozen
  pass  pins  0 changes
  pass  pin_order  0 changes
  pass  outline  0 changes

``record`` passes when the run's main figures lie within 2% of
``runs/signoff.csv``. The figures are in the README
(Targets and results).

What sign-off printed as left out or estimated, in both runs:

* paths that touch the SRAM are estimates, since its timing view is typical
  only, and the SRAMs' power, and with it the static drop, rests on the
  6 mW per macro of the configuration
* the DRC deck did not check density, and the router's checker skips some
  LEF58_ENCLOSURE rules of the technology LEF
* the RTL check is not a full proof: 382 of 26,421 compare points (base) and
  527 of 27,270 (revision B), in the rows' projection registers, rest on
  20,000 random cycles. The project's own equivalence step is not part
  of ``make signoff``. After the release run, ``make equivalence`` and
  ``make revb-equivalence`` were run by hand in the same clone, once on the
  placed netlists (their default) and once with the step's netlist set to
  ``build/pnr/7_eco.v`` and ``build/revb/pnr/7_eco.v``, the final ones
  (``tools/README.rst`` names the variable). All four proved the netlist
  equal to its RTL (``EQUIVALENT``, exit 0, with ``scan_en`` and
  ``test_mode`` at 0)
* equivalence compares with ``scan_en`` at 0 and leaves out the scan outputs
* the reset inputs are timed by their maximum delay alone; crossings checks
  structure only; the shift mode was not searched for crossings
* power activity comes from a run without cell delays, so glitch power is
  left out
* the faults run in copies of the project without 101 (base) and 107
  (revision B) built files of over 1 MB; all eight faults of each still
  failed as they must

Against the runs it repeats
---------------------------

The layouts are those of the runs that the release repeats: R7a and passes 2,
3 and 5 for the base, BR3 and pass 5 for revision B, all with the same DEFs.
Against pass 5, every figure of both runs' ``report.json`` is equal but the
testbench's run time (3.18 against 3.15 s for the base, 8.46 against 9.38 s
for revision B), and the tables that ``scripts/compare_arcs.py`` writes from
the two hand-off folders are equal line for line. Against
``runs/signoff.csv`` (R5's record for the base, which judged the same DEF,
and BR3's for revision B) every recorded figure is equal to the release
run's, so ``record`` passed on both.

``--release`` can't be combined with ``--record``, so after the release run
both layouts were also recorded in the same clone, each with its own output
folder::

  signoff run signoff/stub_pair_filter.toml -j 7 --record --out build/signoff-record/stub_pair_filter
  signoff run signoff/stub_pair_filter_revb.toml -j 7 --record --out build/signoff-record/stub_pair_filter_revb

R8 (base, 32 min 8 s) and BR5 (revision B, 36 min 58 s, started six minutes
later) both ended with SIGNOFF PASS, with 30 and 31 checks passed and
``record`` not applicable, since a recording run writes the figures instead
of comparing them. Both rewrote ``runs/signoff.csv`` byte for byte as it
was, so every figure of that file now comes from runs on a31080b.

Revision B passed 32 checks and the base 31, because only revision B's
configuration freezes the pins against another layout.

Earlier passes
--------------

The release run was the sixth pass. The earlier five stopped or were
superseded as follows; each fix is a commit of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 12 82

   * - pass
     - commit
     - result
   * - 1
     - d3384a1
     - built both revisions from empty (base 11 min 42 s, revision B
       18 min 24 s), then the sign-off command refused to run:
       ``--release`` can't be combined with ``--record``. Revision B was then
       recorded alone as BR3 (36 min 52 s) and its figures committed in
       7a1b6f9.
   * - 2
     - 7a1b6f9
     - base SIGNOFF PASS (34 min 22 s). Revision B failed
       ``faults``: its fault commands run make in a copy of the project, and
       they inherited make's command-line variables through ``MAKEFLAGS``, so
       the source list got its folder prefix twice. Fixed in 2a4f9f7.
   * - 3
     - 2a4f9f7
     - base SIGNOFF PASS (35 min 55 s). Revision B failed ``faults`` in the
       same way, because make also exports command-line variables to the
       environment. Fixed in 2a85b75, shown with ``--only faults`` before the
       next pass.
   * - 4
     - 2a85b75
     - cut off when the machine stopped, with the base in ``lvs`` and
       revision B in ``mutants``. No result.
   * - 5
     - 2a85b75
     - both SIGNOFF PASS (base 41 min 37 s, revision B 51 min 42 s, builds
       included), both hand-off folders written. Reading the hand-off GDS
       then showed 211 unused library cells as top cells beside the design
       (201 in revision B's). Fixed in 58fa186, and the release was run
       again.
