# stub_pair_filter

`stub_pair_filter` is the stub-pair tracklet prefilter of a double-stack pT-module test chip, a flat sky130hd block for an 80 MHz clock. Every bunch crossing it pairs the stubs of the inner and outer module, keeps the pairs whose position difference fits a bend-scaled window, and sends one 48-bit pair per cycle with crude pT and phi to the link formatter. Stubs arrive on eight lanes and wait in eight 256 x 32 SRAM banks, each a 128-crossing ring. Twelve pairing rows compare the inner stubs of a crossing with its outer stubs, and an AXI4-Lite port holds the geometry, the windows, the ring offset and the counters. Both layouts carry spare cells for fixes by metal alone. Revision A1 is the base's first metal revision and adds a lane mask; revision B adds a wide window for displaced tracks and the same lane mask, in the same outline and pins.

<img src="doc/layout.png" alt="routed layout of the base revision, P17" width="420">

The base revision's routed layout P17 (the eight SRAM banks in a north and a south row of four, the pairing band across the middle, and channels between the banks), drawn by `make doc-picture`. Revision A1's layout AP21 is in `doc/layout_a1.png` and revision B's BP18 in `doc/layout_revb.png`.

## Status

Release 1.3 is commit 525aa00. It passes sign-off with the release bars at all three levels, but is not signed off, because the first-pair latency after a `pair_ready` stall misses the required 14 cycles (15 cycles, `signoff/pending`). A clean checkout of that commit with an empty `build/` ran `make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6` in 53 min 57 s, exit 0: SIGNOFF PASS for the base in run R26 on layout P17, for revision A1 in AR21 on AP21 and for revision B in BR22 on BP18, and wrote the three hand-off folders, whose timing models hold no port arc below sign-off's timing of the layout (`make handoff` fails on one). The layouts are release 1.2's, byte for byte. Release 1.3 writes their timing models again, held against the port paths of sign-off's own timing session, because release 1.2's revision B models held five input hold arcs up to 0.031 ns below sign-off's timing of BP18 (integration notes, Timing views against sign-off; runs, Release 1.3). Release 1.2 (commit 0c27884) is replaced.

## Targets and results

| target | specification | base, R26 (P17) | revision A1, AR21 (AP21) | revision B, BR22 (BP18) |
|---|---|---|---|---|
| core clock 80 MHz at ss | 12.5 ns, setup slack >= 0 | +0.302 ns | +0.302 ns | +0.087 ns |
| hold at ff | slack >= 0 | +0.089 ns | +0.089 ns | +0.107 ns |
| scan shift and capture at 25 MHz | setup and hold >= 0 | setup +2.490 ns in both, hold +0.089 ns | setup +1.520 ns in both, hold +0.089 ns | setup +0.087 ns in both, hold +0.107 ns |
| first pair after a crossing's read, without back-pressure | at most 14 cycles | 12 cycles once the output has idled since the last stall; **missed** after a stall while the output buffer is still full: 15 in the testbench's runs, 16 and more in the interface's worst cases; listed in `signoff/pending` | as the base | as the base |
| clock-pin slew at tt | <= 150 ps (register clock pins) | 134 ps; clock gates up to 388 ps, not judged by sign-off | 134 ps; clock gates up to 388 ps | 130 ps; clock gates up to 189 ps |
| SRAM read register clocked after `clk1` | at most the macro model's hold of 1 ns (`check-sram-hold`) | up to 0.663 ns at ss, 0.223 ns at ff | up to 0.663 ns at ss, 0.223 ns at ff | up to 0.664 ns at ss, 0.215 ns at ff |
| port registers near the mean arrival | port skew <= 0.5 ns | 0.148 ns | 0.152 ns | 0.354 ns |
| mean `clk` arrival at ss | (no limit) | 3.87 ns | 3.87 ns | 3.89 ns |
| cells | about 38,000; sign-off allows 1.5 times | 39,591 logic cells | 40,493 | 41,900 |
| outline | die at most 2,637,500 um2, 1.6:1 | 2,637,470 um2 | the base's | the base's die; pins, pin order and outline kept (`frozen`) |
| static IR drop, 6 mW per SRAM | 3% per rail | 0.77% | 0.77% | 0.78% |
| DRC markers, LVS, antennas | clean | 0, LVS passes, 0 antenna violations | the same | the same |
| equivalence | final netlist equal to the synthesized one and to the RTL | `equiv` and `rtl` pass; EQUIVALENT | `equiv` and `rtl` pass; EQUIVALENT | `equiv` and `rtl` pass; EQUIVALENT |
| power, workload at tt | (no limit) | 129.1 mW (estimate) | 129.2 mW (estimate) | 134.8 mW (estimate) |
| sign-off verdict | SIGNOFF PASS with `--release` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks |

