Full sign-off run R5
====================

R5 judged layout P5, built by the flow of commit 8921f22 from the frozen RTL
of commit 3367f02, with ``signoff run signoff/stub_pair_filter.toml
--record``, both modes at ss, tt and ff. It took 26 minutes, most of it in the
DRC deck (1,534 s), and ended with SIGNOFF PASS: 29 checks passed, and
``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to
judge. ``record`` wrote ``runs/signoff.csv``.

Against R3, the flow changed in three places (run R3 record): leaf clusters of
the clock tree span at most 100 um, the nets into SRAM inputs keep below met4,
and the repair on extracted parasitics works to a 1.30 ns slew limit. The RTL
changed in one, the selector's 16-entry table of inner positions.

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R5
   * - setup slack, func, ss
     - +0.245 ns
     - +0.121 ns
   * - hold slack, ff
     - +0.055 ns
     - +0.090 ns
   * - setup and hold, shift
     - 
     - +1.627 ns, +0.090 ns
   * - clock-pin slew at tt, worst
     - 162 ps (fail)
     - 135 ps
   * - clock latency, skew, port skew
     - 
     - 3.733 ns, 0.326 ns, 0.115 ns
   * - antenna violations
     - 1 (fail)
     - 0
   * - power, workload at tt
     - 127.5 mW
     - 127.0 mW (72.7 mW in the SRAMs)
   * - static drop
     - 0.76%
     - 0.76% (13.7 mV)
   * - die, core
     - 2,638,060 um2, 2,565,480 um2
     - 2,637,470 um2, 2,564,900 um2
   * - cells at synthesis, placed
     - 38,826
     - 39,032, 48,584
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

What sign-off notes as left out or estimated, as it printed it:

* the SRAMs have typical timing views only, so paths that touch them are
  estimates, and their power and the static drop are estimates
* equivalence and the RTL check compare with ``scan_en`` at 0 and leave the
  scan outputs out, and 382 of 26,421 points of the RTL check rest on 20,000
  random cycles rather than a proof
* the static drop assumes ideal supplies at the 104 met5 pin shapes of each
  rail
* density was not checked in DRC, and the SRAMs are black boxes to DRC and
  LVS
* the shift mode is not searched for crossings, and ``rst_n`` is taken as
  listed

Sign-off's own lines:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  electrical   19 of 19 items passed, 263 s
   PASS  slack        45 of 45 items passed, 272 s
   PASS  clocks       16 of 16 items passed, 447 s
   PASS  gatesim      24 of 24 items passed, 582 s
   PASS  rtl          7 of 7 items passed, 872 s
   PASS  lvs          10 of 10 items passed, 1003 s
   PASS  drc          3 of 3 items passed, 1534 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=39032 die_area_um2=2.6375e+06 core_area_um2=2.5649e+06 cell_area_um2=5.1282e+05 wire_length_um=3.1433e+06 power_mw=127.01 period_ns=12.5 setup_slack_ns=0.12148 hold_slack_ns=0.09028
   SIGNOFF PASS stub_pair_filter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Repeat from a clean checkout
----------------------------

Run R6 cloned commit 25ab9d1 into an empty folder and ran the landing check
(``make check``, 11 minutes) and then ``make signoff`` (35 minutes more),
which rebuilt the layout from the synthesized netlist, ran the project's own
checks and sign-off. Every figure equalled R5's, so ``record`` passed against
``runs/signoff.csv``, and the verdict was SIGNOFF PASS. In the clone there is
no locked-limits folder beside the project, so ``lock`` had nothing to
compare there.
