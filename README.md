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
stack cut to M7, with 49,314 standard cells from synthesis and ten SRAM
macros. Release 2.0 is one layout with two speed grades: the core clock at
1.0 GHz and at 900 MHz, each with the AXI4-Lite clock at half of it. It
carries the per-channel pause in its RTL.

![Floorplan of the routed block](doc/winch_csa_floorplan.png)

## Targets and results

The tables give each target of the specification against the measured
result of release 2.0 at each grade. Both grades sign off the same layout,
built from commit 57fa8f7 by `make signoff` on a clean checkout (run
G-S5), which ran `signoff/winch_csa_1ghz.toml` and
`signoff/winch_csa.toml` on it; `--release` passed with each (runs
G-R1 and G-R2). Power and static drop figures are estimates.

### 1.0 GHz grade

| Target | Specification | Result |
|---|---|---|
| Core clock | 1.0 GHz, SS 0.63 V 100 C, 5% OCV, setup uncertainty 33 ps | setup slack +65.1 ps |
| Hold | at SS and FF, hold uncertainty 8 ps | +11.0 ps at FF, +34.6 ps at SS |
| AXI4-Lite clock | 500 MHz, divided from the core clock | timed with it, inside the slack above |
| Scan shift | 100 MHz | setup +185.2 ps, hold +11.0 ps |
| Port budgets | 400, 450, 500 and 1,000 ps by interface | met; port registers within 8.9 ps of the mean |
| Static IR drop | at most 3% per rail at the 1.0 GHz workload power, fed at the M7 strap ends | 2.04% VDD, 1.91% VSS (sign-off); 2.63% at worst with each macro rail drawing its own share (run G-N1) |
| Power | | 70.5 mW at SS on the workload |

### 900 MHz grade

| Target | Specification | Result |
|---|---|---|
| Core clock | 900 MHz, SS 0.63 V 100 C, 5% OCV, setup uncertainty 33 ps | setup slack +121.1 ps |
| Hold | at SS and FF, hold uncertainty 8 ps | +11.0 ps at FF, +34.6 ps at SS |
| AXI4-Lite clock | 450 MHz, divided from the core clock | timed with it, inside the slack above |
| Scan shift | 100 MHz | setup +240.2 ps, hold +11.0 ps |
| Port budgets | 445, 500, 555 and 1,110 ps by interface | met; port registers within 8.9 ps of the mean |
| Static IR drop | at most 3% per rail at the 900 MHz workload power, fed at the M7 strap ends | 1.89% VDD, 1.75% VSS (sign-off) |
| Power | | 64.9 mW at SS on the workload |

### Both grades

The remaining targets are those of the one layout, measured by the same
runs in both configurations.

| Target | Specification | Result |
|---|---|---|
| Modes | `func` and `shift` at SS, TT and FF | all timed, no miss |
| Full scan, clock gating | every flop scanned, every gate's test enable on `scan_en` | 16 chains of up to 737 flops, all clock gates on `scan_en`; scan check and shift simulation pass |
| Outline | 291.60 x 72.90 um, the die of release 1.1 | 291.60 x 72.90 um, 4.000 to 1; starting utilization of the netlist 50.3% |
| Edges | channel and return ports north in order, command, extent and completion west, AXI4-Lite south | floorplan check passes |
| Routing layers | M1 to M7, no shape above M7 | GDS layer check passes |
| Power straps | at most 20% of M6 and 30% of M7 tracks | 14.8% and 22.6% of the layer (48.3% of M7 over the macro columns) |
| SLVT share | at most 32% of cells | 8.4% (floorplan check) |
| Issue rate | at least 0.99 page operations per cycle | 1.000 |
| Retire rate | at least 2.9 returns per cycle | 2.997 |
| Return latency | at most 9 cycles | 5 cycles |
| Size | estimated at 48,000 cells | 49,314 standard cells from synthesis; 56,140 in the layout with port, repair and hold buffers |
| DRC and LVS | the kit's decks | DRC passes on the 48 windows of sign-off's draw; 30 draws checked 237 of the 240 windows with no counted marker (runs G-D1, G-D2); markers in 12 or 13 rules that stock blocks also break are left unjudged; LVS passes as a trace of metal and vias to the cells' pins |
| Four-state run | no control output unknown after reset | passes on the RTL and the final netlist |
| Hand-off views | the block's own port timing | every functional port path of the Liberty within 5 ps of the block's own timing, for each grade at SS and FF |

The paths at 1.0 GHz, their families and fixes are in
[`runs/timing_study_1ghz.rst`](runs/timing_study_1ghz.rst) and section 15
of the specification. The worst setup path at 1.0 GHz is a return port's
skid count at +65.1 ps, and the worst hold path a scan link inside a
return port at +11.0 ps, where hold repair stops at its 10 ps margin
([`runs/worst_paths.rst`](runs/worst_paths.rst), run G-W1).