Setup is at ss 1.60 V 100 C with 5% OCV and 375 ps of uncertainty, hold at ff with 50 ps. Power is the workload's estimate at tt with the SRAMs' typical view. The locked limits state the specification's size, 38,000 cells, which sign-off allows up to 1.5 times, and hold the die to 2,637,500 um2. All three revisions are held to these. Every figure of both tables comes from the release run on commit 525aa00 (release 1.3, pass 1): the latency from sign-off's bench figures (`bench_max_latency_cycles`, `bench_max_latency_after_stall_cycles`), the read-register clocks from `make check-sram-hold` inside that run, and the clock gates' slew from `scripts/gate_clock_slew.tcl` on that run's three sign-off folders. `make handoff` compared the models of each hand-off folder with sign-off's timing (integration notes, Timing views against sign-off). Runs and their records are listed in `runs/README.rst`.

Revision A1's own targets come from sign-off's `frozen` check of AR21 against the base's final layout P17:

| A1 target | result (AR21) |
|---|---|
| spare cells used, no cell added, removed or moved (fill included) | 64 spare gates and the register-block group's 8 flops rewired (AP21's stage); sign-off counts 0 cells added, removed, resized or moved; `base_layers` 0 changes |
| nets rerouted, on met1 to met3 and the vias below met4 | 130 nets changed and routed again; the router may also move other nets' wires on li1 to met3, and sign-off counts 519 nets whose wires differ from P17's; via3, met4, via4 and met5: 0 changes |
| base layers, pins, pin order, outline | 0 changes each; `frozen` passes 8 of 8 items |

## Release 1.3

