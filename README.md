# stub_pair_filter

`stub_pair_filter` is the stub-pair tracklet prefilter of a double-stack pT-module test chip, a flat sky130hd block for an 80 MHz clock. Every bunch crossing it pairs the stubs of the inner and outer module, keeps the pairs whose position difference fits a bend-scaled window, and sends one 48-bit pair per cycle with crude pT and phi to the link formatter. Stubs arrive on eight lanes and wait in eight 256 x 32 SRAM banks, each a 128-crossing ring. Twelve pairing rows compare the inner stubs of a crossing with its outer stubs, and an AXI4-Lite port holds the geometry, the windows, the ring offset and the counters. Both layouts carry spare cells for fixes by metal alone. Revision A1 is the base's first metal revision and adds a lane mask; revision B adds a wide window for displaced tracks and the same lane mask, in the same outline and pins.

<img src="doc/layout.png" alt="routed layout of the base revision, P12" width="420">

The base revision's routed layout P12 (the eight SRAM banks in a north and a south row of four, the pairing band across the middle, and channels between the banks), drawn by `make doc-picture`. Revision A1's layout AP12 is in `doc/layout_a1.png` and revision B's BP7 of release 1.0 in `doc/layout_revb.png`.

## Status

**Release 1.1 is not signed off yet.** Commit 1681696 holds spare cells in both revisions, revision A1 (the base's first metal revision, with the lane mask), the lane mask in revision B, the scan capture mode in every sign-off configuration, the equivalence proof of every final netlist inside `make signoff`, timing models that no compared arc finds more optimistic than sign-off, and a GDS merge that repeats byte for byte. Its three levels were built in one clean clone and judged by the sign-off command with `--record`, which renews the figures in `runs/signoff.csv` that the release bars compare with:

- **Base, run R10 on layout P12:** SIGNOFF FAIL, 29 checks passed, failed: routing (its rules check timed out under load, and passed alone afterwards in R10r).
- **Revision A1, run AR2 on layout AP12:** SIGNOFF FAIL, 28 checks passed, failed: frozen, electrical, open: equiv. Its `frozen` check found via3 and met4 changed on one net, the read-data registers' load select, which A1 routed again, and its `electrical` check one read-data gate overloaded by the readback mux it now drives (`signoff/pending`). The routing, antenna, DRC-free route, timing (`slack` 66 of 66) and the other `frozen` items passed.
- **Revision B, layout BP12:** built to its final database (+0.151 ns setup and no limit item at the route stage, its ECO stage then reworked 626 cells), but its sign-off run was stopped unfinished, because the machine was overloaded with three sign-off runs and the landing check side by side.

The release bars (`--release`) have not been run on this commit: the recorded figures had to be renewed first, for the spares and the capture mode. Release 1.0 (commit a31080b, runs R7 and BR4) remains the signed-off release of the base and revision B. What stays open is in `signoff/pending` and under Known limitations.

## Targets and results

| target | specification | base, R10 (P12) | revision A1, AR2 (AP12) | revision B |
|---|---|---|---|---|
| core clock 80 MHz at ss | 12.5 ns, setup slack >= 0 | +0.448 ns | +0.447 ns | sign-off not run in this pass (BP12: +0.151 ns at the route stage) |
| hold at ff | slack >= 0 | +0.079 ns | +0.079 ns | |
| scan shift and capture at 25 MHz | setup and hold >= 0 | shift +0.676 ns, capture +0.676 ns | shift +0.672 ns, capture +0.672 ns | |
| clock-pin slew at tt | <= 150 ps | 130 ps | 130 ps | |
| port registers near the mean arrival | port skew <= 0.5 ns | 0.139 ns | 0.147 ns | |
| mean `clk` arrival at ss | (no limit) | 4.09 ns (3.73 in R7) | 4.10 ns | |
| cells | about 38,000; sign-off allows 1.5 times | 38,806 logic cells | 39,706 | |
| outline | die at most 2,637,500 um2, 1.6:1 | 2,637,470 um2 | the base's | the base's die |
| static IR drop, 6 mW per SRAM | 3% per rail | 0.77% | 0.77% | |
| DRC markers | 0 | 0 | 0 | |
| power, workload at tt | (no limit) | 129.3 mW (estimate) | 129.4 mW (estimate) | |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 29 checks passed, failed: routing (its rules check timed out under load, and passed alone afterwards in R10r) | SIGNOFF FAIL, 28 checks passed, failed: frozen, electrical, open: equiv | not run |


Setup is at ss 1.60 V 100 C with 5% OCV and 375 ps of uncertainty, hold at ff with 50 ps. Power is the workload's estimate at tt with the SRAMs' typical view. The locked limits state the specification's size, 38,000 cells, which sign-off allows up to 1.5 times, and hold the die to 2,637,500 um2. All three revisions are held to these. Runs and their records are listed in `runs/README.rst`.

Revision A1's own targets come from sign-off's `frozen` check against the base's final layout P12:

| A1 target | result (AR2) |
|---|---|
| spare cells used, no cell added, removed or moved (fill included) | 58 spares rewired (AP12's stage); cells added 0, removed 0, resized 0, moved 0 |
| nets rerouted, on met1 to met3 and the vias below met4 | 123 nets rerouted; via3 and met4 differ on one net (`signoff/pending`) |
| base layers, pins, pin order, outline | 6 of 8 `frozen` items pass; the two that fail are via3 and met4 |


## Release 1.1 candidate

- **Commit:** 1681696. Its layouts are P12 (base), BP12 (revision B) and AP12 (revision A1), with the DEF digests in `runs/release_1_1.rst`. `eco/a1_base.sha256` holds P12's, and A1's stage stops on any other base.
- **Holds:** everything of release 1.0, plus the spare cells (design plan, Spare cells), revision A1 as `eco/a1_rtl.patch`, `eco/a1_bench.patch` and the metal script `eco/a1_metal.tcl` with its sign-off configuration and `make a1-<target>`, the lane mask in revision B, the capture mode's constraints, and `make a1-handoff`, whose folder also holds sign-off's `frozen` lines.
- **Differences from 1.0:** the base's die and pins are unchanged, and so is its function apart from the revision number's tie cells. The spares add 529 cells (5,164 um2, about 0.3 points of utilization). The `clk` tree stays the stock tree, since trunks of placed buffers were tried and none beat it (runs, Clock trunk for clk). Its mean arrival at ss rose from 3.73 ns (R7) to 4.09 ns (R10); without the clock-pin slew limit that the base now takes from revision B it was 3.44 ns (R9), with four clock pins over the limit.
- **Known limitations:**
  - Revision A1's `frozen` check finds via3 and met4 changed on one net that it routed again, and its `electrical` check finds one read-data gate overloaded by the readback mux that it now drives (`signoff/pending`, with the fixes).
  - Revision A1's `equiv` check leaves 12 of 8,633 registers undecided in the selector, which A1's netlist keeps from the base and a synthesis of A1's RTL builds differently. The project's equivalence step proves A1's final netlist equal to its RTL, and sign-off's `rtl` check passes (`signoff/pending`).
  - The release bars have not run on this commit, and revision B's sign-off was not run in this pass.
  - The base's routing rules check ran past its time-out in R10 while the machine was overloaded, and passed when run alone on the same layout (R10r); a whole run has yet to pass it (`signoff/pending`).
  - `make signoff` stops a level at a failed sign-off run, so the candidate's hand-off folders were not written. Release 1.0's hand-off stays the one to take.
  - Sign-off's DRC did not check density; the GDS has no metal fill. The SRAM has a typical timing view only, so paths into and out of the banks at ss and ff, the SRAM share of the power and the static drop are estimates.
  - OpenSTA reads the hand-off models' output arcs with early and late swapped (integration notes, Timing views against sign-off).
  - The clock trees' insertion delay was not cut (runs, Clock trunk for clk).
  - Capture mode is timed; no test patterns were generated.
  - Revision B's inner edge for negative bend waits for approval outside the project (design review, DR-18).
  - A second register change of the lane mask's size at the register block would not fit in the group that is left (design plan, Spare cells).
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
| `make signoff` | every result of the three revisions from a clean checkout, the project's own checks and equivalence proofs, the full sign-off runs and the hand-off views; `SIGNOFF_FLAGS=--release` applies the release bars |

`make check` is the test command. It runs the testbench, coverage and mutants under sign-off, the flow through global placement, the floorplan and placement checks, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design. An equivalence miss lets it go on only while `signoff/pending` lists it.
