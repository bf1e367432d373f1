Full sign-off runs R1 and R2
============================

Run R1 judged the ECO database of layout P3 (commit d4b9bc7, the flow as
committed there, judged with the configuration of commit 38bd297 less its
unread-input entries) with ``signoff run signoff/stub_pair_filter.toml``,
both modes at the ss, tt and ff corners. It took 26 minutes, most of it in
the DRC deck (1,575 s).

Result: 26 checks passed, 4 failed. DRC, LVS, routing, antennas, the power
grid, the static drop, gate-level simulation, equivalence with the
synthesized netlist and the RTL, crossings, clocks, coverage and mutants
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - R1
   * - setup slack, func, ss
     - -0.195 ns (11 of 17,738 endpoints)
   * - hold slack, ff
     - +0.109 ns
   * - clock latency and skew, clk at ss
     - 3.706 ns, 0.422 ns
   * - mean arrival, axi_clk at ss
     - 3.657 ns
   * - port skew
     - 0.173 ns
   * - power, workload at tt
     - 126.8 mW (72.7 mW in the SRAMs)
   * - static drop
     - 0.76% (13.7 mV)
   * - die, core
     - 2,628,346 um2, 2,555,896 um2
   * - cell area, placed cells
     - 516,973 um2, 48,718
   * - logic cells
     - 38,351
   * - router violations, DRC markers
     - 0, 0

The failures and what followed:

* ``structure``: seven unread inputs, the word-aligned address bits and the
  write data bits above every field. They are unread by the interface, and
  the configuration now lists them with that reason.
* ``slack``: the projection path from an inner read register to a row's
  projected bound, ``u_bank_3.read_data[23]`` to
  ``gen_row[7].u_row.projected_low[13]``, misses by 0.195 ns.
* ``electrical``: 19 pins over the 1.5 ns slew limit (worst 1.651 ns), one
  output over its capacitance limit, and 65 ports with no buffer between the
  pin and logic.
* ``record``: no ``runs/signoff.csv`` yet. R1 was run without ``--record``.

Sign-off's own lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 18 s
   FAIL  structure    5 of 6 items passed, 70 s
           fail unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[29] and 2 more
   PASS  crossings    4 of 4 items passed, 176 s
   PASS  placement    4 of 4 items passed, 178 s
   PASS  grid         7 of 7 items passed, 204 s
   PASS  parasitics   3 of 3 items passed, 260 s
   FAIL  electrical   14 of 19 items passed, 272 s
           fail slew/func/ss_100C_1v60: 19 pins over; worst _55647_/A 1.651 ns (at most 1.5), u_selector.high_stage_0[25]$_DFF_P_/D 1.645 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew41348/X 363.9 fF (at most 353.4)
           fail slew/shift/ss_100C_1v60: 19 pins over; worst _55647_/A 1.651 ns (at most 1.5), u_selector.high_stage_0[25]$_DFF_P_/D 1.645 ns (at most 1.5)
           fail capacitance/shift/ss_100C_1v60: 1 pins over; worst load_slew41348/X 363.9 fF (at most 353.4)
           fail port_buffers: 65 ports meet logic with no buffer or pad between: axi_rst_n, pair_ready, pair_valid, s_axi_araddr[2], s_axi_araddr[3] and 60 more
   PASS  antenna      1 of 1 items passed, 273 s
   PASS  bench        16 of 16 items passed, 279 s
   FAIL  slack        44 of 45 items passed, 279 s
           fail setup/func/ss_100C_1v60: -0.19519 ns (at least 0), u_bank_3.read_data[23]$_DFF_P_/Q to gen_row[7].u_row.projected_low[13]$_DFF_P_/D; 11 of 17738 endpoints miss, by 1.144 ns in all
   PASS  corners      12 of 12 items passed, 283 s
   PASS  macros       7 of 7 items passed, 312 s
   PASS  coverage     3 of 3 items passed, 388 s
   PASS  equiv        6 of 6 items passed, 391 s
   PASS  exceptions   3 of 3 items passed, 472 s
   PASS  constrained  19 of 19 items passed, 473 s
   PASS  clocks       16 of 16 items passed, 473 s
   PASS  sdc          21 of 21 items passed, 487 s
   PASS  routing      6 of 6 items passed, 636 s
   PASS  power        4 of 4 items passed, 696 s
   PASS  gatesim      24 of 24 items passed, 696 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  mutants      2 of 2 items passed, 843 s
   PASS  rtl          7 of 7 items passed, 956 s
   PASS  lvs          10 of 10 items passed, 1039 s
   PASS  drc          3 of 3 items passed, 1575 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL stub_pair_filter (not signed off): 26 passed; failed: structure, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

R2 repeated the run on the same layout files with the configuration of
commit 38bd297 (the unread inputs listed) and ``--record``, which wrote
``runs/signoff.csv``. ``structure`` then passed, and the figures equal R1's.
R2 read the pending list from before its rows for slack and electrical were
written, so it ended FAIL rather than OPEN.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  placement    4 of 4 items passed, 157 s
   PASS  bench        16 of 16 items passed, 163 s
   PASS  crossings    4 of 4 items passed, 166 s
   PASS  parasitics   3 of 3 items passed, 251 s
   PASS  antenna      1 of 1 items passed, 266 s
   FAIL  electrical   14 of 19 items passed, 267 s
           fail slew/func/ss_100C_1v60: 19 pins over; worst _55647_/A 1.651 ns (at most 1.5), u_selector.high_stage_0[25]$_DFF_P_/D 1.645 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew41348/X 363.9 fF (at most 353.4)
           fail slew/shift/ss_100C_1v60: 19 pins over; worst _55647_/A 1.651 ns (at most 1.5), u_selector.high_stage_0[25]$_DFF_P_/D 1.645 ns (at most 1.5)
           fail capacitance/shift/ss_100C_1v60: 1 pins over; worst load_slew41348/X 363.9 fF (at most 353.4)
           fail port_buffers: 65 ports meet logic with no buffer or pad between: axi_rst_n, pair_ready, pair_valid, s_axi_araddr[2], s_axi_araddr[3] and 60 more
   PASS  equiv        6 of 6 items passed, 274 s
   FAIL  slack        44 of 45 items passed, 275 s
           fail setup/func/ss_100C_1v60: -0.19519 ns (at least 0), u_bank_3.read_data[23]$_DFF_P_/Q to gen_row[7].u_row.projected_low[13]$_DFF_P_/D; 11 of 17738 endpoints miss, by 1.144 ns in all
   PASS  macros       7 of 7 items passed, 276 s
   PASS  corners      12 of 12 items passed, 278 s
   PASS  coverage     3 of 3 items passed, 317 s
   PASS  exceptions   3 of 3 items passed, 507 s
   PASS  constrained  19 of 19 items passed, 508 s
   PASS  clocks       16 of 16 items passed, 508 s
   PASS  sdc          21 of 21 items passed, 510 s
   PASS  routing      6 of 6 items passed, 549 s
   PASS  gatesim      24 of 24 items passed, 571 s
   PASS  power        4 of 4 items passed, 635 s
   PASS  ir           2 of 2 items passed, 690 s
   PASS  mutants      2 of 2 items passed, 707 s
   PASS  rtl          7 of 7 items passed, 871 s
   PASS  lvs          10 of 10 items passed, 1105 s
   PASS  drc          3 of 3 items passed, 1836 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL stub_pair_filter (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
