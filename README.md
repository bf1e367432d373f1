# stub_pair_filter

`stub_pair_filter` is the stub-pair tracklet prefilter of a double-stack pT-module test chip, a flat sky130hd block for an 80 MHz clock. Every bunch crossing it pairs the stubs of the inner and outer module, keeps the pairs whose position difference fits a bend-scaled window, and sends one 48-bit pair per cycle with crude pT and phi to the link formatter. Stubs arrive on eight lanes and wait in eight 256 x 32 SRAM banks, each a 128-crossing ring. Twelve pairing rows compare the inner stubs of a crossing with its outer stubs, and an AXI4-Lite port holds the geometry, the windows, the ring offset and the counters. Revision B adds a wide window for displaced tracks in the same outline and pins.

<img src="doc/layout.png" alt="routed layout of the base revision, P6" width="420">

The base revision's routed layout P6 (the eight SRAM banks in a north and a south row of four, the pairing band across the middle, and channels between the banks), drawn by `make doc-picture`. Revision B's layout BP7 is in `doc/layout_revb.png`.

## Status

**Release 1.0 is signed off at commit a31080b.** `make signoff` built both revisions from a clean checkout of that commit, ran the project's own checks and then the sign-off command with the release bars on each (`--release`), and wrote both hand-off folders. Both ended with **SIGNOFF PASS**: run R7 on the base's layout P6 (31 checks passed) and run BR4 on revision B's layout BP7 (32 passed, among them `frozen` against P6), nothing open. Every figure below comes from those two runs and the builds behind them, except the RTL equivalence of the final netlists, which the project's equivalence step proved by hand in the same clone after them (runs, Release 1.0). Both layouts were also recorded on the same commit (R8 and BR5, SIGNOFF PASS), which rewrote `runs/signoff.csv` unchanged. `signoff/pending` is empty.

What stays open is listed under Known limitations: none of it is a missed limit of the specification.

## Targets and results

| target | specification | base, R7 | revision B, BR4 |
|---|---|---|---|
| core clock 80 MHz at ss | 12.5 ns, setup slack >= 0 | +0.121 ns | +0.201 ns |
| hold at ff | slack >= 0 | +0.090 ns | +0.112 ns |
| register clock 40 MHz, scan shift 25 MHz | setup and hold >= 0 | shift +1.627 ns setup, +0.090 ns hold | shift +0.116 ns setup, +0.112 ns hold |
| port budgets (5.6, 8.1, 12.5 ns) and modes | as specified, func and shift at ss, tt, ff | sdc, constrained and corners checks pass | the same |
| slew, load, fanout, port buffers | library and SDC limits, a buffer at every port | electrical check passes | the same |
| clock trees | clock-pin slew at tt <= 150 ps, port registers near the mean arrival | 135 ps; port skew 0.115 ns at ss (limit 0.5) | 148 ps; port skew 0.235 ns |
| cells | about 38,000 (12 to 16 rows); sign-off allows 1.5 times | 39,032 with 12 rows (38,906 logic) | 41,040 (40,909 logic), 2,008 more than the base |
| outline | rectangle 1.6:1, die at most 2,637,500 um2 | 2054.36 x 1283.84 um, 2,637,470 um2 | the same die, `frozen` passes |
| starting utilization | 44% (base), about 48% (revision B) | 44.0% at the floorplan | 45.7% at the floorplan |
| pins | lanes west, pair output east, AXI, clocks and scan south; B as the base | floorplan check passes on the final layout | pins, pin order, outline: 0 changes against P6 |
| layers | met1 to met4 for signals, met4 and met5 for power | no signal wire on met5 | the same |
| static IR drop, 6 mW per SRAM | 3% per rail | 0.76% (13.7 mV) | 0.78% (14.0 mV) |
| DRC, LVS, antennas | clean | 0 markers, LVS passes, 0 antenna violations | the same |
| equivalence | routed netlist equal to the synthesized one and the RTL | equiv check proves all 8,625 registers; routed netlist EQUIVALENT to the RTL | all 8,908 registers; EQUIVALENT |
| first-pair latency, `pair_ready` high | at most 14 cycles | 12 cycles | 12 cycles (also over the backlog sweep) |
| throughput with the queue backlogged | at least 0.98 pair per cycle | 1.00 | 1.00 |
| testbench coverage and mutants | as the sign-off configuration sets | 100% lines, 99.1% branches, all mutants caught | 100% lines, 99.1% branches, all mutants caught |
| scan and reset | eight chains flush, outputs known after reset | `make scan-shift` and `make xprop` pass | the same |
| power, workload at tt | (no limit) | 127.0 mW, 72.7 mW of it in the SRAMs (estimate) | 133.0 mW, 72.7 mW in the SRAMs (estimate) |

