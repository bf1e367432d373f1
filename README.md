# stub_pair_filter

`stub_pair_filter` is the stub-pair tracklet prefilter of a double-stack pT-module test chip, a flat sky130hd block for an 80 MHz clock. Every bunch crossing it pairs the stubs of the inner and outer module, keeps the pairs whose position difference fits a bend-scaled window, and sends one 48-bit pair per cycle with crude pT and phi to the link formatter. Stubs arrive on eight lanes and wait in eight 256 x 32 SRAM banks, each a 128-crossing ring. Twelve pairing rows compare the inner stubs of a crossing with its outer stubs, and an AXI4-Lite port holds the geometry, the windows, the ring offset and the counters. Both layouts carry spare cells for fixes by metal alone. Revision A1 is the base's first metal revision and adds a lane mask; revision B adds a wide window for displaced tracks and the same lane mask, in the same outline and pins.

<img src="doc/layout.png" alt="routed layout of the base revision, P12" width="420">

The base revision's routed layout P12 (the eight SRAM banks in a north and a south row of four, the pairing band across the middle, and channels between the banks), drawn by `make doc-picture`. Revision A1's layout AP13 is in `doc/layout_a1.png` and revision B's BP15 in `doc/layout_revb.png` (drawn in the repeat of the release run, pass 7).

## Status

**Release 1.1 is commit 5502854, signed off at all three levels.** A clean checkout of it with an empty `build/` ran `make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6` in 38 min 43 s and gave SIGNOFF PASS with the release bars at every level: the base in run R13 on layout P12, revision B in BR15 on BP15 and revision A1 in AR8 on AP13. `scripts/compare_arcs.py` on the three hand-offs of that run found 0 optimistic arcs. Commit 726296f, the earlier release run of 1.1 (R12, AR7, BR11 on BP13), is replaced: BP15 adds four larger clock buffers to BP13 for clock-pin slew margin. The release holds spare cells in both layouts, revision A1 (the base's first metal revision, which adds the lane mask by metal alone), the lane mask in revision B, the scan capture mode in every sign-off configuration, the equivalence proof of every final netlist inside `make signoff`, timing models that no compared arc finds more optimistic than sign-off, and a GDS merge that repeats byte for byte. `signoff/pending` is empty. A repeat of the release run on another machine, from a clean clone of ec95822 (documents only since 5502854), gave SIGNOFF PASS at every level with the same three DEF and GDS digests in 77 min 17 s (R14, AR9, BR16; runs, Release 1.1, pass 7). Release 1.0 (commit a31080b) is replaced.

## Targets and results

| target | specification | base, R13 (P12) | revision A1, AR8 (AP13) | revision B, BR15 (BP15) |
|---|---|---|---|---|
| core clock 80 MHz at ss | 12.5 ns, setup slack >= 0 | +0.448 ns | +0.447 ns | +0.054 ns |
| hold at ff | slack >= 0 | +0.079 ns | +0.079 ns | +0.084 ns |
| scan shift and capture at 25 MHz | setup and hold >= 0 | setup +0.676 ns in both, hold +0.079 ns | setup +0.669 ns in both, hold +0.079 ns | setup +0.069 ns in both, hold +0.084 ns |
| clock-pin slew at tt | <= 150 ps (register clock pins) | 130 ps; clock gates up to 162 ps, not judged by sign-off | 130 ps; clock gates as the base | 134 ps; clock gates up to 134 ps |
| port registers near the mean arrival | port skew <= 0.5 ns | 0.139 ns | 0.143 ns | 0.372 ns |
| mean `clk` arrival at ss | (no limit) | 4.09 ns | 4.11 ns | 4.60 ns |
| cells | about 38,000; sign-off allows 1.5 times | 38,806 logic cells | 38,807 | 41,417 (2,611 more than the base) |
| outline | die at most 2,637,500 um2, 1.6:1 | 2,637,470 um2 | the base's | the base's die; pins, pin order and outline kept (`frozen`) |
| static IR drop, 6 mW per SRAM | 3% per rail | 0.77% | 0.77% | 0.78% |
| DRC markers, LVS, antennas | clean | 0, LVS passes, 0 antenna violations | the same | the same |
| equivalence | final netlist equal to the synthesized one and to the RTL | `equiv` and `rtl` pass; EQUIVALENT | `equiv` and `rtl` pass; EQUIVALENT | `equiv` and `rtl` pass; EQUIVALENT |
| power, workload at tt | (no limit) | 129.3 mW (estimate) | 129.4 mW (estimate) | 134.6 mW (estimate) |
| sign-off verdict | SIGNOFF PASS with `--release` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks |

Setup is at ss 1.60 V 100 C with 5% OCV and 375 ps of uncertainty, hold at ff with 50 ps. Power is the workload's estimate at tt with the SRAMs' typical view. The locked limits state the specification's size, 38,000 cells, which sign-off allows up to 1.5 times, and hold the die to 2,637,500 um2. All three revisions are held to these. Every figure of both tables comes from the release run on commit 5502854; the clock gates' slew comes from `scripts/gate_clock_slew.tcl` on that run's sign-off folders. Runs and their records are listed in `runs/README.rst`.

Revision A1's own targets come from sign-off's `frozen` check of AR8 against the base's final layout P12:

| A1 target | result (AR8) |
|---|---|
| spare cells used, no cell added, removed or moved (fill included) | 60 spare gates and the register-block group's 8 flops rewired (AP13's stage); cells added 0, removed 0, resized 0, moved 0 |
| nets rerouted, on met1 to met3 and the vias below met4 | 126 nets rerouted; via3, met4, via4 and met5: 0 changes |
| base layers, pins, pin order, outline | 0 changes each; `frozen` passes 8 of 8 items |

