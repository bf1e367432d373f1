Release 1.1
===========

Release 1.1 adds spare cells to both revisions, revision A1 with the lane
mask, the lane mask in revision B, and the scan capture mode. It is commit
726296f, signed off by the release run at the end of this record (pass
5). The first three passes built the release candidate in clean clones with
an empty ``build/``, with the base and revision B side by side and revision
A1 once the base's final layout existed::

  make signoff-level SIGNOFF_FLAGS=... SIGNOFF_CORES=7
  make revb-signoff-level SIGNOFF_FLAGS=... SIGNOFF_CORES=7
  make a1-signoff-level SIGNOFF_FLAGS=... SIGNOFF_CORES=7

From pass 4 on, ``make signoff`` itself runs two jobs side by side: the
base's level beside revision B's build, then revision B's sign-off and
hand-off beside revision A1's level, since both need the base's final layout
and views.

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

Between passes 3 and 4
----------------------

Revision A1's three open items were closed on the base P12 as it stood, so
P12 and its digest stayed (runs, Spare cells and revision A1): A1's synthesis
builds its operators as the base's did (``equiv``), A1 taps the read-data
select through the base's inverter, which keeps below met4 (``frozen``), and
read data 18 takes its readback mux ahead of its weak load gate
(``electrical``). A1's full run AR5 on the new layout AP13 gave SIGNOFF PASS
with 31 checks and recorded A1's figures.

Revision B's sign-off run BR6 on BP12 passed 30 checks and failed ``slack``:
setup -0.408 ns at ss on 21 endpoints of the pairing rows
(``row_shift_a[1]`` to ``gen_row[5].u_row.projected_high[12]``). The route
stage's layout had +0.05 ns; B's ECO stage repaired that against its margin of
0.10 ns, reworked 626 cells and routed 1,038 nets again, and the flow's own
extraction of the ECO's layout already read -0.41 ns. The last net of the
worst path runs some 400 um from a ``bufinv_8`` to the row register, and a
buffer that the ECO put at its far end added load. Revision B's stage
now repairs setup only where it fails (``eco/revb_flow.patch``); on the same
route stage it changes nothing, and BP13 keeps +0.05 ns. A partial run on
BP13 (BR7: ``slack``, ``clocks``, ``electrical``, ``power``, ``placement``,
recorded) passed all five: setup +0.051 ns, hold +0.085 ns, clock-pin slew
147 ps at tt.

Pass 4 (commit 8b8dc69, ``--release``)
--------------------------------------

A clean clone of 8b8dc69 ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=6`` in 82 min 40 s (4,960 s). The base's P12 and revision B's
BP13 came out byte for byte as before (DEF sha256 ``9ab6b7a6...`` and
``115d24c9...``), and A1's stage accepted P12 and built AP13 (``fb825b74...``)
again.

* R11, base on P12: SIGNOFF PASS with the release bars, 31 checks passed,
  ``record`` 22 of 22. The routing rules check passed (R10 had timed out).
* AR6, revision A1 on AP13: SIGNOFF PASS with the release bars, 32 checks
  passed, ``frozen`` 8 of 8.
* BR8, revision B on BP13: SIGNOFF FAIL, 31 checks passed, failed:
  ``record``, 22 of 23 items. The excepted endpoints, 3,840 on BP13, were
  recorded as 3,844 from BP12 (BR6), because the partial run BR7 had not run
  the exceptions check.

``make signoff`` stopped at revision B's failed run, so B's hand-off folder
was not written. Revision B's excepted and timed endpoints were recorded from
BP13 in the same clone (BR9: ``exceptions``, ``sdc`` and ``constrained``),
with its wire length (BR10: ``routing``), and the file was committed as
726296f.

Pass 5, the release run (commit 726296f, ``--release``)
------------------------------------------------------------

A clean clone of 726296f with an empty ``build/`` ran::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6

in 85 min 41 s (5,141 s), exit 0, while the landing check (``.ci/run`` on a
clean clone of 2e3d906, at the lowest priority) ran beside it and passed in
20 min 48 s. The three layouts came out byte for byte as in pass 4, and
every level gave SIGNOFF PASS with the release bars. Every hand-off folder
was written, with the verdict of its run and the digest of the GDS that the
run read.

