Spare cells and revision A1
===========================

Release 1.1 puts spare cells into both revisions and adds revision A1, the
base's first metal revision, which makes the lane mask from spares. These
layouts and trials decided how the spares are placed and how A1 is routed
without touching the met4 and met5 masks. Figures are the flow's own reports
(setup at ss in ``func``, hold at ff) unless a line says sign-off.

Placement of the spares
-----------------------

In P7 the spares were created at their grid points after the first global
placement and left to the placer with the logic. The placer moved whole
clusters by up to 250 um (cluster 34 ended in channel B's north half instead
of the band, clusters 18 and 29 on top of each other). The route stage's
repair rounds were undone three times, each for mending slew at the cost of
0.6 ns of setup, and the ECO stage then started from -0.42 ns with 220 limit
items and left 31 routing and 40 antenna violations.

.. code-block:: text

   P7  Routed: setup slack -0.281, total -1.371, hold slack 0.058, pins at or over limits 257.
   P7  Round 1 undone: ... setup slack -0.361, total -2.220, hold slack 0.058, pins at or over limits 6
   P7  eco: 220 kinds of violation and pins over a limit

From P8 on, only the register-block flops, which must be in the ``axi_clk``
chain, are created before the chains are stitched. The other spares go into
free sites near their grid points once the placement is legal, so they take
no room that the placer gave to logic, and they stand where the plan puts
them. The route stage then kept its rounds:

.. code-block:: text

   P8  Routed: setup slack -1.632, total -35.492, hold slack 0.088, pins at or over limits 309.
   P8  Round 2 kept: setup slack 0.346, total 0.000, hold slack 0.073, pins at or over limits 0.

A1's trial on P9 missed setup by 2.26 ns at sign-off (pre-release run on P9):
the readback muxes stood beside the group's flops, 340 um from the read-data
registers at the south edge, so the read-data gates drove that distance
(6.7 ns of slew at ss). From P10 the register-block gates stand in two parts,
one beside the group's flops and one beside the read-data registers.

