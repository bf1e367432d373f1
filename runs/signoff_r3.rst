Full sign-off run R3
====================

R3 judged layout P4, built by the flow of commit 0726597 (synthesis at 92% of
the period, a buffer on every port, scan outputs gated by ``scan_en``, the
kit's max-RC extraction in the routed stages, and an ECO stage that changed
nothing because nothing broke a limit). It ran ``signoff run
signoff/stub_pair_filter.toml --record``, both modes at ss, tt and ff, in
30 minutes, most of it in the DRC deck (1,767 s).

Two choices were judged before R3. Synthesis at 86% of the period gave 40,995
cells (+7%) and met that aim only by 1.54 ns of 1.75 ns, so 92% (38,834 cells,
1.0 ns in hand) was taken. The first build of P4 ran the ECO stage with its
old margins although no limit was broken. It changed 384 cells and rerouted
711 nets, and sign-off's slack and electrical checks then found a new slew
violation of 1.746 ns, where the unchanged routed database had none. That is
why the ECO stage now acts only on a broken limit.

Result: 27 checks passed and 2 failed. Setup, slew, capacitance and port
buffers, which failed in R2, now pass.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - setup slack, func, ss
     - -0.195 ns
     - +0.245 ns
   * - hold slack, ff
     - +0.109 ns
     - +0.055 ns
   * - slew, load, port buffers
     - 19 pins, 1 pin, 65 ports
     - none
   * - power, workload at tt
     - 126.8 mW
     - 127.5 mW
   * - die, core
     - 2,628,346 um2, 2,555,896 um2
     - 2,638,060 um2, 2,565,480 um2
   * - cell area
     - 516,973 um2
     - 515,018 um2
   * - logic cells
     - 38,375
     - 38,826

The failures and what followed:

* ``antenna``: ``net16468`` into ``u_bank_7`` ``din0[27]`` carries 35 um of
  met4, a side-area ratio of 971 against 400. The router's own check passed
  the net, because it credits the driver's diffusion to met4 on an SRAM pin
  (a limit of 2,778), which sign-off does not. The flow now keeps the nets into
  SRAM inputs on met1 to met3, but for the way into the pin.
* ``clocks``: one leaf of the gated clock of ``u_selector.low_stage_0``
  reached 162 ps at tt (limit 150 ps). Its eight sinks lay up to 300 um apart.
  The tree now bounds a leaf cluster to 100 um.

A quick run of ``slack,electrical,antenna,clocks`` on a layout with both
changes (R4) passed antenna and slack, and found one pin at 1.525 ns of slew
(limit 1.5 ns), where the flow's own extraction read 1.405 ns. The routed
repair now works to a 1.30 ns limit.

Sign-off's own lines:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 265 s
           fail nets: 1 nets break an antenna rule: net16468 on met4 at u_bank_7.u_sram.u_macro/din0[27] (ratio 970.80, at most 400.00)
   PASS  electrical   19 of 19 items passed, 269 s
   PASS  slack        45 of 45 items passed, 280 s
   FAIL  clocks       14 of 16 items passed, 494 s
           fail slew/func/tt_025C_1v80: 162.37 ps (at most 150), u_selector.low_stage_0[27]$_DFF_P_/CLK; 8 of 8625 pins over
           fail slew/shift/tt_025C_1v80: 162.37 ps (at most 150), u_selector.low_stage_0[27]$_DFF_P_/CLK; 8 of 8625 pins over
   PASS  lvs          10 of 10 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 1767 s
   SIGNOFF FAIL stub_pair_filter (not signed off): 27 passed; failed: antenna, clocks; not applicable: frozen, rebuilt, levels, faults, record