.. list-table::
   :header-rows: 1
   :widths: 10 10 44 36

   * - revision
     - layout
     - DEF sha256, GDS sha256
     - sign-off
   * - base
     - P12
     - ``9ab6b7a6731b0f88fd761e50ac422078d29794acae6600221654cb2830935572``,
       ``d80c45db3bea0bcf0758bd5e009cd085489b328e4f516c3142352bbf3bf6a39d``
     - R12: SIGNOFF PASS, 31 checks passed
   * - A1
     - AP13
     - ``fb825b74d921d21468315b914e9408b21b81db2d3d07aba2c2043be03227fa29``,
       ``a89bf38a59e7c029fa180845dc7b567111e2dcce3ae92bedc89cc77ac7cefe28``
     - AR7: SIGNOFF PASS, 32 checks passed
   * - B
     - BP13
     - ``115d24c9c87345f800cc373ebbd06e58f33b9715e1f6c6c2cb7daee9bdb4bccb``,
       ``b146886ed6f5b0e5b043debc39754d83dd563766a488f8baa7a2cc40313418c1``
     - BR11: SIGNOFF PASS, 32 checks passed

Before each sign-off run, ``make signoff`` ran the project's own checks on its
level: the floorplan and final-layout checks on all three, the placement and
SRAM slew checks on the base and revision B, the scan shift through all eight
chains, the four-state reset check on RTL and netlist, and the clock report.
All passed, and the project's equivalence step proved each final netlist
EQUIVALENT to its RTL (exit 0).

``scripts/compare_arcs.py`` on the three hand-off folders of this run, in the
same clone afterwards (6 min 33 s), found every reported port path the same in
its own run, and two output hold arcs of ``pair_data`` at ss optimistic by
1 ps at most in the base's models, one in revision A1's, none in revision B's
(integration notes, Timing views against sign-off).

Excerpts of the three runs' summaries (the release log, trimmed to these
lines):

.. code-block:: text

   # R12, base
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  slack        66 of 66 items passed, 679 s
   PASS  lvs          10 of 10 items passed, 904 s
   PASS  drc          3 of 3 items passed, 1784 s
   PASS  faults       8 of 8 items passed, 15 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS stub_pair_filter: 31 passed; not applicable: frozen, rebuilt, levels

   # AR7, revision A1
   PASS  frozen       8 of 8 items passed, 438 s
   PASS  faults       6 of 6 items passed, 10 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS stub_pair_filter_a1: 32 passed; not applicable: rebuilt, levels

   # BR11, revision B
   PASS  frozen       3 of 3 items passed, 479 s
   PASS  faults       8 of 8 items passed, 16 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS stub_pair_filter_revb: 32 passed; not applicable: rebuilt, levels

A1's ``frozen`` lines, as ``make a1-handoff`` copies them into the hand-off
folder (``frozen.txt``):

.. code-block:: text

   pass  frozen
   pass  base_layers  0 changes
   pass  pins  0 changes
   pass  pin_order  0 changes
   pass  outline  0 changes
   pass  layer/via3  0 changes
   pass  layer/met4  0 changes
   pass  layer/via4  0 changes
   pass  layer/met5  0 changes

The check's figures in AR7's report are ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 each, and ``nets_rerouted`` 126.

The stage's 60 spare cells are gates (its log, AP13): 18 of the
register-block group, 24 of the group's port part and 18 from general
clusters (each lane's buffer and mux, and read data 18's mux and inverter).
The group's 8 flops, which hold the mask, come on top.

Differences from release 1.0
----------------------------

* The base's die, pins and pin order are those of 1.0, and its function
  differs only in the revision number's tie cells. The spares add 529 cells
  and 5,164 um2. Setup at ss rose from +0.121 ns (R7) to +0.448 ns, and hold
  at ff went from +0.090 ns to +0.079 ns. The mean ``clk`` arrival at ss rose
  from 3.73 ns to 4.09 ns, since the base now takes revision B's clock-pin
  slew limit; the clock-pin slew at tt fell from 135 ps to 130 ps.
* Revision B's setup at ss fell from +0.201 ns (BR4) to +0.051 ns, its
  clock-pin slew at tt went from 148 ps to 147 ps, and its port skew from
  0.235 ns to 0.369 ns. Its logic cells rose from 40,909 to 41,417 with the
  spares and the lane mask.
* Revision A1 is new. It changes 126 nets of P12 on met1 to met3 and adds,
  removes, resizes and moves no cell.
