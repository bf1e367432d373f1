Revision B sign-off run BR2
===========================

BR2 judged layout BP4, built by ``make revb-eco`` with the patches of commit
6f0ae2a, with ``signoff run signoff/stub_pair_filter_revb.toml --record``. It
took 32 minutes and recorded its figures in ``runs/signoff.csv``. 29 checks
passed. The reset bypass mux and the clock-pin slew aim fixed the two misses
of BR1 (``crossings`` and ``clocks`` pass, worst clock-pin slew 137 ps at tt),
and ``frozen`` again found the pins, pin order and outline equal to the
base's. One check failed:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.061441 ns (at least 0),
         u_bank_3.read_data[20]$_DFF_P_/Q to gen_row[7].u_row.projected_low[12]$_DFF_P_/D;
         6 of 18130 endpoints miss, by 0.1971 ns in all

The path is the base's critical one, from an inner bank's read register to a
row's projection sum. The register drives 141 fF and a ``buf_6`` behind it
249 fF at 0.77 ns of slew, because the read data of bank 3 reaches all three
rows of quarter 3, the selector's position table and, in revision B, a third
bound sum in each row. Launch and capture clocks are 4.54 ns and 4.03 ns after
the edge, so the tree also takes 0.5 ns from this path. The flow's own
reports had setup at -1.22 ns after routing and -0.30 ns after the ECO stage.

Between BR1 and BR2 the flow took two more layouts:

* BP3 buffered every clock net over 300 um after the tree. The insertion
  delay rose by 0.4 ns, and setup ended at -0.66 ns after the ECO stage, so
  the tree now aims at a clock-pin slew of 0.25 ns at ss instead (BP4).
* A trial with synthesis aiming at 90% of the period (41,984 cells) overflowed
  the global route (5,699 edges short), and detailed routing left 27,885
  violations. The routing stage stopped on them, as it must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - BR2
     - BR1
   * - setup slack, func, ss
     - -0.061 ns (6 endpoints)
     - +0.255 ns
   * - hold slack, ff
     - +0.091 ns
     - +0.085 ns
   * - setup slack, shift, ss
     - +2.559 ns
     - +3.644 ns
   * - clock-pin slew at tt, worst
     - 137 ps
     - 262.7 ps (fail)
   * - port skew
     - 0.194 ns
     - 0.229 ns
   * - cells at synthesis, placed
     - 41,586, 49,920
     - 41,182, 50,440
   * - power, workload at tt
     - 131.3 mW
     - 131.8 mW
   * - static drop
     - 0.78% (14.1 mV)
     - 0.78% (14.1 mV)
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - lines, branches, mutants
     - 100%, 99.1%, 96.7%
     - 100%, 99.2%, 100%

The mutant draw left one survivor: ``u_axi_reset_sync.reset_pin_n`` stuck at
1 at the test-mode input of the new bypass mux. The testbench never runs with
``test_mode`` high, so nothing observes that input. It is listed among the
known gaps of the verification notes and wants a test that asserts a reset
with ``test_mode`` high.

Still to try for the last 0.061 ns: a copy of each inner bank's read register
for the rows and another for the selector (a change to revision B's RTL patch
that a report now calls for), or a repair of the routed database on the
sign-off parasitics. Figures that rest on the SRAMs' typical-only views are
estimates, as sign-off notes.