## Release 1.1

- **Commit:** 5502854. Its layouts are P12 (base, DEF sha256 9ab6b7a6...), BP15 (revision B, 28b4fd20...) and AP13 (revision A1), with the DEF digests in `runs/release_1_1.rst`. `eco/a1_base.sha256` holds P12's, and A1's stage stops on any other base.
- **Holds:** everything of release 1.0, plus the spare cells (design plan, Spare cells), revision A1 as `eco/a1_rtl.patch`, `eco/a1_bench.patch` and the metal script `eco/a1_metal.tcl` with its sign-off configuration and `make a1-<target>`, the lane mask in revision B, the capture mode's constraints, and the hand-off folders of all three levels (`make handoff`, `make revb-handoff`, `make a1-handoff`; A1's also holds sign-off's `frozen` lines).
- **Differences from 1.0:** the base's die and pins are unchanged, and so is its function apart from the revision number's tie cells. The spares add 529 cells (5,164 um2, about 0.3 points of utilization). The base's setup slack at ss rose from +0.121 ns (R7) to +0.448 ns; revision B's fell from +0.201 ns (BR4) to +0.054 ns (BR15), since its ECO stage now repairs only failing setup (runs, Release 1.1). The `clk` tree stays the stock tree, since trunks of placed buffers were tried and none beat it (runs, Clock trunk for clk). Its mean arrival at ss rose from 3.73 ns (R7) to 4.09 ns, and in revision B from 3.98 ns to 4.60 ns. `make signoff` now runs two jobs side by side.
- **Landing check:** `.ci/run`, with revision A1's and revision B's testbench runs, passed on a clean clone of 5502854 in 9 min 50 s, at the lowest priority beside the release run.
- **Known limitations:**
  - Revision B closes with little setup margin: +0.054 ns at ss. Its worst clock pin slews 134 ps at tt (16 ps of margin), after its ECO stage upsized four clock buffers.
  - In the base and revision A1, six clock gates of the pairing rows slew 159 to 162 ps at tt on their clock pins, over 150 ps. Sign-off's slew check counts register clock pins only and passes; `scripts/gate_clock_slew.tcl` on R13 shows them. The base is released, so they stay.
  - Revision B's port skew is 0.372 ns at ss against 0.5 ns (0.235 ns in 1.0).
  - Revision B's ECO stage leaves no setup margin for a later metal revision of B: it repairs only failing setup, since the repair of its margin lost 0.46 ns on BP12 (runs, Release 1.1). The base keeps its margin of 0.10 ns.
  - Sign-off's DRC did not check density; the GDS has no metal fill. The SRAM has a typical timing view only, so paths into and out of the banks at ss and ff, the SRAM share of the power and the static drop are estimates.
  - OpenSTA reads the hand-off models' output arcs with early and late swapped (integration notes, Timing views against sign-off).
  - The hand-off models keep a guard of 5 ps against the layout tool's timer, which read `pair_data[12]` clock-to-output at ss 2.6 ps later than sign-off; with it no compared arc is optimistic in the release run's hand-offs (integration notes, Timing views against sign-off).
  - The clock trees' insertion delay was not cut (runs, Clock trunk for clk).
  - Capture mode is timed; no test patterns were generated.
  - Revision B's inner edge for negative bend waits for approval outside the project (design review, DR-18).
  - A second register change of the lane mask's size at the register block would not fit in the group that is left (design plan, Spare cells).
  - Revision A1 found its readback spares for read data 18 in a general cluster some 120 um from that register, because the base's placer put the register at the south edge, away from the port spares (runs, Spare cells and revision A1).
  - The testbench gaps are listed in the verification notes (Known gaps), and the hand-off targets need `jq`.