* The capture mode is timed in every configuration, every level's final
  netlist is proved equal to its RTL inside ``make signoff``, and the GDS
  merge repeats byte for byte: the three GDS digests of pass 4 and pass 5 are
  equal.
* The release run took 85.7 minutes for three levels in two jobs, where
  release 1.0's two levels took about 100 minutes side by side by hand.

Pass 6, the release run (commit 5502854, ``--release``)
-------------------------------------------------------

After pass 5, the hand-off models' guard rose to 5 ps (4267e29), and revision
B's ECO stage upsizes the clock buffer ahead of any clock pin above 135 ps at
tt (b4c767a, 85e68b6), which gives layout BP15. A clean clone of 5502854 with
an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=6`` in 38 min 43 s (2,323 s, on a faster machine than pass 5),
exit 0, beside the landing check (``.ci/run`` on a clean clone of 5502854,
passed in 590 s).

* R13, base on P12 (DEF ``9ab6b7a6...``, GDS ``d80c45db...``, as pass 5):
  SIGNOFF PASS, 31 checks passed.
* AR8, revision A1 on AP13 (DEF ``fb825b74...``, GDS ``a89bf38a...``, as
  pass 5): SIGNOFF PASS, 32 checks passed, ``frozen`` 8 of 8.
* BR15, revision B on BP15 (DEF
  ``28b4fd20f2a7205b954d252a7707d75e2b42b1ac43c2a46bceed68ff65108186``, GDS
  ``7194e12cdf22062303eaaa758455bc36aa9035ddfee6717c3e652b0e15e5aa3f``):
  SIGNOFF PASS, 32 checks passed, ``frozen`` 3 of 3; setup +0.054 ns at ss,
  hold +0.084 ns at ff, clock-pin slew 134 ps at tt, port skew 0.372 ns.

``scripts/compare_arcs.py`` on the three hand-off folders of this run
(227 s) found 0 optimistic arcs in each. ``scripts/gate_clock_slew.tcl``
found 6 of 51 clock gates above 150 ps at tt in R13 and AR8 (worst 161.8 ps,
``gen_row[7].u_row.u_projection_gate``) and none in BR15.

Pass 7, a repeat of the release run on another machine (commit ec95822)
----------------------------------------------------------------------

Commit ec95822 differs from 5502854 in documents only. A clean clone of it
with an empty ``build/``, on a machine other than pass 6's, ran ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` from 17:42:34Z to
18:59:51Z (77 min 17 s, 4,637 s; pass 6 took 38 min 43 s on a faster
machine), exit 0.

* R14, base on P12: SIGNOFF PASS, 31 checks passed; DEF ``9ab6b7a6...`` and
  GDS ``d80c45db...``, as pass 6.
* AR9, revision A1 on AP13: SIGNOFF PASS, 32 checks passed, ``frozen`` 8 of
  8; DEF ``fb825b74...`` and GDS ``a89bf38a...``, as pass 6.
* BR16, revision B on BP15: SIGNOFF PASS, 32 checks passed, ``frozen`` 3 of
  3; DEF ``28b4fd20...`` and GDS ``7194e12c...``, as pass 6.

Setup at ss is +0.448 ns (base), +0.447 ns (A1) and +0.054 ns (B), as in
pass 6. ``scripts/gate_clock_slew.tcl`` on the three sign-off folders gave
pass 6's counts: 6 of 51 gates above 150 ps at tt in the base and A1 (worst
161.8 ps), none in B (worst 133.9 ps).

``scripts/compare_arcs.py`` on the three hand-off folders (8 min 47 s) found
0 optimistic arcs in each. The least margins are +0.002 ns at ss
(``pair_data[12]`` output hold, falling, in the base and A1;
``s_axi_rdata[0]`` in B), +0.003 to +0.004 ns at tt and ff. Of the paths of
sign-off's reports from or to a compared port, A1's 22 and B's 28 came out
of the script's own run the same to 1 ps. Of the base's 23, 22 did, and for
``s_axi_awaddr[3]`` setup, falling, at ff the own run found a worse path
(1.5014 ns against the reported 1.4742 ns), which the script accepts and the
model follows. Pass 5 read the same layout P12, and its note above says
that every reported path came out the same; that note was not checked again
and may have missed this row.

``make revb-doc-picture`` in this clone drew ``doc/layout_revb.png`` from
BP15.
