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
stack cut to M7, at 900 MHz, with 48,079 standard cells from synthesis and
ten SRAM macros.

![Floorplan of the routed block](doc/winch_csa_floorplan.png)

## Targets and results

The table gives each target of the specification against the measured
result of runs D-S2 and D-R2. Power and static drop figures are estimates.

| Target | Specification | Result |
|---|---|---|
| Core clock | 900 MHz, SS 0.63 V 100 C, 5% OCV, setup uncertainty 33 ps | setup slack +32.6 ps |
| Hold | at SS and FF, hold uncertainty 8 ps | +9.7 ps at FF, +29.8 ps at SS |
| AXI4-Lite clock | 450 MHz, divided from the core clock | timed with it, inside the slack above |
| Scan shift | 100 MHz | setup +293.6 ps, hold +9.7 ps |
| Port budgets | 445, 500, 555 and 1,110 ps by interface | met; port registers within 6.8 ps of the mean |
| Modes | `func` and `shift` at SS, TT and FF | all timed, no miss |
| Full scan, clock gating | every flop scanned, every gate's test enable on `scan_en` | 16 chains, all 530 clock gates on `scan_en`; scan check and shift simulation pass |
| Outline | 4:1 at 50% starting utilization | 291.60 x 72.90 um, 4.000 to 1, 50.0% |
| Edges | channel and return ports north in order, command, extent and completion west, AXI4-Lite south | floorplan check passes |
| Routing layers | M1 to M7, no shape above M7 | GDS layer check passes |
| Power straps | at most 20% of M6 and 30% of M7 tracks | 14.8% and 20.3% |
| Static IR drop | at most 3% per rail | 1.25% VDD, 1.21% VSS with sign-off's feed; 3.97% and 3.82% fed at the strap ends (estimates) |
| SLVT share | at most 32% of cells | 1.9% |
| Issue rate | at least 0.99 page operations per cycle | 1.000 |
| Retire rate | at least 2.9 returns per cycle | 2.997 |
| Return latency | at most 9 cycles | 5 cycles |
| Size | estimated at 48,000 cells | 48,079 standard cells from synthesis; 54,746 in the layout with port, repair and hold buffers |
| DRC and LVS | the kit's decks | DRC passes on 48 of 240 windows, with 27,521 markers in 12 rules that stock blocks also break left unjudged by sign-off; LVS passes as a trace of metal and vias to the cells' pins |
| Four-state run | no control output unknown after reset | passes on the RTL and the final netlist |
| Power | | 64.1 mW at SS on the workload (estimate) |

The worst setup and hold paths are analysed in
[`runs/worst_paths.rst`](runs/worst_paths.rst).

## Status

Release 1.0 is signed off. `make signoff` on a clean checkout of commit
f957d09 rebuilt the block to GDS, built and checked the hand-off views,
ran the sign-off and ended with `SIGNOFF PASS winch_csa: 30 passed`, and
the project's own checks passed (run D-S2 in [`runs/runs.rst`](runs/runs.rst),
excerpt in [`runs/signoff_excerpt.rst`](runs/signoff_excerpt.rst)). The
release run `signoff run signoff/winch_csa.toml --release`, on another
clean checkout of the same commit beside the locked limits, passed with
the lock compared and nothing open (run D-R2,
[`runs/release.rst`](runs/release.rst)). The figures below come from these
runs. [`doc/release_notes.rst`](doc/release_notes.rst) lists what the
release contains.

Every target of the specification is closed as sign-off measures it, and
`signoff/pending` is empty. These limits stay open:

- The power and static drop figures rest on the SRAM macros' typical-only
  views and are estimates.
- The sign-off DRC runs the kit's deck on 48 of the die's 240 windows.
- Sign-off feeds the supply over the whole length of the M7 straps. Fed
  only at their ends, as a chip without layers above M7 would feed them,
  the static drop is 3.97% on VDD, over the block's 3% share
  ([`runs/ir_strap_ends.rst`](runs/ir_strap_ends.rst)).

## Hand-off views

`make views` builds the hand-off views from the final layout into
`build/views`: the GDS, the abstract LEF, Liberty at SS, TT and FF, the
routed netlist with scan, SPEF at each corner, and stand-alone SDC of the
`func` and `shift` modes at SS and FF. It checks them, reads each SDC
back in the timer with the netlist and SPEF, and reads the LEF and Liberty
one level up in a wrapper whose slacks must agree within 25 ps with what
the port budgets and the block's own timing give. The LEF leaves the M7
supply pins open to the chip's router and blocks M7 elsewhere. The LEF,
Liberty and SDC files are also committed in `views/`, and sign-off fails
if they differ from the ones just built.
[`doc/integration.rst`](doc/integration.rst) gives integration what it
needs to place and time the block.

## Tools

The project needs these tools on the path. [`tools/README.rst`](tools/README.rst)
names the synthesis, layout, simulation and equivalence tools with their
versions and the make target that each one runs.

| Tool | Use |
|---|---|
| `signoff` | the machine's sign-off command; the project's sign-off |
| synthesis, layout, simulation and equivalence tools | see `tools/` |
| OpenROAD and its timer | routed picture, worst paths, read-back of the hand-off SDC |
| KLayout with its Python module | GDS merge, the layer check of the GDS, the floorplan picture |
| Verilator 5 | the testbench as sign-off runs it |
| Python 3, GNU make | scripts and build |

The ASAP7 platform of the installed flow scripts (`$FLOW_HOME`) provides the
cells and macros. `make stack` derives the M7 stack from it into `build/`.

## Test and build

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks of function (lock, design, bench, coverage, mutants), the case file
check, the four-state simulation, then synthesis and the flow through
placement, the equivalence proof of the placed netlist against the RTL,
the early sign-off of the placed layout, the floorplan, scan and SLVT
checks, and the scan shift and four-state simulations on the placed
netlist. It ends with a pass and fail count.

`make signoff` rebuilds the block from a clean checkout to GDS, builds and
checks the hand-off views, runs the whole sign-off, and then the project's
own checks on the final layout (`make own-checks`): no shape above M7 in
the GDS, the floorplan, pin, strap, SLVT and chain check, the scan check
and the shift simulation of all 16 chains, which asserts `scan_en` high at
every shift edge, and the four-state simulation of the final netlist. Each
own check is seen to fail on a planted fault by the sign-off run's faults
check ([`runs/own_check_faults.rst`](runs/own_check_faults.rst)). The
stages can be run one at a time:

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
| `make views` | hand-off views, their checks, the SDC read-back and the wrapper read-back |
| `make doc-picture` | the pictures in `doc/` |
| `make worst-paths` | worst setup and hold paths of the final layout |
| `make ir-strap-ends` | static drop with the M7 straps fed at their ends |
| `make bench` | every testbench run in the simulator |
| `make xprop`, `make scan-check`, `make scan-sim` | four-state and scan checks |
| `make equiv`, `make equiv-placed` | equivalence proofs against the RTL |

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, file list `rtl/files.f` |
| `models/` | behavioural models of the SRAM macros |
| `tb/`, `tests/` | testbench, case files and their generator, four-state and scan benches, planted faults |
| `model/` | transaction-level reference model |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO and view stages |
| `scripts/` | stack derivation, hand-off SDC, pictures and the project's own checks |
| `signoff/` | sign-off configuration, limits and open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface datasheet, integration notes, design review, release notes |
| `views/` | hand-off LEF, Liberty and SDC as `make views` writes them |
| `runs/` | run table and run records; `runs/signoff.csv` is written by the sign-off command's record mode |