Setup is at ss 1.60 V 100 C with 5% OCV and 375 ps of uncertainty, hold at ff with 50 ps. Power is the workload's estimate at tt with the SRAMs' typical view. The locked limits state the specification's size, 38,000 cells, which sign-off allows up to 1.5 times, and hold the die to 2,637,500 um2, the frozen base die at 44% utilization and 1.6:1. Both revisions are held to these. Runs and their records are listed in `runs/README.rst`.

## Release 1.0

- **Commit:** a31080b. Its layouts are P6 (base, DEF sha256 57b6ff1f...6dae7207) and BP7 (revision B, DEF sha256 4e750bfa...8564ee7).
- **Holds:** the RTL of both revisions (revision B as the patches in `eco/`), the testbench and model, the constraints of both modes, the layout flow, both sign-off configurations with the locked limits, and `make handoff` and `make revb-handoff`, which write for each revision the routed database, DEF, GDS, netlist, LEF abstract with the supply straps as pins, Liberty and SPEF at ss, tt and ff, the SDC of each mode, and sign-off's timing reports of that layout. Revision B's folder also holds the base's abstract and sign-off's `frozen` result, which shows its pins, pin order and outline equal to the base's. The integration notes (`doc/integration.rst`) tell how to place and time the block.
- **Figures:** the table above. The release run took 43 min 41 s for the base and 57 min 44 s for revision B, side by side, each from an empty build folder to its hand-off folder (runs, Release 1.0).
- **Known limitations:**
  - The clock trees are deep: the mean arrival of `clk` at the registers is 3.73 ns at ss in the base and 3.98 ns in revision B, from a port on the south edge through a trunk of about 1.3 mm. Cutting it was tried and not achieved with the pins frozen (runs, Revision B closure, Clock tree). The chip balances its own tree to the insertion delays of the integration notes.
  - Revision B's clock-pin slew at tt is 148 ps, against a limit of 150 ps.
  - The SRAM has a typical timing view only, so paths into and out of the banks at ss and ff, the SRAM share of the power and the static drop are estimates.
  - The timing models' hold arcs read 0.02 to 0.05 ns less than sign-off; keep that margin at the block's inputs or time the block flat (integration notes, Timing views against sign-off).
  - Sign-off's DRC did not check density; the GDS has no metal fill. Its RTL check rests on random simulation for 382 (base) and 527 (revision B) of its compare points; the project's equivalence step proved both final netlists equal to the RTL by hand after the release run.
  - Capture mode (`scan_en` low, `test_mode` high) is not timed, and no test patterns were generated.
  - The flow's route stage still repairs on the layout tool's own extraction, and the base's ECO stage does not time the shift-mode reset paths (revision B's does); sign-off passes both.
  - Revision B's inner edge for negative bend is defined by formula and waits for approval outside the project (design review, DR-18).
  - The testbench gaps are listed in the verification notes (Known gaps); first-pair latency after a 16-cycle stall reaches 15 cycles, and the 14-cycle limit is stated with `pair_ready` high.
  - The hand-off targets need `jq`.

## Revision B

Revision B adds the wide window (interface document, Revision B) as patches in `eco/` that make applies to a copy of the base RTL, model, testbenches and flow (`make revb-<target>` builds it in `build/revb`). Its sign-off configuration, `signoff/stub_pair_filter_revb.toml`, includes the same locked limits, and its `frozen` table holds the final layout's pins, pin order and outline to the base's. The inner banks keep a second read register of the two positions for the selector, the narrow channels between the SRAMs carry soft placement blockages, and its ECO stage keeps 0.10 ns of setup margin and also times the shift-mode reset paths (runs, Revision B closure).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/`, `tests/` | reference model, self-checking testbench, scan and four-state reset benches, and the faulty inputs of the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and the constraints the flow reads |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, extraction, ECO and hand-off scripts with their settings |
| `scripts/` | floorplan, placement, SRAM slew and clock checks, layout picture, GDS merge, timing-model comparison |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `eco/` | revision B's patches to the RTL, model, testbenches and flow, and its list of sources and testbench runs |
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
| `make check` | the landing check that CI runs, revision B's testbench runs included |
| `make revb-<target>` | the same target for revision B, in `build/revb` |
| `make handoff` | the hand-off folder `build/handoff` (integration notes, Hand-off views); it needs the sign-off run of the same layout |
| `make signoff` | every result of both revisions from a clean checkout, the project's own checks, the full sign-off runs and the hand-off views; `SIGNOFF_FLAGS=--release` applies the release bars |

`make check` is the test command. It runs the testbench, coverage and mutants under sign-off, the flow through global placement, the floorplan and placement checks, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design. An equivalence miss lets it go on only while `signoff/pending` lists it.