.. list-table::
   :header-rows: 1
   :widths: 10 48 14 14 14

   * - layout
     - change
     - setup (ns)
     - hold (ns)
     - ECO stage
   * - P6
     - release 1.0, no spares
     - +0.126
     - +0.091
     - nothing to do
   * - P7
     - spares placed with the logic
     - -0.01
     - +0.10
     - 343 cells, 31 routing violations left
   * - P8
     - spares in free sites after legalization
     - +0.56
     - +0.08
     - nothing to do
   * - P9
     - nets that A1 taps kept below met4, reset bypass repaired with
       ``test_mode`` high from the tree on
     - +0.35
     - +0.06
     - nothing to do
   * - P10
     - register-block gates in two parts, reset synchronizers kept as muxes
     - +0.32
     - +0.07
     - nothing to do
   * - BP8
     - revision B with spares (P8's flow)
     - -0.43
     - +0.10
     - 1,902 cells, 3,824 nets
   * - BP10
     - revision B with P10's flow
     - +0.20
     - +0.10
     - 688 cells, 1,281 nets
   * - P12
     - the frozen die, the clock-pin slew limit, reset muxes protected
       after the port buffers (release clone)
     - +0.45
     - +0.08
     - nothing to do

The spares cost about 0.3 points of utilization (5,164 um2 in 529 cells in
P10) and no routing overflow. The register-side reset's bypass in the base
had been synthesized as a gate with a consensus term, through which the raw
reset pin still reached the reset tree with ``test_mode`` held low, and the
pre-release run on P9 failed sign-off's crossing check on it. Synthesis now
keeps the reset synchronizers' form, so each bypass is a plain mux.

Routing revision A1 below met4
------------------------------

The trials compared the met4, via3, via4 and met5 shapes of every net
between the base's and A1's final DEF (our own reading of the two files; the
release judges them by sign-off's ``frozen`` check).

.. list-table::
   :header-rows: 1
   :widths: 10 56 34

   * - trial
     - routing of A1's changed nets
     - nets whose met4 or via3 shapes differ
   * - AT1 (P8)
     - wires of the changed nets removed, the nets kept to met1-met3 by the
       router's layer setting
     - 263, mostly neighbours that the router moved to make way
   * - AT2 (P8)
     - as AT1, every other net marked ``dont_touch``
     - 257
   * - AT3 (P8)
     - as AT1, every other wire fixed
     - 22, all of them changed nets
   * - AT4 (P8)
     - as AT3, met3 as the router's top layer, antennas cured by bridges
     - 9 base nets that had met4 and lost it when routed again
   * - AT5 (P9, P10)
     - as AT4, with the base keeping below met4 the nets that A1 taps
     - 0

In AT3 the 22 were nine nets that had met4 in the base and lost it (the
register-side reset, the six ``araddr`` inputs, ``arvalid`` and
``data_held``) and changed nets that took short detours through met4, which
the layer setting allows. A route with met3 as the top layer takes no met4,
and the base keeps the nets that A1 taps below met4 from its first route (404
nets in P10), so routing them again removes no met4 shape. Every trial from
AT3 on routed clean with no antenna violation.

The pre-release sign-off run on A1 over P9 passed ``frozen`` (8 of 8), DRC,
LVS, antennas and ``rtl``, and failed ``crossings`` (the reset bypass above),
``slack`` and ``electrical`` (the readback above), and ``equiv``, where 12 of
8,633 registers' next states stayed undecided (``u_selector.group_count``),
with the selector synthesized differently in A1's netlist than in the base.

The released-base check was seen to fail once: with one bank moved by one
database unit in a copy of the base's final DEF, the stage stopped with
``metal: ... differs from the released base named in eco/a1_base.sha256``,
and it passed on the base itself.

On the release candidate's base P12 (runs, Release 1.1 candidate), A1's stage
used 58 spares and changed 123 nets, and sign-off run AR2 passed ``slack`` at
every corner, routing, antennas and six of the eight ``frozen`` items. Its
``frozen`` check found via3 and met4 changed on ``_02260_``, the read-data
registers' load select, which A1 taps since the readback change and which
the base does not keep below met4. Its ``electrical`` check found the data gate
of one read-data register overloaded by the readback mux, which the port part
of the group could place only some 250 um away. Both stand in
``signoff/pending`` with their fixes.

Revision A1 on P12, after AR2
-----------------------------

Three changes followed AR2, each on the base P12 as it stands (its DEF
digest unchanged):

* **equiv.** A1's synthesis now builds its operators as the base's synthesis
  did, from the record of choices that the base's synthesis writes. The
  base's netlist is the same byte for byte with the record written. All 342
  operators were built as the record tells, and a partial sign-off run of
  ``equiv`` alone on AP12 (AR3) passed 6 of 6 items, where AR2 left 12
  selector registers undecided.
* **frozen.** A1 taps each load select in a form whose wires keep below met4
  in the base, found by reading the base's wires. The read-data select's own
  net ``_02260_`` has a via3 and met4 in P12, so A1 now reads it through the
  inverter ``_36818_`` that the base already has (net ``_05405_``, met1 to
  met3), and turns its sense with a port spare inverter.
* **electrical.** A readback mux stands on the read-data register's D pin
  only where a spare mux stands within 60 um of the register's load gate.
  Read data 18's register lies at the south edge in P12, 216 um from the
  nearest port spare mux, so its mux now stands ahead of the load gate
  (``_37051_``, an ``o21ai_0``), on the gate's data input, which a ``buf_6``
  drives. The gate inverts that input, so the mask bit enters through a spare
  inverter. Both came from the nearest general cluster (``spare_cluster_06``,
  some 120 um from the gate).

The stage's log on P12 (layout AP13, commit e46edb2):

.. code-block:: text

   metal: read data select _02260_, hold at 1
   metal: read data select form _02260_ uses met4 in the base, passed over
   metal: read data select taken from _05405_, hold at 0
   metal: read data 18 enters ahead of its load gate _37051_, the nearest mux being 216 um away
   metal: 60 spare cells used, 126 nets changed
   metal: 126 changed nets kept to met1-met3
   metal: 0 routing violations, 0 antenna violations

A partial sign-off run on AP13 (AR4, ``--only frozen,electrical,equiv,slack``)
passed all four checks: ``frozen`` 8 of 8, ``electrical`` 28 of 28,
``equiv`` 6 of 6 and ``slack`` 66 of 66 (setup +0.447 ns, hold +0.079 ns).