- **Commit:** 525aa00. Its layouts are release 1.2's, byte for byte: P17 (base, DEF sha256 712ee652...), AP21 (revision A1, 960ef16e...) and BP18 (revision B, 6b5d53fa...), with the DEF and GDS digests in `runs/release_1_3.rst`. `eco/a1_base.sha256` holds P17's, and A1's stage stops on any other base.
- **Holds:** everything of release 1.2 (runs, Release 1.2), with the hand-off's timing models held against the port paths of sign-off's own timing session on each layout, and `make handoff` failing on any model arc below sign-off's timing (integration notes, Timing views against sign-off).
- **Differences from 1.2:** only the timing models of the three hand-off folders. Each port table now lies at least 5 ps on the safe side of sign-off's timing of its layout, revision B's falling hold arcs of `s_axi_wdata[24]`, `stub_data[58]` and `stub_data[40]` included, and `scan_in`, which the comparison had left out, is compared too. Input hold arcs that release 1.2's models raised up to 0.52 ns above sign-off's timing (revision B at ss) lie at most 0.12 ns above it. The layouts, netlists, GDS, abstracts and SDC are the same files, and the parasitics differ only in the date line of their extraction.
- **How each revision is mended:** no layout changed. The hand-off views of each revision are written again from its release 1.2 layout (runs, Release 1.3).
- **Landing check:** `.ci/run`, with revision A1's and revision B's testbench runs, passed on a clean clone of 525aa00 in 16 min 28 s, at the lowest priority beside the release run.
- **Known limitations:**
  - The first pair of a crossing read while the output buffer is still full after a `pair_ready` stall comes later than the required 14 cycles: 15 cycles in the testbench's runs, 16 when the first pick is in word 1, and two more for each queued record ahead when the slot is still taken (interface document, Pair output; verification notes, Known gaps).
  - Each bank's read register is clocked up to 0.664 ns after its `clk1` at ss in revision B and 0.663 ns in the base and A1 (0.8 ns at most by the ECO stage's bound), so the capture relies on the macro holding `dout1` that long after the rising edge. The kit's only stated figure is its model's `T_HOLD` of 1 ns, which the model calls arbitrary, and no characterized view confirms it (verification notes, SRAM read hold).
  - Revision B closes with little setup margin: +0.087 ns at ss. Its ECO stage repairs only failing setup, so a later metal revision of B has no margin; the base's stage keeps 0.10 ns.
  - Clock gates slew up to 388 ps at tt on their clock pins in the base and revision A1 (13 of 51 gates above 150 ps), and up to 189 ps in revision B (4 of 51), by `scripts/gate_clock_slew.tcl` on the release run's folders. The worst two, the selector's `u_record_gate` and `u_high_gate_1` in the base, hang on one leaf net of 0.39 pF whose driver is already the largest clock buffer, so the ECO stage cannot grow it. Sign-off's slew check counts register clock pins only and passes.
  - Revision B's port skew is 0.354 ns at ss against 0.5 ns.
  - Sign-off's DRC did not check density; the GDS has no metal fill. The SRAM has a typical timing view only, so paths into and out of the banks at ss and ff, the SRAM share of the power and the static drop are estimates.
  - OpenSTA reads the hand-off models' output arcs with early and late swapped (integration notes, Timing views against sign-off). The models' port tables lie 5 ps beyond sign-off's timing, a guard for report rounding and the 1 ps within which the session that they are held against must repeat sign-off's reported paths.
  - The clock trees' insertion delay was not cut (runs, Clock trunk for clk).
  - Capture mode is timed; no test patterns were generated.
  - Revision B's inner edge for negative bend waits for approval outside the project (design review, DR-18).
  - After revision A1 the register-block group keeps 11 muxes and 4 NOR gates, so a second register change of the lane mask's size would not fit there (design plan, Spare cells).
  - Sign-off runs at most 12 testbench runs a level, so each level's list leaves some of `make sim`'s runs out (verification notes, Known gaps). The other testbench gaps are listed there too, and the hand-off targets need `jq`.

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
| `scripts/` | floorplan, placement, SRAM slew and clock checks, layout picture, GDS merge, the ports' timing that the hand-off models are held against, timing-model comparison |
| `signoff/` | sign-off configurations of the three revisions, locked limits and open items |
| `eco/` | the patches of revisions B and A1 to the RTL, model, testbenches and flow, their lists of sources and testbench runs, A1's metal script and the released base's digest |
| `doc/` | design plan, interface, integration notes, verification notes, design review |
| `runs/` | table of runs, a record of each run that decided something, and sign-off's recorded figures |
| `tools/` | the make includes and scripts that name the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs (`tools/README.rst`) |

## Building

The project needs the sky130A PDK with its SRAM macros under `$PDK_ROOT`, the tools named in `tools/README.rst`, `jq`, `python3`, and the **`signoff` command**, which is the project's sign-off. Only its SIGNOFF PASS signs the design off.

| command | result |
|---|---|
| `make synth` | netlist and unit report in `build/synth` |
| `make place` | floorplan, power grid, scan and global placement in `build/pnr` |
| `make eco` | clock tree, routing, the final and ECO databases, and the GDS that sign-off reads |
| `make sim` | every testbench run in both simulators |
| `make check` | the landing check that CI runs, the testbench runs of revisions B and A1 included |
| `make revb-<target>`, `make a1-<target>` | the same target for revision B in `build/revb`, and for revision A1 in `build/a1` (its layout is the base's final database changed by `eco/a1_metal.tcl`) |
| `make handoff` | the hand-off folder `build/handoff` (integration notes, Hand-off views); it needs the sign-off run of the same layout, and fails on a timing-model arc below sign-off's timing of the layout |
| `make signoff` | every result of the three revisions from a clean checkout, the project's own checks and equivalence proofs, the full sign-off runs and the hand-off views, in two jobs side by side; `SIGNOFF_FLAGS=--release` applies the release bars |

`make check` is the test command. It runs the testbench, coverage and mutants under sign-off, the flow through global placement, the floorplan and placement checks, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design. An equivalence miss lets it go on only while `signoff/pending` lists it.
