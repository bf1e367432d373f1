Runs
====

One row for each run that decided something. Stage is the last stage
reached. Timing is at the ss corner in ``func`` (setup) and the ff corner
(hold), from the flow's own reports unless the row says sign-off. Area is
the standard-cell area without the SRAM macros. The messages of commits
05311b2 and f1fda42 call revision B's runs BR6 and BR7 by the names BR5 and
BR6, which release 1.0's runs already had; this table and the records use
BR6 and BR7.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 9 9 9 12 8 10 9

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - before ba7c8a7 (16 rows)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 432,223
     - `sizing`_
   * - S2
     - 1ed81e7
     - synthesis
     - +0.09 (estimate)
     - 0
     - 
     - 
     - 
     - 401,653
     - `sizing`_
   * - P1
     - before ba7c8a7 (16 rows)
     - GDS
     - -0.34
     - 
     - +0.08
     - 0
     - 0
     - 
     - `band crossings`_
   * - P2
     - 055d39f
     - global route
     - +0.20 (placed)
     - 0
     - 
     - 338% peak
     - 
     - 455,629
     - `band crossings`_
   * - P3
     - d4b9bc7
     - ECO
     - -0.19
     - -0.99
     - +0.12
     - 0
     - 0
     - 516,973
     - `band crossings`_
   * - R1
     - d4b9bc7
     - sign-off of P3
     - -0.195
     - -1.144
     - +0.109
     - 0
     - 0
     - 516,973
     - `sign-off R1`_
   * - R2
     - d4b9bc7 (layout), 38bd297 (configuration)
     - sign-off of P3, recorded
     - -0.195
     - -1.144
     - +0.109
     - 0
     - 0
     - 516,973
     - `sign-off R1`_
   * - E1
     - d4b9bc7 with changes
     - ECO, three tries
     - -0.57 best
     - -3.28 best
     - +0.10
     - 
     - 0
     - 
     - `ECO attempts`_
   * - Q1
     - 5b98395
     - equivalence of P3's placed netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - `equivalence`_
   * - P4
     - 0726597
     - ECO (no change needed)
     - +0.12
     - 0
     - +0.05
     - 0
     - 0
     - 515,018
     - `sign-off R3`_
   * - R3
     - 0726597
     - sign-off of P4, recorded
     - +0.245
     - 0
     - +0.055
     - 0
     - 0
     - 515,018
     - `sign-off R3`_
   * - R4
     - a5664c0 and b42fc41 less the routed slew limit, netlist of 0726597
     - sign-off of slack, electrical, antenna and clocks
     - +0.328
     - 0
     - +0.080
     - 0
     - 
     - 
     - `sign-off R3`_
   * - Q2
     - 3367f02
     - equivalence of the synthesized and the placed netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - `equivalence`_
   * - P5
     - 8921f22
     - ECO (no change needed)
     - +0.12
     - 0
     - +0.09
     - 0
     - 0
     - 512,821
     - `sign-off R5`_
   * - R5
     - 8921f22
     - sign-off of P5, recorded, SIGNOFF PASS
     - +0.121
     - 0
     - +0.090
     - 0
     - 0
     - 512,821
     - `sign-off R5`_
   * - R6
     - 25ab9d1
     - ``make check``, then ``make signoff``, in a clean clone
     - +0.121
     - 0
     - +0.090
     - 0
     - 0
     - 512,821
     - figures equal R5's, record passes, SIGNOFF PASS
   * - T1
     - 3cd1b92
     - sign-off of lock, design, bench, coverage, mutants, record and gatesim on P5
     - 
     - 
     - 
     - 
     - 
     - 
     - all pass, 100% lines, 99.1% branches, mutants 30 of 30 and 20 of 20
   * - B1
     - before 9d29b15
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - pairs per cycle 1.00, latency 12

   * - BP1
     - be491b1 (revision B, first rows)
     - global route, stopped
     - +0.85 (placed)
     - 0
     - 
     - 5,598 edges short
     - 
     - 453,954 (synthesis)
     - `revision B routing`_
   * - BX1 to BY3
     - trials outside the flow
     - global route
     - 
     - 
     - 
     - 0 to 1,600 edges short
     - 
     - 
     - `revision B routing`_
   * - BP2
     - 4447598 (rows in one frame)
     - ECO database
     - +0.15
     - 0
     - +0.08
     - 0 at the first route
     - 0
     - 532,442 (sign-off)
     - `revision B routing`_
   * - BR1
     - 4447598
     - sign-off of BP2
     - +0.255
     - 0
     - +0.085
     - 0
     - 0
     - 532,442
     - `revision B sign-off BR1`_, failed crossings, clocks, record

   * - BP3
     - cdd353f (bypass mux, clock nets over 300 um buffered)
     - ECO database
     - -0.66
     - 
     - +0.11
     - 0 at the first route
     - 0
     - 
     - `revision B sign-off BR2`_
   * - BT1
     - trial, synthesis aim 90%
     - routing, stopped
     - 
     - 
     - 
     - 5,699 edges short
     - 27,885
     - 
     - `revision B sign-off BR2`_
   * - BP4
     - 6f0ae2a (clock-pin slew aim)
     - ECO database
     - -0.30
     - 
     - +0.10
     - 0 at the first route
     - 0
     - 522,185 (sign-off)
     - `revision B sign-off BR2`_
   * - BR2
     - 6f0ae2a
     - sign-off of BP4, recorded
     - -0.061
     - -0.197
     - +0.091
     - 0
     - 0
     - 522,185
     - `revision B sign-off BR2`_, 29 passed, slack failed
   * - P6
     - 7f01b73 (base flow rebuilt, tree skew limit from a hook)
     - ECO database
     - +0.12
     - 
     - +0.09
     - 0
     - 0
     - 
     - DEF equal to P5's, `timing correlation`_
   * - BX8
     - f335ea2 trial, full read copy in all banks
     - routing, stopped
     - 
     - 
     - 
     - 1,872 edges short
     - 1,687
     - 
     - `revision B closure`_
   * - BX9
     - f335ea2 trial, positions copy, four threads
     - global route
     - 
     - 
     - 
     - 2,167 edges short
     - 
     - 
     - `revision B closure`_
   * - BQ1
     - 16e20cf trial, BP4 with the ECO stage on OpenROAD's extraction, four threads
     - ECO database
     - +0.08
     - 
     - +0.09
     - 
     - 
     - 
     - `revision B closure`_
   * - BP5
     - f335ea2 without the ECO margin (positions copy, channel blockages)
     - ECO database
     - +0.05
     - 
     - +0.09
     - 0 at the first route
     - 0
     - 
     - `revision B closure`_
   * - BP6
     - f335ea2
     - ECO database
     - +0.20
     - 
     - +0.11
     - 0 at the first route
     - 0
     - 
     - `revision B closure`_
   * - R7a
     - f335ea2 with the uncommitted hand-off work
     - sign-off of P6, not recorded
     - +0.121
     - 
     - +0.090
     - 0
     - 0
     - 512,821
     - `revision B closure`_, SIGNOFF PASS, 31 passed
   * - BR3a
     - f335ea2 with the uncommitted hand-off work
     - sign-off of BP6, not recorded
     - -0.485 (shift)
     - 
     - +0.113
     - 0
     - 0
     - 532,892
     - `revision B closure`_, slack failed in shift, record failed
   * - BP7
     - 426bf0d
     - ECO database
     - +0.20
     - 
     - +0.11
     - 0 at the first route
     - 0
     - 
     - `revision B closure`_, shift +0.12
   * - BR3
     - d3384a1 (clean clone)
     - sign-off of BP7, recorded
     - +0.116 (shift), +0.201 (func)
     - 0
     - +0.112
     - 0
     - 0
     - 532,894
     - `release 1.0`_ (pass 1), SIGNOFF PASS, 31 passed
   * - R7
     - a31080b (clean clone)
     - sign-off of P6, release bars
     - +0.121
     - 0
     - +0.090
     - 0
     - 0
     - 512,821
     - `release 1.0`_, SIGNOFF PASS, 31 passed
   * - BR4
     - a31080b (clean clone)
     - sign-off of BP7, release bars
     - +0.116 (shift), +0.201 (func)
     - 0
     - +0.112
     - 0
     - 0
     - 532,894
     - `release 1.0`_, SIGNOFF PASS, 32 passed
   * - R8
     - a31080b (release clone)
     - sign-off of P6, recorded
     - +0.121
     - 0
     - +0.090
     - 0
     - 0
     - 512,821
     - `release 1.0`_, SIGNOFF PASS, 30 passed, csv unchanged
   * - BR5
     - a31080b (release clone)
     - sign-off of BP7, recorded
     - +0.116 (shift), +0.201 (func)
     - 0
     - +0.112
     - 0
     - 0
     - 532,894
     - `release 1.0`_, SIGNOFF PASS, 31 passed, csv unchanged
   * - P7
     - 9651a78 (before)
     - ECO, spares placed with the logic
     - -0.01
     - 
     - +0.10
     - 0
     - 31
     - 
     - `spares and A1`_
   * - P8
     - 9651a78 (before)
     - ECO, spares in free sites
     - +0.56
     - 0
     - +0.08
     - 0
     - 0
     - 
     - `spares and A1`_
   * - BP8
     - 9651a78 (before)
     - ECO, revision B with spares
     - -0.43
     - 
     - +0.10
     - 0
     - 0
     - 
     - `spares and A1`_
   * - P9
     - 9651a78
     - ECO, tapped nets below met4
     - +0.35
     - 0
     - +0.06
     - 0
     - 0
     - 
     - `spares and A1`_
   * - AR0
     - 6dbd233
     - sign-off of A1 on P9
     - -2.263
     - -7.652
     - 
     - 0
     - 0
     - 
     - `spares and A1`_, FAIL equiv, crossings, slack, electrical; frozen passes
   * - P10
     - c964b0e
     - ECO, register-block gates in two parts
     - +0.32
     - 0
     - +0.07
     - 0
     - 0
     - 
     - `spares and A1`_
   * - BP10
     - c964b0e
     - ECO
     - +0.20
     - 0
     - +0.10
     - 0
     - 0
     - 
     - `spares and A1`_
   * - R9
     - 75b5247 (clean clone)
     - sign-off of P10, release bars
     - +0.321
     - 0
     - +0.072
     - 0
     - 0
     - 524,218
     - `release 1.1`_, FAIL clocks, electrical, goals, faults, record
   * - P12
     - 8c4df8a (clean clone)
     - ECO
     - +0.45
     - 0
     - +0.08
     - 0
     - 0
     - 
     - `release 1.1`_
   * - R10
     - 8c4df8a (clean clone)
     - sign-off of P12, recorded
     - +0.448
     - 0
     - +0.079
     - 0
     - 0
     - 528,051
     - `release 1.1`_, SIGNOFF FAIL, 29 passed, routing rules timed out under load
   * - R10r
     - 8c4df8a (clean clone)
     - routing check alone on P12
     - 
     - 
     - 
     - 
     - 0
     - 
     - `release 1.1`_, routing 6 of 6 passed in 341 s
   * - BP12
     - 8c4df8a (clean clone)
     - ECO
     - +0.151 (route stage)
     - 0
     - +0.051 (route stage)
     - 0
     - 0
     - 
     - `release 1.1`_
   * - AP12
     - 8c4df8a (clean clone)
     - metal ECO of P12
     - +0.45
     - 0
     - +0.08
     - 0
     - 0
     - 
     - `release 1.1`_
   * - AR2
     - 8c4df8a (clean clone)
     - sign-off of AP12, recorded
     - +0.447
     - 0
     - +0.079
     - 0
     - 0
     - 528,051
     - `release 1.1`_, SIGNOFF FAIL, 28 passed, frozen and electrical fail, equiv open
   * - AR3
     - 52be56b
     - ``equiv`` alone on AP12, A1's synthesis from the base's choices
     - 
     - 
     - 
     - 
     - 
     - 
     - `spares and A1`_, equiv 6 of 6 passed
   * - AP13
     - e46edb2
     - metal ECO of P12
     - +0.45
     - 0
     - +0.08
     - 0
     - 0
     - 
     - `spares and A1`_
   * - AR4
     - e46edb2
     - frozen, electrical, equiv and slack on AP13
     - +0.447
     - 0
     - +0.079
     - 
     - 
     - 
     - `spares and A1`_, all four passed
   * - AR5
     - 04fb01e
     - sign-off of AP13, recorded
     - +0.447
     - 0
     - +0.079
     - 0
     - 0
     - 528,051
     - `release 1.1`_, SIGNOFF PASS, 31 passed
   * - BR6
     - 04fb01e
     - sign-off of BP12, recorded
     - -0.408
     - -3.019
     - +0.119
     - 0
     - 0
     - 547,093
     - `release 1.1`_, SIGNOFF FAIL, 30 passed, slack failed
   * - BP13
     - 05311b2
     - ECO (no repair)
     - +0.05
     - 0
     - +0.08
     - 0
     - 0
     - 
     - `release 1.1`_
   * - BR7
     - 05311b2
     - slack, clocks, electrical, power and placement on BP13, recorded
     - +0.051
     - 0
     - +0.085
     - 
     - 
     - 544,438
     - `release 1.1`_, all five passed
   * - R11
     - 8b8dc69 (clean clone)
     - sign-off of P12, release bars
     - +0.448
     - 0
     - +0.079
     - 0
     - 0
     - 528,051
     - `release 1.1`_, SIGNOFF PASS, 31 passed
   * - AR6
     - 8b8dc69 (clean clone)
     - sign-off of AP13, release bars
     - +0.447
     - 0
     - +0.079
     - 0
     - 0
     - 528,051
     - `release 1.1`_, SIGNOFF PASS, 32 passed
   * - BR8
     - 8b8dc69 (clean clone)
     - sign-off of BP13, release bars
     - +0.051
     - 0
     - +0.085
     - 0
     - 0
     - 544,438
     - `release 1.1`_, SIGNOFF FAIL, 31 passed, record failed on the excepted endpoints
   * - BR9
     - 8b8dc69 (clean clone)
     - exceptions, sdc and constrained on BP13, recorded
     - 
     - 
     - 
     - 
     - 
     - 
     - `release 1.1`_, all three passed
   * - BR10
     - 8b8dc69 (clean clone)
     - routing on BP13, recorded
     - 
     - 
     - 
     - 0
     - 
     - 
     - `release 1.1`_, routing 6 of 6 passed
   * - R12
     - 726296f (clean clone)
     - sign-off of P12, release bars
     - +0.448
     - 0
     - +0.079
     - 0
     - 0
     - 528,051
     - `release 1.1`_, SIGNOFF PASS, 31 passed
   * - AR7
     - 726296f (clean clone)
     - sign-off of AP13, release bars
     - +0.447
     - 0
     - +0.079
     - 0
     - 0
     - 528,051
     - `release 1.1`_, SIGNOFF PASS, 32 passed
   * - BR11
     - 726296f (clean clone)
     - sign-off of BP13, release bars
     - +0.051
     - 0
     - +0.085
     - 0
     - 0
     - 544,438
     - `release 1.1`_, SIGNOFF PASS, 32 passed
   * - BP14
     - b4c767a
     - ECO with the clock-pin slew limit
     - +0.05
     - 0
     - +0.08
     - 0
     - 0
     - 
     - `release 1.1`_, 4 clock buffers resized, and 95 antenna cells from a repair ahead of routing
   * - BR12
     - b4c767a
     - slack, clocks and electrical on BP14
     - +0.054
     - 0
     - +0.084
     - 
     - 
     - 
     - `release 1.1`_, all three passed, clock-pin slew 134 ps
   * - BR13
     - eb7332f
     - sign-off of BP14, recorded
     - +0.054
     - 0
     - +0.084
     - 0
     - 0
     - 544,775
     - `release 1.1`_, SIGNOFF PASS, 31 passed
   * - BP15
     - 85e68b6
     - ECO, antennas repaired only where routed nets fail
     - +0.05
     - 0
     - +0.08
     - 0
     - 0
     - 
     - `release 1.1`_, 4 clock buffers resized, 1 diode from the router
   * - BR14
     - 85e68b6
     - sign-off of BP15, recorded
     - +0.054
     - 0
     - +0.084
     - 0
     - 0
     - 544,486
     - `release 1.1`_, SIGNOFF PASS, 31 passed
   * - R13
     - 5502854 (clean clone)
     - sign-off of P12, release bars
     - +0.448
     - 0
     - +0.079
     - 0
     - 0
     - 528,051
     - `release 1.1`_, pass 6, SIGNOFF PASS, 31 passed
   * - AR8
     - 5502854 (clean clone)
     - sign-off of AP13, release bars
     - +0.447
     - 0
     - +0.079
     - 0
     - 0
     - 528,051
     - `release 1.1`_, pass 6, SIGNOFF PASS, 32 passed
   * - BR15
     - 5502854 (clean clone)
     - sign-off of BP15, release bars
     - +0.054
     - 0
     - +0.084
     - 0
     - 0
     - 544,486
     - `release 1.1`_, pass 6, SIGNOFF PASS, 32 passed
   * - R14
     - ec95822 (clean clone, other machine)
     - sign-off of P12, release bars
     - +0.448
     - 0
     - +0.079
     - 0
     - 0
     - 528,051
     - `release 1.1`_, pass 7, SIGNOFF PASS, 31 passed
   * - AR9
     - ec95822 (clean clone, other machine)
     - sign-off of AP13, release bars
     - +0.447
     - 0
     - +0.079
     - 0
     - 0
     - 528,051
     - `release 1.1`_, pass 7, SIGNOFF PASS, 32 passed
   * - BR16
     - ec95822 (clean clone, other machine)
     - sign-off of BP15, release bars
     - +0.054
     - 0
     - +0.084
     - 0
     - 0
     - 544,486
     - `release 1.1`_, pass 7, SIGNOFF PASS, 32 passed
   * - P13
     - 9301bb1
     - ECO
     - +0.25
     - 0
     - +0.07
     - 0
     - 0
     - 
     - `release 1.2`_, one register clock pin at 174 ps
   * - P14
     - 00db22f
     - ECO, clock buffers resized
     - +0.25
     - 0
     - +0.07
     - 0
     - 0
     - 
     - `release 1.2`_
   * - R15
     - 00db22f
     - sign-off of P14
     - +0.257
     - 0
     - +0.070
     - 0
     - 0
     - 524,716
     - `release 1.2`_, every check but ``record`` passed
   * - AP14
     - 9301bb1
     - metal ECO of P13, every other wire fixed
     - 
     - 
     - 
     - 
     - 2
     - 
     - `release 1.2`_, 3 antenna violations, stage stopped
   * - AP15
     - 3a0a7a2
     - metal ECO of P13, met4 nets and clocks fixed
     - 
     - 
     - 
     - 
     - 0
     - 
     - `release 1.2`_, ``frozen`` 8 of 8
   * - AP16
     - a198056
     - metal ECO of P14
     - 
     - 
     - 
     - 
     - 0
     - 
     - `release 1.2`_
   * - AR10
     - a198056
     - sign-off of AP16, stopped
     - -0.825 (capture)
     - 
     - 
     - 
     - 2 (sign-off)
     - 
     - `release 1.2`_, ct.1_b at a met1 ``SET_B`` pin
   * - AP17
     - a198056 and a trial
     - metal ECO of P14, li1 blocked, load gates by pairs
     - 
     - 
     - 
     - 
     - 0
     - 
     - `release 1.2`_, not kept
   * - AR11
     - a198056 and a trial
     - slack, frozen and drc of AP17
     - -0.224 (capture)
     - 
     - 
     - 
     - 4 (sign-off)
     - 
     - `release 1.2`_
   * - P15
     - ede6591
     - ECO, double-size NOR spares
     - +0.30
     - 0
     - +0.09
     - 0
     - 0
     - 
     - `release 1.2`_
   * - R16
     - ede6591
     - slack, clocks and drc of P15
     - +0.302
     - 0
     - +0.090
     - 
     - 0
     - 
     - `release 1.2`_, passed
   * - AP18
     - 39f3126
     - metal ECO of P15
     - 
     - 
     - 
     - 
     - 0
     - 
     - `release 1.2`_, 63 spare gates, 128 nets
   * - AR12
     - 39f3126
     - slack, frozen and drc of AP18
     - +0.302
     - 0
     - 
     - 
     - 0
     - 
     - `release 1.2`_, passed; capture +1.536
   * - BP16
     - 9301bb1
     - ECO, density 0.66
     - -2.37 (sign-off)
     - -8.85
     - +0.10
     - 172% peak
     - 0
     - 
     - `release 1.2`_, 29 pins over the slew limit
   * - BT1
     - 9301bb1
     - global route, density 0.62
     - 
     - 
     - 
     - 156% peak
     - 
     - 
     - `release 1.2`_, stopped there
   * - BP17
     - 9301bb1
     - ECO, density 0.70
     - +0.15
     - 0
     - +0.11
     - 147% peak
     - 0
     - 
     - `release 1.2`_, shift and capture -0.048 (sign-off)
   * - BP18
     - b30e4ea
     - ECO, setup with test_mode high after hold repair
     - +0.17
     - 0
     - +0.11
     - 147% peak
     - 0
     - 
     - `release 1.2`_
   * - BR17
     - b30e4ea
     - sign-off of BP18
     - +0.087
     - 0
     - +0.107
     - 0
     - 0
     - 550,975
     - `release 1.2`_, every check but ``record`` passed
   * - R17, AR13, BR18
     - 39f3126 and b30e4ea
     - ``--record`` runs of the figure checks on P15, AP18 and BP18
     - 
     - 
     - 
     - 
     - 
     - 
     - `release 1.2`_, figures in ``runs/signoff.csv`` at a03603f
   * - P16
     - 3f34ace
     - ECO, clock delay buffers ahead of clk1 of banks 2 and 3
     - +0.30
     - 0
     - +0.09
     - 0
     - 0
     - 
     - `release 1.2`_, read registers at most 0.664 ns after clk1 at ss
   * - R18
     - 3f34ace
     - slack, electrical, clocks and drc of P16
     - +0.302
     - 0
     - +0.089
     - 
     - 0
     - 
     - `release 1.2`_, passed
   * - AP19
     - 3f34ace
     - metal ECO of P16
     - 
     - 
     - 
     - 
     - 0
     - 
     - `release 1.2`_, 63 spare gates, 128 nets
   * - AR14
     - 3f34ace
     - slack, frozen and drc of AP19
     - +0.302
     - 0
     - +0.090
     - 
     - 0 (sign-off)
     - 
     - `release 1.2`_, passed; capture +1.540
   * - R20
     - 5796403
     - release sign-off of P16
     - +0.302
     - 0
     - +0.089
     - 0
     - 0
     - 
     - `release 1.2`_, failed antenna (``stub_data[53]`` at 400.00 on met4)
   * - P17
     - 7102519
     - ECO, diodes within 0.01% of an antenna limit
     - +0.30
     - 0
     - +0.09
     - 0
     - 0
     - 
     - `release 1.2`_, one diode on ``stub_data[53]``
   * - R21
     - 7102519
     - antenna of P17
     - 
     - 
     - 
     - 
     - 
     - 
     - `release 1.2`_, passed
   * - R22
     - 7102519
     - slack of P17
     - +0.302
     - 0
     - +0.089
     - 
     - 
     - 
     - `release 1.2`_, passed
   * - AP20
     - 7102519
     - metal ECO of P17
     - 
     - 
     - 
     - 
     - 0
     - 
     - `release 1.2`_, 63 spare gates, 128 nets
   * - AR16
     - 7102519
     - antenna and frozen of AP20
     - 
     - 
     - 
     - 
     - 
     - 
     - `release 1.2`_, passed
   * - R23, AR17, BR19
     - 7102519
     - release sign-off of P17, AP20 and BP18
     - +0.302, +0.302, +0.087
     - 0
     - +0.089, +0.090, +0.107
     - 
     - 0
     - 
     - `release 1.2`_, base and B SIGNOFF PASS, A1 failed electrical
   * - AP21, AR18
     - after 7102519
     - metal ECO of P17, mask resets through a spare buffer; electrical, slack, frozen, antenna and drc
     - +0.302
     - 0
     - 
     - 
     - 0
     - 
     - `release 1.2`_, passed what it ran
   * - R24, AR19, BR20
     - 0355cc0
     - release sign-off of P17, AP21 and BP18
     - +0.302, +0.302, +0.087
     - 0
     - +0.089, +0.089, +0.107
     - 
     - 0
     - 
     - `release 1.2`_, SIGNOFF PASS for all three
   * - R25, AR20, BR21
     - 0c27884
     - release sign-off of P17, AP21 and BP18, with the pending row
     - +0.302, +0.302, +0.087
     - 0
     - +0.089, +0.089, +0.107
     - 
     - 0
     - 
     - `release 1.2`_, SIGNOFF PASS for all three, the same digests as R24, AR19, BR20
   * - R26, AR21, BR22
     - 525aa00
     - release sign-off of P17, AP21 and BP18, hand-off models held against sign-off's port timing
     - +0.302, +0.302, +0.087
     - 0
     - +0.089, +0.089, +0.107
     - 
     - 0
     - 
     - `release 1.3`_, SIGNOFF PASS for all three, the same digests as R24, AR19, BR20; 0 optimistic model arcs

.. _sizing: sizing.rst
.. _band crossings: band_crossings.rst
.. _sign-off R1: signoff_r1.rst
.. _sign-off R3: signoff_r3.rst
.. _sign-off R5: signoff_r5.rst
.. _ECO attempts: eco_attempts.rst
.. _equivalence: equivalence.rst
.. _revision B routing: revb_route.rst
.. _revision B sign-off BR1: signoff_revb_r1.rst
.. _revision B sign-off BR2: signoff_revb_r2.rst
.. _timing correlation: timing_correlation.rst
.. _revision B closure: revb_closure.rst
.. _release 1.0: release_1_0.rst
.. _spares and A1: spares_a1.rst
.. _release 1.1: release_1_1.rst
.. _clock trunk: clock_trunk.rst
.. _release 1.2: release_1_2.rst
.. _release 1.3: release_1_3.rst