## Status

Release 2.0 is signed off at both grades. `make signoff` on a clean
checkout of commit 57fa8f7 beside the locked limits, with an empty home
folder, rebuilt the block to GDS at the 1.0 GHz constraints, built and
checked the hand-off views of both grades and ran the sign-off of each in
record mode, which wrote both configurations' rows of `runs/signoff.csv`
(run G-S5). The 1.0 GHz grade ended with `SIGNOFF PASS winch_csa_1ghz: 30
passed`, with 18 planted faults caught, and the project's own checks
passed on the layout. The 900 MHz grade's run inside `make signoff` stopped at once on files
that a stopped earlier attempt had left in its output folder; run again
in the same checkout with the same command, it ended with `SIGNOFF PASS
winch_csa: 30 passed`, with the same 18 faults caught. The release runs
`signoff run signoff/winch_csa_1ghz.toml --release` and
`signoff run signoff/winch_csa.toml --release` in the same checkout passed
with nothing open and the record compared (runs G-R1 and G-R2). Excerpts
are in [`runs/signoff_excerpt.rst`](runs/signoff_excerpt.rst) and
[`runs/release.rst`](runs/release.rst). `.ci/run` on a fresh clone of
commit 57fa8f7 passed its 12 steps in 9 minutes (run G-C2). The
testbench is the locked bench of release 1.2, and `tb/pending` is empty.
Tag `v2.0` marks commit 57fa8f7; later commits change only documents,
records, the DRC window script and, for release 2.1, the testbench, its
case files and the proofs of mutant survivors
([`runs/mutant_survivors.rst`](runs/mutant_survivors.rst), section 8). Release 1.2 (tag `v1.2`) was the
signed-off release before it.

The before and after figures of release 1.2 and of both grades are in
section 2 of [`runs/runs.rst`](runs/runs.rst), the review of the grade in
section 6 of [`doc/design_review.rst`](doc/design_review.rst), and the
changes in [`doc/release_notes.rst`](doc/release_notes.rst).

Every target of the specification is closed at both grades as sign-off
measures it. These limits stay open:

- The power and static drop figures rest on the SRAM macros' typical-only
  views and are estimates. With each macro rail drawing its own share,
  the drop is 2.63% at 1.0 GHz (run G-N1) and 2.43% at 900 MHz (run G-N2),
  within the 3% limit; at 1.0 GHz it is above the grid's 2.5% aim.
- The drop holds only if the chip joins every M7 strap end; without the
  south joints over the macro columns it was 7.67% on release 1.1's
  layout (run E-P1).
- The sign-off DRC runs the kit's deck on 48 of the die's 240 windows.
  Thirty draws checked 237; windows 18,0, 26,0 and 29,6 were drawn by
  none of 204 screened seeds and were never checked
  ([`runs/drc_coverage_2_0.rst`](runs/drc_coverage_2_0.rst)).
- Hold at FF is +11.0 ps on a scan link, where hold repair stops at its
  10 ps margin.
- The wrapper read-back compares the SS and FF timing models on every
  functional port; the TT model, the scan ports and shift mode are not
  compared.
- Ten mutant survivors of the answered draws stay uncaught: seven change
  only an order or a timing that the datasheet leaves free, one only
  `chan_data` while `chan_valid` is low, one needs 2^26 page operations and
  one acts only from a start state that the simulation never takes
  ([`runs/mutant_survivors.rst`](runs/mutant_survivors.rst), section 8).
- The strap share is the layer's; over the macro columns the M7 straps
  take 48.3% of the tracks.

## Earlier releases

Each earlier release is built from its tag. Their tests and limits are
those of their time, not the current locked ones, so a build of a tag
runs its sign-off in a checkout that has no locked copy beside it, where
sign-off's lock check has nothing to compare:

    git clone <this repository> /tmp/winch_csa_1_1
    cd /tmp/winch_csa_1_1 && git checkout v1.1
    make signoff

| Release | Tag | Commit | Build | Signed off by |
|---|---|---|---|---|
| 1.0 | `v1.0` | f957d09 | `make signoff` | runs D-S2, D-R2 |
| 1.1 | `v1.1` | e594b7f | `make signoff` | runs E-S2, E-R1 |
| 1.2 | `v1.2` | 4438921 | `make eco-signoff` (release 1.1, then the ECO) | runs F-S3, F-R2 |

For release 2.0, run G-T1 rebuilt only the synthesis of tags `v1.1` and
`v1.2` (for 1.2 the patched copy) in folders without a locked copy beside
them, and each netlist equals the signed-off one byte for byte; whole
rebuilds of the tags were not run. The tools are the versions that built
them ([`tools/README.rst`](tools/README.rst)).
[`doc/release_notes.rst`](doc/release_notes.rst) lists what changed in
each release.

