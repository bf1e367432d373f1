Timing correlation
==================

The flow timed its routed stages on the router's own extraction, with the
maximum-RC rules at both corners, in one session that loads both corners and
reads ``constraints/flow.sdc``. Sign-off extracts the layout again in OpenROAD,
with the maximum rules at ss and the minimum rules at ff and with cut
resistances, and times each mode and corner in a session of its own. On
revision B's layout BP4 the flow read -0.30 ns of setup slack after the ECO
stage and sign-off run BR2 read -0.061 ns, so the ECO stage chased paths that
sign-off passes.

We loaded the 7_eco layouts of BP4 (against BR2) and P5 (against R5) as the
flow does and changed one factor at a time. Each figure below is the largest
difference over a set of endpoints, against sign-off's slack of the same
endpoint.

Causes
------

* The router's extraction is the main cause. With sign-off's SPEF files read
  into the flow's unchanged session, BP4's 20 worst setup endpoints came
  within 3.2 ps of sign-off's. With the same rules file the router reads
  about 0.27 fF more at every pin than OpenROAD, 1.48 times OpenROAD's
  capacitance on the shortest tenth of the nets and 1.02 times on the
  longest, so paths of many short stages read slow. None of its extraction
  options that OpenROAD shares closed the gap (worst setup -0.14 to -0.30 ns).
* The technology LEF leaves every cut at 0 ohm. OpenROAD's extraction without
  the kit's cut resistances (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38
  ohm) read BP4's setup up to 69 ps optimistic.
* The maximum rules at the fast corner left hold up to 30 ps optimistic.
* The SDC was read before the parasitics, so the reference register of the
  port budgets was picked on unloaded clock nets. Port paths moved by up to
  17 ps. Reading the SDC again after the SPEF removes this.
* ``flow.sdc`` leaves ``scan_en`` free, so the flow times about 8,700
  endpoints that no sign-off mode has. The path from ``scan_en`` to
  ``scan_out[7]`` set P5's worst hold at +0.050 ns against sign-off's
  +0.090 ns. The reports now read ``func.sdc``, while the stages keep
  ``flow.sdc`` so that repair still sees the shift paths.

Loading one corner per session, the SRAM view and its derate, propagated
clocks and reconvergence pessimism made no difference (within 1.3 ps).

Fix
---

The routed stages are now timed on OpenROAD's extraction
(``flow/extract.tcl``), with the maximum, nominal and minimum rules and the
cut resistances, written as one SPEF file for each corner beside the stage's
database. ``flow/report.tcl`` reads the database, the SPEF files and then the
constraints, and the ECO stage reads the 6_final files and the constraints
again before it repairs. The hand-off views read the same files. The route
stage's repair still runs on the router's extraction, which reads setup
pessimistic and hold optimistic, and the ECO stage mends what it leaves.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - layout
     - figure
     - flow before
     - flow now
     - sign-off
   * - BP4
     - worst setup at ss (ns)
     - -0.2996
     - -0.0610
     - -0.0614 (BR2)
   * - BP4
     - 20 worst setup endpoints, largest difference
     - 296.2 ps
     - 3.2 ps
     -
   * - BP4
     - worst hold at ff (ns)
     - +0.1008
     - +0.0917
     - +0.0911 (BR2)
   * - BP4
     - 20 worst hold endpoints, largest difference
     - 72.2 ps
     - 0.6 ps
     -
   * - P5
     - worst setup at ss (ns)
     - +0.1237
     - +0.1195
     - +0.1215 (R5)
   * - P5
     - 20 worst setup endpoints, largest difference
     - 245.7 ps
     - 2.1 ps
     -
   * - P5
     - worst hold at ff (ns)
     - +0.0912
     - +0.0904
     - +0.0903 (R5)
   * - P5
     - 20 worst hold endpoints, largest difference
     - 25.6 ps
     - 0.2 ps
     -

The base's worst setup agreed before only by chance: its 20 worst endpoints
were up to 246 ps apart. BP4's four worst setup endpoints read as follows.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - endpoint
     - sign-off BR2
     - flow before
     - flow now
   * - ``gen_row[7].u_row.projected_low[12]``
     - -0.0614
     - -0.2268
     - -0.0610
   * - ``gen_row[7].u_row.projected_high[13]``
     - -0.0577
     - -0.2996
     - -0.0572
   * - ``u_queue.pair_data[37]``
     - -0.0446
     - +0.0094
     - -0.0466
   * - ``u_sequencer.unserved_events[1]``
     - -0.0192
     - -0.0582
     - -0.0193

The flow's 6_final report of BP4 (-1.22 ns) was worse than its 7_eco report
because the ECO stage repaired about 1.0 ns. On OpenROAD's extraction 6_final
reads -1.07 ns.

Left open
---------

* For an output's hold check the router times the reference register's clock
  late, with reconvergence credit. The ``pair_data`` outputs read 88 to 130 ps
  more pessimistic in the flow than at sign-off, at +0.31 to +0.38 ns of
  sign-off slack. The flow scripts can't change this.
* The shift mode and the typical corner were not compared.
* The cause of the router's excess capacitance at each pin was measured, not
  explained.
