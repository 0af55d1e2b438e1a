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
ten SRAM macros. Release 1.2 adds a per-channel pause as an ECO on the
release 1.1 layout.

![Floorplan of the routed block](doc/winch_csa_floorplan.png)

## Targets and results

The table gives each target of the specification against the measured
result of release 1.2 (runs F-S1, F-S3 and F-R2), and release 1.1's where
it differs (runs E-S2 and E-R1). Power and static drop figures are
estimates.

| Target | Specification | Result |
|---|---|---|
| Core clock | 900 MHz, SS 0.63 V 100 C, 5% OCV, setup uncertainty 33 ps | setup slack +25.2 ps (1.1: +25.4 ps) |
| Hold | at SS and FF, hold uncertainty 8 ps | +6.6 ps at FF (1.1: +10.9 ps), +28.4 ps at SS |
| AXI4-Lite clock | 450 MHz, divided from the core clock | timed with it, inside the slack above |
| Scan shift | 100 MHz | setup +294.2 ps, hold +6.6 ps (1.1: +295.0 ps, +10.9 ps) |
| Port budgets | 445, 500, 555 and 1,110 ps by interface | met; port registers within 15.7 ps of the mean (1.1: 14.6 ps) |
| Modes | `func` and `shift` at SS, TT and FF | all timed, no miss |
| Full scan, clock gating | every flop scanned, every gate's test enable on `scan_en` | 16 chains of up to 737 flops (1.1: 736), all 530 clock gates on `scan_en`; scan check and shift simulation pass |
| Outline | 4:1 at 50% starting utilization | 291.60 x 72.90 um, 4.000 to 1, 50.0% |
| Edges | channel and return ports north in order, command, extent and completion west, AXI4-Lite south | floorplan check passes |
| Routing layers | M1 to M7, no shape above M7 | GDS layer check passes |
| Power straps | at most 20% of M6 and 30% of M7 tracks | 14.8% and 22.6% of the layer (48.3% of M7 over the macro columns) |
| Static IR drop | at most 3% per rail, fed where the chip joins the M7 straps | 1.88% VDD, 1.75% VSS fed at the strap ends on the north and south edges (estimates) |
| SLVT share | at most 32% of cells | 1.4% |
| Issue rate | at least 0.99 page operations per cycle | 1.000 |
| Retire rate | at least 2.9 returns per cycle | 2.997 |
| Return latency | at most 9 cycles | 5 cycles |
| Size | estimated at 48,000 cells | 48,079 standard cells from synthesis of release 1.1 (48,754 for the patched RTL); 54,604 in the release 1.1 layout with port, repair and hold buffers, and 235 more added by the release 1.2 ECO |
| DRC and LVS | the kit's decks | DRC passes on the 48 windows of sign-off's draw; on release 1.2, 23 draws covered 202 of the 240 windows, 135 of the 149 that the ECO touched and 48 of the 49 with added cells, with no counted marker (run F-D1; release 1.1: 194 windows, run E-D1); markers in 12 to 14 rules that stock blocks also break are left unjudged; LVS passes as a trace of metal and vias to the cells' pins |
| Four-state run | no control output unknown after reset | passes on the RTL and the final netlist |
| Power | | 63.9 mW at SS on the workload (estimate) |
| ECO (release 1.2) | cells added and nets rerouted within the plan's estimate, no cell moved | 235 of 250 cells, 419 of 470 nets, 0 moved, resized or removed; frozen ports, pins, pin order, outline, placement and clock trees pass |

The worst setup and hold paths of release 1.1 are analysed in
[`runs/worst_paths.rst`](runs/worst_paths.rst) (run E-W1): the worst setup
path is a return port's skid count, as in release 1.0, at +25.4 ps, and
the worst hold path a scan link between two sub-operation bank registers
at +10.9 ps. On release 1.2 the worst setup path is the same at +25.2 ps,
and the worst hold path at FF is the AXI write data port
`s_axil_wdata[2]` into its capture register at +6.6 ps
([`runs/eco_channel_pause.rst`](runs/eco_channel_pause.rst), section 2).

## Status

Release 1.2 is signed off. It adds the per-channel pause
(`CONTROL.CHANNEL_PAUSE`, section 5.3 of
[`doc/interface.rst`](doc/interface.rst)) as an ECO on the routed release
1.1 database, with the RTL, model and testbench change as the patch
[`eco/channel_pause.patch`](eco/channel_pause.patch), the ECO script in
[`eco/`](eco/) and its own sign-off configuration,
[`signoff/winch_csa_eco.toml`](signoff/winch_csa_eco.toml), which includes
the same locked limits and feed points and freezes ports, pins, pin order,
outline, placement and clock trees against release 1.1. The plan and its
estimate are in [`doc/eco_channel_pause.rst`](doc/eco_channel_pause.rst),
its review in section 5 of [`doc/design_review.rst`](doc/design_review.rst)
and its runs in [`runs/eco_channel_pause.rst`](runs/eco_channel_pause.rst).
`make eco-signoff` on a clean checkout of commit 4438921, beside the
locked limits, rebuilt release 1.1 to GDS, applied the patch and the ECO,
built and checked the release 1.2 views, ran the sign-off and ended with
`SIGNOFF PASS winch_csa_eco: 32 passed` (record compared, four planted
faults caught), and the own checks passed on the ECO layout (run F-S3,
excerpt in [`runs/signoff_excerpt.rst`](runs/signoff_excerpt.rst)). The
release run `signoff run signoff/winch_csa_eco.toml --release` on the same
checkout passed with nothing open (run F-R2,
[`runs/release.rst`](runs/release.rst)), and `make signoff` there signed
off release 1.1 again (run E-S4). Runs F-S2 and F-R1 had passed at commit
56875c6, before the planted faults were added. `.ci/run` on a fresh clone
of commit 1c8b6b7, whose code is that of 4438921, passed its 13 steps in
11 minutes. Tag `v1.2` marks commit 4438921; later commits change only
documents and records.

