# stub_pair_filter

`stub_pair_filter` is the stub-pair tracklet prefilter of a double-stack pT-module test chip, a flat sky130hd block for an 80 MHz clock. Every bunch crossing it pairs the stubs of the inner and outer module, keeps the pairs whose position difference fits a bend-scaled window, and sends one 48-bit pair per cycle with crude pT and phi to the link formatter. Stubs arrive on eight lanes and wait in eight 256 x 32 SRAM banks, each a 128-crossing ring. Twelve pairing rows compare the inner stubs of a crossing with its outer stubs, and an AXI4-Lite port holds the geometry, the windows, the ring offset and the counters.

**The design is not signed off.** The last full sign-off run (R2, on the same layout as R1) passes 27 checks, DRC, LVS, routing, antennas, the static drop, gate-level simulation, equivalence, crossings, coverage and mutants among them, and fails on setup at ss by 0.195 ns and on slew, capacitance and port buffers. Every miss stands in `signoff/pending` with its figure and cause. Among them, the placed netlist is not yet proved equal to the RTL by the project's own equivalence run (it ends without a proof), while sign-off's equivalence checks of the final netlist pass. The RTL is not frozen yet, because the setup miss may still call for a pipeline stage.

![routed layout, R1](doc/layout.png)

The picture is drawn by `make doc-picture` from the ECO database of layout P3.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss 1.60 V 100 C, 5% OCV, 375 ps uncertainty | 12.5 ns, setup slack >= 0 | -0.195 ns, 11 endpoints | R1 |
| hold at ff, 50 ps uncertainty | >= 0 | +0.109 ns | R1 |
| register clock 40 MHz, scan shift 25 MHz | setup and hold >= 0 | func as above; shift +2.548 ns setup, +0.109 ns hold | R1 |
| port budgets (5.6, 8.1, 12.5 ns) | as specified | sdc and constrained checks pass | R1 |
| modes | func and shift | both timed at ss, tt and ff | R1 |
| cells | about 38,000 (12 to 16 rows) | 38,351 logic cells with 12 rows | R1 |
| outline | rectangle, 1.6:1 | die 2051.60 x 1281.12 um (1.60:1), core 2029.52 x 1259.36 um | R1 |
| starting utilization | 44% | 44.1% at the floorplan | P3 |
| pins | lanes west, pair output east, AXI, clocks and scan south | floorplan check passes | P3 |
| layers | met1 to met4 for signals, met4 and met5 for power | no signal wire on met5 | R1 |
| static IR drop, 6 mW per SRAM | 3% per rail | 0.76% (13.7 mV) | R1 |
| DRC, LVS | clean | 0 markers, LVS passes | R1 |
| first-pair latency, `pair_ready` high | at most 14 cycles | 12 cycles | R1 |
| throughput with the queue backlogged | at least 0.98 pair per cycle | 1.00 | R1 |
| power, workload at tt | | 126.8 mW (72.7 mW in the SRAMs) | R1 |

R1 and R2 are `signoff run signoff/stub_pair_filter.toml` on the layout that the flow of commit d4b9bc7 builds; their figures are equal, and R2's are recorded in `runs/signoff.csv`. Runs and their records are listed in `runs/README.rst`. Flat timing across a hierarchy does not apply, because the block is one flat level.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) and the constraints the flow reads |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO scripts with their settings |
| `scripts/` | floorplan and placement checks, layout picture, GDS merge |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | design plan, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the make includes and scripts that name the tools, with their versions |

## Building

The project needs the sky130A PDK with its SRAM macros under `$PDK_ROOT`, the tools named in `tools/README.rst` (which also says which tool runs each step), and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS signs the design off.

| command | result |
|---|---|
| `make synth` | netlist and unit report in `build/synth` |
| `make place` | floorplan, power grid, scan and global placement in `build/pnr` |
| `make final gds` | clock tree, routing, final database and GDS |
| `make sim` | every testbench run in both simulators |
| `make check` | the landing check that CI runs |
| `make signoff` | every result from a clean checkout, the project's own checks, and the full sign-off run |

`make check` is the test command. It runs the testbench, coverage and mutants under sign-off, the flow through global placement, the floorplan and placement checks, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design. An equivalence miss lets it go on only while `signoff/pending` lists it.
