# stub_pair_filter

`stub_pair_filter` is the stub-pair tracklet prefilter of a double-stack pT-module test chip, a flat sky130hd block for an 80 MHz clock. Every bunch crossing it pairs the stubs of the inner and outer module, keeps the pairs whose position difference fits a bend-scaled window, and sends one 48-bit pair per cycle with crude pT and phi to the link formatter. Stubs arrive on eight lanes and wait in eight 256 x 32 SRAM banks, each a 128-crossing ring. Twelve pairing rows compare the inner stubs of a crossing with its outer stubs, and an AXI4-Lite port holds the geometry, the windows, the ring offset and the counters.

**Sign-off passes.** The full sign-off run R5 judged the layout that the flow of commit 8921f22 builds (P5) and ended with SIGNOFF PASS: 29 checks passed, DRC, LVS, antennas, routing, slack, electrical, clocks, the static drop, gate-level simulation, equivalence with the synthesized netlist and the RTL, crossings, coverage and mutants among them. Its figures are recorded in `runs/signoff.csv`. The testbench gained two checks after R5, and run T1 passed bench, coverage, mutants, record and gate-level simulation again with it. This is the base revision. Revision B, with the wide window, is built from it by patches and is not signed off yet (see Revision B below).

**RTL freeze.** The RTL is frozen at commit 3367f02. From there on an RTL change needs a reason from a report, a review finding or a failing test. The frozen design measures:

| figure | value | source |
|---|---|---|
| die | 2054.36 x 1283.84 um, 2.637 mm2 | R5 |
| core | 2032.28 x 1262.08 um, 2.565 mm2 | R5 |
| utilization (standard cells over the core less the macros, taps and fill excluded) | 44.0% at the floorplan, 49.3% in the final layout | `make check-final` on P5 |
| cells | 39,032 at synthesis, 48,584 placed | R5 |

![routed layout, P5](doc/layout.png)

The picture is drawn by `make doc-picture` from the final database of layout P5.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss 1.60 V 100 C, 5% OCV, 375 ps uncertainty | 12.5 ns, setup slack >= 0 | +0.121 ns | R5 |
| hold at ff, 50 ps uncertainty | >= 0 | +0.090 ns | R5 |
| register clock 40 MHz, scan shift 25 MHz | setup and hold >= 0 | func as above; shift +1.627 ns setup, +0.090 ns hold | R5 |
| port budgets (5.6, 8.1, 12.5 ns) | as specified | sdc and constrained checks pass | R5 |
| modes | func and shift | both timed at ss, tt and ff | R5 |
| slew, load, port buffers | library and SDC limits, a buffer at every port | electrical check passes | R5 |
| clock trees | clock-pin slew at tt <= 150 ps, port registers near the mean arrival | 135 ps, port skew 0.115 ns, clocks check passes | R5 |
| cells | about 38,000 (12 to 16 rows) | 39,032 with 12 rows (38,906 logic cells) | R5 |
| outline | rectangle, 1.6:1 | die 2054.36 x 1283.84 um (1.60:1) | R5 |
| starting utilization | 44% | 44.0% at the floorplan | P5 |
| pins | lanes west, pair output east, AXI, clocks and scan south | floorplan check passes on the final layout | P5 |
| layers | met1 to met4 for signals, met4 and met5 for power | no signal wire on met5 | R5 |
| static IR drop, 6 mW per SRAM | 3% per rail | 0.76% (13.7 mV) | R5 |
| DRC, LVS, antennas | clean | 0 markers, LVS passes, no antenna violation | R5 |
| first-pair latency, `pair_ready` high | at most 14 cycles | 12 cycles | R5 |
| throughput with the queue backlogged | at least 0.98 pair per cycle | 1.00 | R5 |
| power, workload at tt | | 127.0 mW (72.7 mW in the SRAMs) | R5 |
| scan | eight chains flush, outputs known after reset | `make scan-shift` and `make xprop` pass on P5 | P5 |
| equivalence, placed netlist against the RTL | proved | EQUIVALENT | Q2 |

R5 is `signoff run signoff/stub_pair_filter.toml --record` on P5. The clock trees' insertion delay and skew over all registers come from `make clock-report` on P5: `clk` 3.415 ns mean with 0.156 ns skew and `axi_clk` 3.361 ns with 0.013 ns at ss, 0.053 ns apart. Runs and their records are listed in `runs/README.rst`. Flat timing across a hierarchy does not apply, because the block is one flat level.

