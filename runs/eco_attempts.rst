ECO attempts on the routed database
===================================

After R1 we tried to clear its setup, slew and port-buffer misses on the
routed database of P3. None of the attempts landed, and the flow stays as
committed in d4b9bc7.

.. list-table:: Flow's own reports at ss
   :header-rows: 1

   * - figure
     - P3
     - try 1
     - try 2
     - try 3
   * - setup WNS (ns)
     - -0.19
     - -0.84
     - -0.57
     - -0.61
   * - setup TNS (ns)
     - -0.99
     - -9.16
     - -8.82
     - -3.28
   * - hold ss / ff (ns)
     - 0.45 / 0.12
     - 0.40 / 0.10
     - 0.40 / 0.10
     - 0.39 / 0.10
   * - slew or capacitance violations
     - 0
     - about 36 (worst 3.36 ns)
     - 17
     - 10
   * - antenna violations
     - 0
     - 0
     - 0
     - 98 nets

* Try 1 repaired slew and capacitance with 35% and 25% margins, extracting
  each corner with the kit's rules as sign-off does. On the unchanged P3 those
  rules already read -0.21 ns.
* Try 2 used 20% margins and added useful skew on the rows' leaf clocks.
  Timing repair then inserted 1,362 buffers and 6,539 nets were rerouted.
* Try 3 went back to the committed ECO script on a layout with port buffers
  and gated scan outputs. It still changed 2,768 cells and rerouted 5,507
  nets.

In every try the rerouted nets took long detours (one net between two
buffers 130 um apart ran out to the east margin and back, 0.37 pF), so the
repairs cost more than they gained. The next attempt must change few nets
and route only those. The port buffers and the scan-output gates belong in
the flow before routing, not in the ECO, and they wait for that run.
