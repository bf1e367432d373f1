Release 1.1 candidate
=====================

Release 1.1 adds spare cells to both revisions, revision A1 with the lane
mask, the lane mask in revision B, and the scan capture mode. Three passes of
the release build ran, each in a clean clone with an empty ``build/``, with
the base and revision B side by side and revision A1 once the base's final
layout existed::

  make signoff-level SIGNOFF_FLAGS=... SIGNOFF_CORES=7
  make revb-signoff-level SIGNOFF_FLAGS=... SIGNOFF_CORES=7
  make a1-signoff-level SIGNOFF_FLAGS=... SIGNOFF_CORES=7

These are the three parts of ``make signoff``, which runs them one after the
other.

Pass 1 (commit c964b0e, ``--release``)
--------------------------------------

The base's layout P10 matched the digest that A1's stage checks. The base half
stopped at the project's clock report, which counted the 80 cluster flops,
whose clocks are tied low, as registers that take neither clock. The report
now counts them apart (75b5247), and the base half was run again in the same
clone, which rebuilt nothing. Revision A1's half stopped at the scan test,
because its copy of the base's chain file was newer than its netlist; the
copies now keep the base's times. Sign-off run R9 on P10 then ended:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed
           fail slew/func/tt_025C_1v80: 164.84 ps (at most 150), row_neighbors[8]$_DFF_P_/CLK; 4 of 8633 pins over
   FAIL  electrical   27 of 28 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_rst_n
   FAIL  goals        2 of 3 items passed
           fail die_area_um2: 2.646e+06 (at most 2.6375e+06)
   ERROR faults       7 of 8 items passed
           error xprop_pair_valid_netlist: ... netlist_fault: no instance u_queue.pair_valid$_DFFE_PP0P_
   FAIL  record       18 of 22 items passed
   SIGNOFF FAIL stub_pair_filter (not signed off): 26 passed; failed: clocks, electrical, goals, faults, record

Each has its cause and fix:

* The base's flow lacked the clock-pin slew limit that revision B's patch had.
  It is now in the base flow, and B's flow files stay byte for byte as they
  were.
* The reset synchronizers' bypass muxes were kept from repair before the port
  buffers went in, and a protected load kept the buffer off ``axi_rst_n``.
  They are now protected after the port buffers.
* The floorplan sizes the die from the synthesized area, which the revision
  number and the kept reset synchronizers raised by 0.3%. The base now keeps
  the frozen die, as revision B does.
* Synthesis names the ``pair_valid`` flop with another suffix since the reset
  synchronizers keep their form, and the fault named the old one.
* The recorded figures predate the spares and the capture mode (cell area,
  timed and excepted endpoints, exceptions).

A1's run on the same pass got as far as ``frozen``, ``crossings``, ``macros``,
``routing``, ``slack`` and ``corners``, all passed, and failed
``electrical`` on the readback's select and the ``arvalid`` port buffer
(runs, Spare cells and revision A1). The stage now takes the read-data
registers' own select.

Pass 2 (commit abd2ad3)
-----------------------

It was stopped once pass 1's base run had shown the die, slew and record
misses, which needed a new base.

Pass 3 (commit 8c4df8a, ``--record``)
-------------------------------------

The third pass took commit 035c020 with the fixes above, in a new clean clone,
with ``--record`` so that the sign-off runs renew the recorded figures for the
spares and the capture mode. The base's layout P12 was built first, and its
final DEF digest was then committed (8c4df8a) and pulled into the clone before
revision A1's half started, since A1's stage checks its base against it. A1's
stage stopped once on P12: hold repair had put a buffer before one ``CONTROL``
register's data pin, so no common select was found. The stage now passes over
such buffers (1681696), and A1's half was run again in the same clone, which
rebuilt nothing of the base.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - revision
     - layout
     - DEF sha256
     - sign-off
   * - base
     - P12
     - ``9ab6b7a6731b0f88fd761e50ac422078d29794acae6600221654cb2830935572``
     - R10: SIGNOFF FAIL, 29 checks passed, failed: routing (its rules check timed out under load, and passed alone afterwards in R10r)
   * - A1
     - AP12
     - ``5544fa20e96c6e7195a2ff170107b5bce6e34479999f6e9d2641052b0d5ee1c1``
     - AR2: SIGNOFF FAIL, 28 checks passed, failed: frozen, electrical, open: equiv
   * - B
     - BP12
     - ``aa9afb6bbb589829407947b3395a1e0692ddef1a4d971b097b28a90e3a22d67f``
     - not finished

Before each sign-off run, ``make signoff`` ran the project's own checks on its
level. On P12 and AP12 the floorplan and placement checks, the final-layout
check, the scan shift through all eight chains, the four-state reset check on
RTL and netlist and the clock report passed, and the project's equivalence
step proved both final netlists equal to their RTL (EQUIVALENT, exit 0).

The machine ran three sign-off runs, two layouts and the landing check side by
side in this pass, at a load of up to 34 on 15 cores. R10's routing rules
check ran past its 30-minute time-out there, which counts as a failure. The
routing check alone on P12 afterwards (R10r) passed 6 of 6 items in 341 s. Revision B's layout BP12 reached its final database (setup
+0.151 ns with no limit item at the route stage, and an ECO stage that
reworked 626 cells), and its half was stopped before its sign-off run to give
the base and A1 the machine.

A1's ``frozen`` check found the one held-layer change that our own comparison
of the DEFs had missed on P10, because the select it tapped there was another
net:

.. code-block:: text

   FAIL  frozen       6 of 8 items passed
           fail layer/via3: 1 changes: _02260_ (M3M4_PR gone from 1089.62 166.39)
           fail layer/met4: 1 changes: _02260_ (M3M4_PR gone from 1089.62 166.39)

``_02260_`` is the read-data registers' load select, which A1 taps since the
readback change. The base keeps the nets that A1 taps below met4, but its list
names the inputs of the ``CONTROL`` registers' data gates and not those of the
read-data registers. ``signoff/pending`` lists the miss with both fixes: the
base keeps that select below met4 too (a new base and digest), or A1 taps the
select's inverted branch (``_05405_``), which has no met4 in P12.

A1's ``electrical`` check found the readback's other weak point: the data
gate of one read-data register (an ``o21ai_0``, 26.6 fF allowed at ss) now
drives 68 fF to its readback mux, with 3.65 ns of slew, because the port part
of the register-block spares found free sites only some 250 um from the
read-data registers at the south edge. A1's timing met at every corner
(``slack``, 66 of 66 items).

Not run in this pass: the release bars, revision B's sign-off, and the hand-off
of revision B.