The locked limits state the specification's size, 38,000 cells, which sign-off allows up to 1.5 times (57,000), and hold the die to 2,637,500 um2, the frozen base die at 44% utilization and 1.6:1. Both revisions are held to these.

## Revision B

Revision B adds the wide window (interface document, Revision B) as patches in `eco/` that make applies to a copy of the base RTL, model, testbenches and flow (`make revb-<target>` builds it in `build/revb`). Its sign-off configuration, `signoff/stub_pair_filter_revb.toml`, includes the same locked limits, and its `frozen` table holds the final layout's pins, pin order and outline to the base's. The rows keep one window per row and compare outer positions moved into their frame (design plan, Revision B), after a first structure with per-quarter far bounds (46,259 cells) did not route in the base outline.

**Not signed off.** Sign-off run BR2 on layout BP4 (flow of commit 6f0ae2a) passed every check but one: setup misses by 0.061 ns at ss on 6 of 18,130 endpoints, from bank 3's read register to the projection of row 7. The miss is listed in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| pins, pin order, outline | exactly as in the base | `frozen` passes against the base's final layout | BR2 |
| core clock at ss | setup slack >= 0 | -0.061 ns on 6 endpoints (miss) | BR2 |
| hold at ff | >= 0 | +0.091 ns | BR2 |
| cells | about 3,000 more than the base (8%) | 41,586 at synthesis, 2,554 more (+6.5%) | BR2 |
| utilization | about 48% | 45.8% at the floorplan | BP4 |
| clock-pin slew at tt | <= 150 ps | 137 ps, clocks check passes | BR2 |
| static IR drop, 6 mW per SRAM | 3% per rail | 0.78% (14.1 mV) | BR2 |
| DRC, LVS, antennas | clean | 0 markers, LVS passes, no antenna violation | BR2 |
| first-pair latency, throughput | at most 14 cycles, at least 0.98 | 12 cycles, 1.00 | BR2 |
| power, workload at tt | | 131.3 mW (72.7 mW in the SRAMs) | BR2 |
| scan, four-state reset check | chains flush, outputs known | `make revb-scan-shift` and `make revb-xprop` pass | BP4 |

![routed layout of revision B, BP4](doc/layout_revb.png)

BR2 is `signoff run signoff/stub_pair_filter_revb.toml --record` on BP4, and `make revb-doc-picture` draws the picture above from it. `make revb-clock-report` on BP4 gives `clk` 3.829 ns mean with 0.241 ns skew and `axi_clk` 3.804 ns with 0.012 ns at ss. The records are `runs/revb_route.rst`, `runs/signoff_revb_r1.rst` and `runs/signoff_revb_r2.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) and the constraints the flow reads |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO scripts with their settings |
| `scripts/` | floorplan and placement checks, layout picture, GDS merge |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `eco/` | revision B's patches to the RTL, model, testbenches and flow, and its list of sources and testbench runs |
| `doc/` | design plan, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the make includes and scripts that name the tools, with their versions |

## Building

The project needs the sky130A PDK with its SRAM macros under `$PDK_ROOT`, the tools named in `tools/README.rst` (which also says which tool runs each step), and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS signs the design off.

| command | result |
|---|---|
| `make synth` | netlist and unit report in `build/synth` |
| `make place` | floorplan, power grid, scan and global placement in `build/pnr` |
| `make eco` | clock tree, routing, the final and ECO databases, and the GDS that sign-off reads |
| `make sim` | every testbench run in both simulators |
| `make check` | the landing check that CI runs, revision B's testbench runs included |
| `make revb-<target>` | the same target for revision B, in `build/revb` |
| `make handoff` | GDS, LEF abstract, netlist, Liberty and SPEF for each corner, and the SDC of each mode, in `build/handoff` (doc/integration.rst, Hand-off views) |
| `make signoff` | every result of both revisions from a clean checkout, the project's own checks, the full sign-off runs and the hand-off views |

`make check` is the test command. It runs the testbench, coverage and mutants under sign-off, the flow through global placement, the floorplan and placement checks, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design. An equivalence miss lets it go on only while `signoff/pending` lists it.