## Hand-off views

`make views` builds the hand-off views from the final layout into
`build/views`: the GDS, the abstract LEF, Liberty at SS, TT and FF, the
routed netlist with scan, SPEF at each corner, and stand-alone SDC of each
grade, of the `func` and `shift` modes, at SS and FF. The Liberty serves
both grades and carries the block's derates. It checks them, reads each
SDC back in the timer with the netlist and SPEF, and reads the LEF and
Liberty one level up in a wrapper on every functional port, for each
grade, whose slacks may exceed what the port budgets and the block's own
timing give by 5 ps at most (integration notes, section 6). The LEF
leaves the M7 supply pins open to the chip's router and blocks M7
elsewhere. The LEF, Liberty and SDC files are also committed in `views/`,
and sign-off fails if they differ from the ones just built.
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
checks of function (lock, design, bench, coverage, mutants) under the
1.0 GHz configuration, the case file check, the check that each grade's
SDC matches its template, the four-state simulation, then synthesis and
the flow through placement at the 1.0 GHz constraints, the equivalence
proof of the placed netlist against the RTL, the early sign-off of the
placed layout under the 1.0 GHz configuration, the floorplan, scan and
SLVT checks, and the scan shift and four-state simulations on the placed
netlist. It ends with a pass and fail count.

`make signoff` rebuilds the block from a clean checkout to GDS at the
1.0 GHz constraints, builds and checks the hand-off views of both grades,
runs the whole sign-off of each grade (`signoff/winch_csa_1ghz.toml` and
`signoff/winch_csa.toml`, with `SIGNOFF_ARGS=--record` or `--release`
passed to both), and then the project's own checks on the final layout
(`make own-checks`): no shape above M7 in the GDS, the floorplan, pin,
strap, SLVT and chain check, the scan check and the shift simulation of
all 16 chains, which asserts `scan_en` high at every shift edge, and the
four-state simulation of the final netlist. Each own check is seen to fail
on a planted fault by the sign-off run's faults check
([`runs/own_check_faults.rst`](runs/own_check_faults.rst)). The stages can
be run one at a time:

| Target | Stage |
|---|---|
| `make stack` | M7 platform derived from the kit and checked |
| `make sdc`, `make sdc-check` | SDC of each grade from the mode templates, and the check that they match |
| `make synth` | synthesis with scan-ready flops and clock gates |
| `make floorplan` | frozen outline, macros, pins, power grid, taps, scan flops |
| `make place` | placement, scan chains, repair, the placement aim, floorplan check |
| `make cts` | clock trees, setup and hold repair |
| `make route` | global and detailed routing |
| `make final` | fill, final DEF, netlist and GDS, routed picture |
| `make eco` | scripted repair round on the routed database |
| `make views` | hand-off views, their checks, the SDC read-back and the wrapper read-back of each grade |
| `make doc-picture` | the pictures in `doc/` |
| `make worst-paths` | worst setup and hold paths of the final layout at 1.0 GHz |
| `make feeds`, `make feeds-update` | the strap-end feed points of sign-off's drop check, and their committed copy |
| `make ir-breakdown` | static drop at the strap ends split by layer, with a drop map |
| `make ir-pins-fed`, `make ir-south-missing` | drop probes: pins fed whole, south joints over the macros left out |
| `make ir-rail-estimate` | drop with each macro rail drawing its own share, on a network checked against the solver, at the 1.0 GHz powers |
| `make ir-grid-trial` | a grid of `flow/pdn.tcl`, with settings, tried on the placed design |
| `make views-update` | copies the views just built over the committed ones |
| `make bench` | every testbench run in the simulator |
| `make bench-faults` | the channel pause checks of the bench, each run on a planted fault |
| `make proofs` | equivalence proofs of mutant survivors, and the planted faults that each proof harness must show |
| `make xprop`, `make scan-check`, `make scan-sim` | four-state and scan checks |
| `make equiv`, `make equiv-placed` | equivalence proofs against the RTL |

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, file list `rtl/files.f` |
| `models/` | behavioural models of the SRAM macros |
| `tb/`, `tests/` | testbench (its open-items list `tb/pending`), case files and their generator, four-state and scan benches, planted faults |
| `model/` | transaction-level reference model |
| `constraints/` | mode templates and the grade table, and the generated SDC of each grade and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, repair and view stages |
| `scripts/` | stack derivation, SDC generation, hand-off SDC, pictures and the project's own checks |
| `signoff/` | sign-off configuration of each grade, their shared settings, limits and feed points |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface datasheet, integration notes, design review, release notes |
| `views/` | hand-off LEF, Liberty and SDC as `make views` writes them |
| `runs/` | run table and run records; `runs/signoff.csv` is written by the sign-off command's record mode |