## Revisions B and A1

Revision B adds the wide window and the lane mask (interface document, Revisions A1 and B) as patches in `eco/` that make applies to a copy of the base RTL, model, testbenches and flow (`make revb-<target>` builds it in `build/revb`). Its `frozen` table holds its pins, pin order and outline to the base's.

Revision A1 is the base's first metal revision. It adds the lane mask (`CONTROL[23:16]`) and sets `ID[7:0]` to 0x02 by rewiring spare cells of the base's final database on met1 to met3 alone (`make a1-<target>` builds it in `build/a1`). Its `frozen` table keeps the base layers, pins, pin order and outline and holds via3, met4, via4 and met5 (design plan, Revision A1; runs, Spare cells and revision A1).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/`, `tests/` | reference model, self-checking testbench, scan and four-state reset benches, and the faulty inputs of the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) and the constraints the flow reads |
| `flow/` | floorplan, power grid, placement, scan, spare cells, clock tree, routing, extraction, ECO and hand-off scripts with their settings |
| `scripts/` | floorplan, placement, SRAM slew and clock checks, layout picture, GDS merge, timing-model comparison |
| `signoff/` | sign-off configurations of the three revisions, locked limits and open items |
| `eco/` | the patches of revisions B and A1 to the RTL, model, testbenches and flow, their lists of sources and testbench runs, A1's metal script and the released base's digest |
| `doc/` | design plan, interface, integration notes, verification notes, design review |
| `runs/` | table of runs, a record of each run that decided something, and sign-off's recorded figures |
| `tools/` | the make includes and scripts that name the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs (`tools/README.rst`) |

## Building

The project needs the sky130A PDK with its SRAM macros under `$PDK_ROOT`, the tools named in `tools/README.rst`, `jq`, and the **`signoff` command**, which is the project's sign-off. Only its SIGNOFF PASS signs the design off.

| command | result |
|---|---|
| `make synth` | netlist and unit report in `build/synth` |
| `make place` | floorplan, power grid, scan and global placement in `build/pnr` |
| `make eco` | clock tree, routing, the final and ECO databases, and the GDS that sign-off reads |
| `make sim` | every testbench run in both simulators |
| `make check` | the landing check that CI runs, the testbench runs of revisions B and A1 included |
| `make revb-<target>`, `make a1-<target>` | the same target for revision B in `build/revb`, and for revision A1 in `build/a1` (its layout is the base's final database changed by `eco/a1_metal.tcl`) |
| `make handoff` | the hand-off folder `build/handoff` (integration notes, Hand-off views); it needs the sign-off run of the same layout |
| `make signoff` | every result of the three revisions from a clean checkout, the project's own checks and equivalence proofs, the full sign-off runs and the hand-off views, in two jobs side by side; `SIGNOFF_FLAGS=--release` applies the release bars |

`make check` is the test command. It runs the testbench, coverage and mutants under sign-off, the flow through global placement, the floorplan and placement checks, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design. An equivalence miss lets it go on only while `signoff/pending` lists it.
