<!-- ========================================================================== -->
<!-- README.md                                                                   -->
<!-- Winch-CSA block implementation                                              -->
<!-- ========================================================================== -->

# Winch-CSA

Winch-CSA is the host command splitter and completion aggregator of an
eight-channel SSD controller. It takes each host command from the FTL lookup
block as a 64-bit descriptor with its physical extents, splits the extents
into page operations, issues one page operation per cycle into eight
per-channel queues, and posts one 32-bit completion per command once every
page has returned. The block is implemented flat on ASAP7 with the metal
stack cut to M7, at 900 MHz, with 48,089 standard cells from synthesis and
ten SRAM macros.

![Routed layout](doc/winch_csa_routed.png)

The block is signed off: `make signoff` from a fresh clone rebuilds it to
GDS and ends with `SIGNOFF PASS winch_csa: 29 passed` (run C-S4 in
[`runs/runs.rst`](runs/runs.rst), excerpt in
[`runs/signoff_excerpt.rst`](runs/signoff_excerpt.rst)), and the project's
own checks below pass. `signoff/pending` holds one row of the project's
own: the locked limits plan 96,000 cells, twice the estimate of about
48,000 in the statement of work, so the sign-off size check is looser than
the statement of work. The design has 48,089 cells. The
RTL is frozen at this layout, with the die outline of 291.60 x 72.90 um as a
goal in the sign-off configuration. The block is flat, so the flat timing
across a hierarchy is its own sign-off timing.

## Targets and results

The table gives each target of the specification against the measured
result and the run that measured it. Runs are listed in
[`runs/runs.rst`](runs/runs.rst); C-S3 and C-S4 are sign-off runs of the
same layout with the same figures, and C-F1 is the layout run they judged. Power and IR-drop figures rest on the SRAM macros'
typical-only Liberty and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 900 MHz, SS 0.63 V 100 C, 5% OCV, setup uncertainty 33 ps | setup slack +32.6 ps | C-S3 |
| Hold | at SS and FF, hold uncertainty 8 ps | +9.7 ps at FF, +29.8 ps at SS | C-S3 |
| AXI4-Lite clock | 450 MHz, divided from the core clock | timed with it, inside the slack above | C-S3 |
| Scan shift | 100 MHz | setup +293.6 ps, hold +9.7 ps | C-S3 |
| Port budgets | 445, 500, 555 and 1,110 ps by interface | met; port registers within 6.8 ps of the mean | C-S3 |
| Modes | `func` and `shift` at SS, TT and FF | all timed, no miss | C-S3 |
| Full scan, clock gating | every flop scanned, every gate's test enable on `scan_en` | 16 chains, all 530 clock gates on `scan_en`; scan check and shift simulation pass | C-F1 |
| Outline | 4:1 at 50% starting utilization | 291.60 x 72.90 um, 4.000 to 1, 50.0% | C-F1 |
| Edges | channel and return ports north in order, command, extent and completion west, AXI4-Lite south | floorplan check passes | C-F1 |
| Routing layers | M1 to M7, no shape above M7 | GDS layer check passes | C-F1 |
| Power straps | at most 20% of M6 and 30% of M7 tracks | 14.8% and 20.3% | C-F1 |
| Static IR drop | at most 3% per rail | 1.25% VDD, 1.21% VSS (estimate) | C-S3 |
| SLVT share | at most 32% of cells | 1.9% | C-F1 |
| Issue rate | at least 0.99 page operations per cycle | 1.000 | C-S3 |
| Retire rate | at least 2.9 returns per cycle | 2.997 | C-S3 |
| Return latency | at most 9 cycles | 5 cycles | C-S3 |
| Size | about 48,000 cells | 48,089 from synthesis; 54,746 in the layout with port, repair and hold buffers, taps and fill not counted | C-S3 |
| DRC and LVS | the kit's decks | 0 DRC markers, LVS passes | C-S3 |
| Four-state run | no control output unknown after reset | 29 of 29 on the RTL and the final netlist | C-F1 |
| Power | | 64.1 mW at SS on the workload (estimate) | C-S3 |

## Tools

The project needs these tools on the path:

| Tool | Use |
|---|---|
| `signoff` | the machine's sign-off command; the project's sign-off |
| synthesis, layout, simulation and equivalence tools | named with versions in [`tools/README.rst`](tools/README.rst) |
| OpenROAD | layout pictures |
| KLayout with its Python module | GDS merge and the layer check of the GDS |
| Verilator 5 | the testbench as sign-off runs it |
| Python 3, GNU make | scripts and build |

The ASAP7 platform of the installed flow scripts (`$FLOW_HOME`) provides the
cells and macros. `make stack` derives the M7 stack from it into `build/`.

## Test and build

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks of function (lock, design, bench, mutants), the case file check, the
four-state simulation, then synthesis and the flow through placement, the
equivalence proof of the placed netlist against the RTL, the early sign-off
of the placed layout, the floorplan, scan and SLVT checks, and the scan
shift and four-state simulations on the placed netlist. It ends with a
pass and fail count.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
whole sign-off, and then the project's own checks on the final layout
(`make own-checks`): no shape above M7 in the GDS, the floorplan, pin,
strap, SLVT and chain check, the scan check and the shift simulation of
all 16 chains, and the four-state simulation of the final netlist. On the
signed-off layout they pass (run C-F1). The stages can be run one at a
time:

| Target | Stage |
|---|---|
| `make stack` | M7 platform derived from the kit and checked |
| `make synth` | synthesis with scan-ready flops and clock gates |
| `make floorplan` | core, macros, pins, power grid, taps, scan flops |
| `make place` | placement, scan chains, repair, floorplan check |
| `make cts` | clock trees, setup and hold repair |
| `make route` | global and detailed routing |
| `make final` | fill, final DEF, netlist and GDS, routed picture |
| `make eco` | scripted ECO on the routed database |
| `make views` | hand-off LEF, Liberty, netlist, SPEF and SDC |
| `make doc-picture` | the routed picture above, `doc/winch_csa_routed.png` |
| `make bench` | every testbench run in the simulator |
| `make xprop`, `make scan-check`, `make scan-sim` | four-state and scan checks |
| `make equiv`, `make equiv-placed` | equivalence proofs against the RTL |

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, file list `rtl/files.f` |
| `models/` | behavioural models of the SRAM macros |
| `tb/`, `tests/` | testbench, case files and their generator, four-state and scan benches |
| `model/` | transaction-level reference model |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and ECO stages |
| `scripts/` | stack derivation and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface datasheet, integration notes, design review |
| `runs/` | run table and run records; `runs/signoff.csv` is written by the sign-off command's record mode |
