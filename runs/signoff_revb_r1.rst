Revision B sign-off run BR1
===========================

BR1 judged revision B's first routed layout, BP2, built by ``make revb-eco``
from the patches of commit 4447598, with ``signoff run
signoff/stub_pair_filter_revb.toml``. It took 30 minutes. 28 checks passed,
among them DRC, LVS, antennas, routing, slack, electrical, gate-level
simulation, equivalence with the synthesized netlist and the RTL, coverage,
mutants, and ``frozen``, which found the pins, the pin order and the outline
equal to the base's final layout. Three failed:

.. code-block:: text

   FAIL  crossings    3 of 4 items passed
         fail reset/rst_n: rst_n to broadcast_occupied[0]: stage 1 of 2
         (broadcast_occupied[0]) must feed one flip-flop of its own clock and
         nothing else ... and 824 more
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 262.7 ps (at most 150),
         u_selector.high_stage_1[5]$_DFF_P_/CLK; 3 of 8820 pins over
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for stub_pair_filter_revb

Causes and fixes
----------------

* Synthesis built the core reset synchronizer's test bypass, ``test_mode ?
  rst_n : second_stage``, as one ``a222oi`` cell with the consensus term
  ``rst_n & second_stage``. With ``test_mode`` at 0 the term is redundant, but
  it is a structural path from the pin to every flip-flop that the core reset
  clears. The base netlist had a plain ``mux2`` there. Revision B's reset
  synchronizer now instantiates the library mux.
* The gated clock of the selector's ``high_stage_1`` registers ended in a
  leaf buffer whose sinks lay 580 um apart, at (1216, 748) and (1792, 715),
  although the tree clusters sinks within 100 um. Revision B's clock tree stage
  now buffers clock nets longer than 300 um.
* ``record`` has nothing to compare until a run of revision B is recorded.
  The next full run records.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - BR1
     - base, R5
   * - setup slack, func, ss
     - +0.255 ns
     - +0.121 ns
   * - hold slack, ff
     - +0.085 ns
     - +0.090 ns
   * - clock-pin slew at tt, worst
     - 262.7 ps (fail)
     - 135 ps
   * - clock skew, port skew
     - 0.489 ns, 0.229 ns
     - 0.326 ns, 0.115 ns
   * - cells at synthesis, placed
     - 41,182, 50,440
     - 39,032, 48,584
   * - power, workload at tt
     - 131.8 mW
     - 127.0 mW
   * - static drop
     - 0.78% (14.1 mV)
     - 0.76%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

The figures that rest on the SRAMs' typical-only views (paths through the
banks, their power and the static drop) are estimates, as sign-off notes.