Release 1.1 stays as it was released: `make signoff` builds and signs it
off from the same checkout (runs E-S3 and E-S4). `make eco-signoff`
builds release 1.2 on top of it. Release 1.0 stays buildable: `git checkout v1.0`
(commit f957d09) and `make signoff` rebuild it; runs D-S2 and D-R2 signed
that commit off. Release 1.1 was signed off at commit e594b7f (tag `v1.1`,
runs E-S2 and E-R1), where its grid, drop breakdown and trials are
recorded ([`runs/ir_grid_1_1.rst`](runs/ir_grid_1_1.rst)).
[`doc/release_notes.rst`](doc/release_notes.rst) lists what changed in
each release.

Every target of the specification is closed as sign-off measures it, and
`signoff/pending` is empty. These limits stay open:

- The power and static drop figures rest on the SRAM macros' typical-only
  views and are estimates. The drop solver ties each macro's supply rails
  into one node; with each rail drawing its own share, an estimate gave
  2.42% at worst on the released layout (run E-N2).
- The drop holds only if the chip joins every M7 strap end; without the
  south joints over the macro columns it would be 7.67% (run E-P1).
- The sign-off DRC runs the kit's deck on 48 of the die's 240 windows; on
  release 1.2, 23 draws together covered 202, and one window with added
  cells and 13 with rerouted wires were never checked
  ([`runs/eco_channel_pause.rst`](runs/eco_channel_pause.rst), section 3;
  release 1.1: [`runs/drc_coverage_1_1.rst`](runs/drc_coverage_1_1.rst)).
- Hold at FF is +6.6 ps on release 1.2, on an AXI write data port into
  its capture register, whose clock leaf net the new capture registers
  load.
- The strap share is the layer's; over the macro columns the M7 straps
  take 48.3% of the tracks.

## Hand-off views

`make views` builds the hand-off views from the final layout into
`build/views`: the GDS, the abstract LEF, Liberty at SS, TT and FF, the
routed netlist with scan, SPEF at each corner, and stand-alone SDC of the
`func` and `shift` modes at SS and FF. It checks them, reads each SDC
back in the timer with the netlist and SPEF, and reads the LEF and Liberty
one level up in a wrapper on every functional port, whose slacks may
exceed what the port budgets and the block's own timing give by 5 ps at
most, except 10 input paths of release 1.1 that are allowed up to 6 and
12 ps (integration notes, section 6). The LEF leaves the M7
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
check ([`runs/own_check_faults.rst`](runs/own_check_faults.rst)), and the
ECO configuration plants four more in the ECO's own outputs
([`runs/eco_channel_pause.rst`](runs/eco_channel_pause.rst), section 5). The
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
| `make eco` | scripted repair round on the routed database |
| `make eco-source`, `make eco-synth` | release 1.2: patched copy of the sources, and its synthesis |
| `make eco-plan`, `make eco-layout`, `make eco-final` | release 1.2: gate edits found in the release 1.1 netlist, the ECO on the routed database, final DEF, netlist and GDS |
| `make eco-views`, `make eco-views-update` | release 1.2 hand-off views with their checks, and their committed copy in `views/release_1_2` |
| `make eco-signoff` | release 1.2 from a clean checkout: release 1.1 to GDS, the ECO, its views, its sign-off and the own checks on its layout |
| `make eco-own-checks`, `make eco-function`, `make eco-picture` | own checks of the ECO layout; function checks of the patched copy; picture with the added cells |
| `make views` | hand-off views, their checks, the SDC read-back and the wrapper read-back |
| `make doc-picture` | the pictures in `doc/` |
| `make worst-paths` | worst setup and hold paths of the final layout |
| `make feeds`, `make feeds-update` | the strap-end feed points of sign-off's drop check, and their committed copy |
| `make ir-breakdown` | static drop at the strap ends split by layer, with a drop map |
| `make ir-pins-fed`, `make ir-south-missing` | drop probes: pins fed whole, south joints over the macros left out |
| `make ir-rail-estimate` | drop with each macro rail drawing its own share, on a network checked against the solver |
| `make ir-grid-trial` | a grid of `flow/pdn.tcl`, with settings, tried on the placed design |
| `make views-update` | copies the views just built over the committed ones |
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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, repair and view stages |
| `eco/` | release 1.2: the channel pause patch, the edit planner and the ECO script |
| `scripts/` | stack derivation, hand-off SDC, pictures and the project's own checks |
| `signoff/` | sign-off configuration, limits and open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface datasheet, integration notes, design review, release notes |
| `views/` | hand-off LEF, Liberty and SDC as `make views` writes them; release 1.2's in `views/release_1_2` |
| `runs/` | run table and run records; `runs/signoff.csv` is written by the sign-off command's record mode |
