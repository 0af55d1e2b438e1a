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
macros. Release 2.1 is one layout with two speed grades: the core clock at
1.0 GHz and at 900 MHz, each with the AXI4-Lite clock at half of it. It
carries the per-channel pause in its RTL, 44 islands of spare cells for
metal-only ECOs and decap in the free row area.

![Floorplan of the routed block](doc/winch_csa_floorplan.png)

## Targets and results

The tables give each target of the specification against the measured
result of release 2.1 at each grade. Both grades sign off the same layout,
built from commit 8faf3f6 by `make signoff SIGNOFF_ARGS=--release` on a
clean checkout (run H-S6), which ran `signoff/winch_csa.toml` and
`signoff/winch_csa_1ghz.toml` on it as release runs (runs H-R6 and H-R5).
The layout is byte for byte the one that runs H-S3, H-S4 and H-S5 built
from earlier commits. Power and static drop figures are estimates.

### 1.0 GHz grade

| Target | Specification | Result |
|---|---|---|
| Core clock | 1.0 GHz, SS 0.63 V 100 C, 5% OCV, setup uncertainty 33 ps | setup slack +88.5 ps |
| Hold | at SS and FF, hold uncertainty 8 ps | +9.5 ps at FF, +25.1 ps at SS |
| AXI4-Lite clock | 500 MHz, divided from the core clock | timed with it, inside the slack above |
| Scan shift | 100 MHz | setup +226.0 ps, hold +9.5 ps |
| Port budgets | 400, 450, 500 and 1,000 ps by interface | met; port registers within 9.7 ps of the mean |
| Static IR drop | at most 3% per rail at the 1.0 GHz workload power, fed at the M7 strap ends | 2.04% VDD, 1.90% VSS (sign-off); 2.63% at worst with each macro rail drawing its own share (run H-N1) |
| Power | | 70.3 mW at SS on the workload |

### 900 MHz grade

| Target | Specification | Result |
|---|---|---|
| Core clock | 900 MHz, SS 0.63 V 100 C, 5% OCV, setup uncertainty 33 ps | setup slack +152.6 ps |
| Hold | at SS and FF, hold uncertainty 8 ps | +9.5 ps at FF, +25.1 ps at SS |
| AXI4-Lite clock | 450 MHz, divided from the core clock | timed with it, inside the slack above |
| Scan shift | 100 MHz | setup +281.0 ps, hold +9.5 ps |
| Port budgets | 445, 500, 555 and 1,110 ps by interface | met; port registers within 9.7 ps of the mean |
| Static IR drop | at most 3% per rail at the 900 MHz workload power, fed at the M7 strap ends | 1.88% VDD, 1.75% VSS (sign-off); 2.42% with each macro rail drawing its own share (run H-N2) |
| Power | | 64.8 mW at SS on the workload |

### Both grades

The remaining targets are those of the one layout, measured by the same
runs in both configurations.

| Target | Specification | Result |
|---|---|---|
| Modes | `func` and `shift` at SS, TT and FF | all timed, no miss |
| Full scan, clock gating | every flop scanned, every gate's test enable on `scan_en` | 16 chains of up to 741 flops, the spare flops included, all clock gates on `scan_en`; scan check and shift simulation pass |
| Outline | 291.60 x 72.90 um, the die of release 1.1 | 291.60 x 72.90 um, 4.000 to 1; starting utilization of the netlist 50.3% |
| Edges | channel and return ports north in order, command, extent and completion west, AXI4-Lite south | floorplan check passes |
| Routing layers | M1 to M7, no shape above M7 | GDS layer check passes |
| Power straps | at most 20% of M6 and 30% of M7 tracks | 14.8% and 22.6% of the layer (48.3% of M7 over the macro columns) |
| SLVT share | at most 32% of cells | 6.5% (floorplan check) |
| Spare cells | every register within 30 um of a full island, at most 2% of the cell area | 44 islands, worst reach 25.5 um, 1.49% ([`runs/spare_islands.rst`](runs/spare_islands.rst)) |
| Issue rate | at least 0.99 page operations per cycle | 1.000 |
| Retire rate | at least 2.9 returns per cycle | 2.997 |
| Return latency | at most 9 cycles | 5 cycles |
| Size | estimated at 48,000 cells | 49,314 standard cells from synthesis; 57,605 in the layout with port, repair and hold buffers and 1,232 spare cells, and 38,062 decap cells apart |
| DRC and LVS | the kit's decks | DRC passes on the 48 windows of sign-off's draw; 29 draws checked 231 of the 240 windows with no counted marker (run H-D1); markers in rules that stock blocks also break are left unjudged; LVS passes as a trace of metal and vias to the cells' pins |
| Four-state run | no control output unknown after reset | passes on the RTL and the final netlist |
| Hand-off views | the block's own port timing | every port path of the Liberty within 5 ps of the block's own timing, for each grade, mode and corner, but three path groups allowed up to 8 ps (integration notes, section 6) |

The worst setup path at 1.0 GHz is counter bank 0's update loop at
+88.5 ps, and the worst hold path a scan link of the channel queues at
+9.5 ps, where hold repair stops at its 10 ps margin
([`runs/worst_paths.rst`](runs/worst_paths.rst), run H-W1). The layout
runs, and why setup gained 23 ps on release 2.0, are in
[`runs/spare_layout_2_1.rst`](runs/spare_layout_2_1.rst).

## Status

Release 2.2 adds `ERROR.CPL_ERROR` (bit 3 of 0x00C) to release 2.1's
layout in metal and vias alone, by rewiring 22 spare cells
([`doc/eco_cpl_error.rst`](doc/eco_cpl_error.rst),
[`runs/eco_cpl_error_2_2.rst`](runs/eco_cpl_error_2_2.rst)); the spare
cells left free are in [`runs/spare_islands_2_2.rst`](runs/spare_islands_2_2.rst). `make signoff`
rebuilds release 2.1's database, applies the ECO, builds its GDS and views
and signs it off with `signoff/winch_csa_1ghz_metal_eco.toml` and
`signoff/winch_csa_metal_eco.toml`; `make signoff-base` signs off release
2.1. On a clean checkout of commit 9008d8c beside the locked limits,
with an empty home folder, `make signoff SIGNOFF_ARGS=--release` rebuilt
release 2.1's final DEF byte for byte (MD5 prefix 3c128f59bfdeb910),
applied the ECO and ended `SIGNOFF PASS` with 32 checks passed in both
ECO configurations, `frozen` keeping base layers, pins and outline, and
the goals met: no cell added, removed, resized or moved, 53 nets
rerouted (run I-S4, release runs I-R3 and I-R4, 80 minutes). The
project's own checks passed on the ECO layout, the four-state bench
among them with its reads of `ERROR` after reset, after a failing
completion and after the clear. Release 2.2 is signed off at both
grades. Release 2.1 was signed off again after the split of the sign-off
configurations, as a release run of `make signoff-base` on a clean
checkout, with unchanged figures (run I-B1), and CI passed in a fresh
clone (run I-C1). The review's five findings on checking (design review,
section 8) each have their test or run. Open for release 2.2:

- DRC windows 4,1 and 5,1, which hold rerouted wire and lie more than
  half under a macro, were drawn by none of 90 screened seeds. The other
  31 of the 33 windows passed in eleven draws (runs I-D1 and I-D4,
  [`runs/drc_coverage_2_2.rst`](runs/drc_coverage_2_2.rst)).
- Of the 26 mutants of the patch's changed lines, 17 are caught and
  eight survivors are proved equal to the patched RTL. Mutant 19, which
  widens `error` by a bit that may power up at 1, rests on an argument
  alone ([`tests/eco/cpl_error_mutants.rst`](tests/eco/cpl_error_mutants.rst)).
- The ECO plan was reviewed after the run, not before it.
- The equivalence check of the ECO netlist needs the two used spare flops
  renamed to their RTL registers (`make metal-eco-equiv`).
- Release 2.1's open items below hold for 2.2 with the same figures: hold
  at FF is +9.5 ps (run I-R3), the nine DRC windows of release 2.1 stay
  unchecked, the timing model is 7.3 ps optimistic on `rtn_valid` setup,
  6.3 ps on `rtn_data` setup and 5.5 ps on `scan_in` hold on release
  2.2's views (run I-S4), and the two survivors caught only outside
  sign-off's runs are unchanged.

Release 2.1 is signed off at both grades. `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of commit 8faf3f6 beside the
locked limits, with an empty home folder, rebuilt the block to GDS at the
1.0 GHz constraints, built and checked the hand-off views of both grades
and ran the sign-off of each as a release run, which compared the lock
and the record rows of `runs/signoff.csv` (run H-S6, 71 minutes). Both
ended with `SIGNOFF PASS`, 31 checks passed, 20 planted faults caught and
nothing open (runs H-R5 and H-R6), and the project's own checks passed on
the layout. The same layout was built and signed off from commit 5c4fec9
(run H-S3, release runs H-R1 and H-R2), from 437cc1a, the first with the
port trace and the long counter bench (run H-S4, record mode), and from
61bc2a8 (run H-S5, release runs H-R3 and H-R4); the RTL, constraints,
layout scripts and sign-off configurations have not changed since
5c4fec9. Excerpts are in
[`runs/signoff_excerpt.rst`](runs/signoff_excerpt.rst) and
[`runs/release.rst`](runs/release.rst). `.ci/run` on a fresh clone passed
its 13 steps (runs H-C3 and H-C4). The testbench is no longer locked, and
its open-items list `tb/pending` is empty. Tag `v2.1` marks commit
8faf3f6; later commits change only documents and records.
Release 2.0 (tag `v2.0`) was the signed-off release before it.

The before and after figures of release 2.0 and 2.1 at both grades are in
section 2 of [`runs/runs.rst`](runs/runs.rst), the review of the spare
plan in section 7 of [`doc/design_review.rst`](doc/design_review.rst), the
metal-only ECO trial in [`runs/spare_eco_trial.rst`](runs/spare_eco_trial.rst),
and the changes in [`doc/release_notes.rst`](doc/release_notes.rst).

Every target of the specification is closed at both grades as sign-off
measures it. These limits stay open:

- The power and static drop figures rest on the SRAM macros' typical-only
  views and are estimates. With each macro rail drawing its own share,
  the drop is 2.63% at 1.0 GHz (run H-N1) and 2.42% at 900 MHz (run
  H-N2), within the 3% limit.
- The drop holds only if the chip joins every M7 strap end; without the
  south joints over the macro columns it was 7.67% on release 1.1's
  layout (run E-P1).
- The sign-off DRC runs the kit's deck on 48 of the die's 240 windows.
  Twenty-nine draws checked 231; nine windows, six of them mostly under
  macros, were drawn by none of 87 screened seeds and were never checked
  ([`runs/drc_coverage_2_1.rst`](runs/drc_coverage_2_1.rst)).
- Hold at FF is +9.5 ps on a scan link, where hold repair stops at its
  10 ps margin, 1.5 ps less than release 2.0's.
- The timing model is up to 7.3 ps optimistic on `rtn_valid` setup, 6.3 ps
  on `rtn_data` setup and 5.5 ps on `scan_in` hold, and the chip must keep
  8, 7 and 6 ps of margin there (integration notes, section 6). The model
  writer leaves out cell arcs that start at an output pin, which the
  worst `rtn_` paths use, and the `scan_in[1]` port net grew in this
  layout ([`runs/handoff_2_1.rst`](runs/handoff_2_1.rst), section 7).
- Seven mutant survivors are caught by the port trace, which compares
  every run with the released RTL's cycle behaviour, so a change of the
  RTL that moves a defined output by a cycle must write new traces
  (`make traces`). Two are caught only outside sign-off's runs: `ISSUED`
  bit 26 by the long counter bench, and an unloaded done flag by the bench
  from unknown registers in the simulator. Five reasons why a survivor
  cannot show at a port rest on reading the netlist, not on a proof
  ([`runs/mutant_survivors.rst`](runs/mutant_survivors.rst), sections 8
  and 9). Of seven survivors of two further draws, four are caught by
  phases added to the length and one-bank runs and three are proved unable
  to change an output (section 10); one of the four, an age flag of the
  return crossbar, is reached only three times in its run.
- The metal-only ECO stage was tried on one change; it stops rather than
  reroutes a neighbour, and a spare clock gate or flop was not used in a
  trial ([`runs/spare_eco_trial.rst`](runs/spare_eco_trial.rst)).
- The strap share is the layer's; over the macro columns the M7 straps
  take 48.3% of the tracks.

## Earlier releases

Each earlier release is built from its commit in the table below. The tag
names (`v1.1` and so on) were given to those commits, but a clone may not
carry tags, so the commit is checked out. Their tests and limits are those
of their time, not the current locked ones, so a build of an earlier
release runs its sign-off in a checkout that has no locked copy beside it,
where sign-off's lock check has nothing to compare:

    git clone <this repository> /tmp/winch_csa_1_1
    cd /tmp/winch_csa_1_1 && git checkout e594b7f
    make signoff

The table gives each release's commit, tag name, build target and sign-off
runs.

| Release | Commit | Tag | Build | Signed off by |
|---|---|---|---|---|
| 1.0 | f957d09 | `v1.0` | `make signoff` | runs D-S2, D-R2 |
| 1.1 | e594b7f | `v1.1` | `make signoff` | runs E-S2, E-R1 |
| 1.2 | 4438921 | `v1.2` | `make eco-signoff` (release 1.1, then the ECO) | runs F-S3, F-R2 |
| 2.0 | 57fa8f7 | `v2.0` | `make signoff` | runs G-S5, G-R1, G-R2 |
| 2.1 | 8faf3f6 | `v2.1` | `make signoff` at 8faf3f6, `make signoff-base` later | runs H-S6, H-R5, H-R6 |
| 2.2 (current) | 9008d8c | `v2.2` | `make signoff` (release 2.1, then the metal-only ECO) | runs I-S4, I-R3, I-R4 |

For release 2.0, run G-T1 rebuilt only the synthesis of releases 1.1 and
1.2 (commits e594b7f and 4438921, for 1.2 the patched copy) in folders
without a locked copy beside them, and each netlist equals the signed-off
one byte for byte. Whole rebuilds of those releases were not run. The
tools are the versions that built them ([`tools/README.rst`](tools/README.rst)).
[`doc/release_notes.rst`](doc/release_notes.rst) lists what changed in
each release.

## Hand-off views

`make views` builds the hand-off views from the final layout into
`build/views`: the GDS, the abstract LEF, Liberty at SS, TT and FF, the
routed netlist with scan, SPEF at each corner, and stand-alone SDC of each
grade, of the `func` and `shift` modes, at SS, TT and FF. The Liberty
serves both grades and carries the block's derates. It checks them, reads
each SDC back in the timer with the netlist and SPEF, and reads the LEF
and Liberty one level up in a wrapper on every timed port, scan ports
included, for each grade, mode and corner, whose slacks may exceed what
the port budgets and the block's own timing give by 5 ps at most, or by
the margins of three allowed path groups (integration notes, section 6). The LEF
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
1.0 GHz configuration, the case file check, the check that the port
traces match the RTL's runs, the check that each grade's SDC matches its
template, the four-state simulation, then synthesis and
the flow through placement at the 1.0 GHz constraints, the equivalence
proof of the placed netlist against the RTL, the early sign-off of the
placed layout under the 1.0 GHz configuration, the floorplan, scan and
SLVT checks, and the scan shift and four-state simulations on the placed
netlist. It ends with a pass and fail count. The long counter bench
(`make bench-long`) is not in CI because it takes 11 minutes.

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
| `make eco-metal ECO_CHANGES=FILE` | metal-only ECO on the routed database: spare cells reconnected, only the changed nets routed again |
| `make trial-equiv`, `make trial-signoff` | the spare trial's equivalence proof against its patched RTL, and its sign-off with the frozen check |
| `make spare-table` | the committed island table from the final layout |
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
| `make traces`, `make traces-check` | the port traces of the testbench runs, written from the RTL, and the check that they are current |
| `make bench-long` | the long counter bench, 67 million page operations (11 minutes) |
| `make survivors MUTANTS_DIR=... MUTANTS=...` | the testbench on sign-off's mutated netlist of one draw, with each named mutant switched on |
| `make bench-faults` | the checks of the bench added in releases 1.2 and 2.1, each run on a planted fault |
| `make proofs` | equivalence and invariant proofs that answer mutant survivors, and the planted faults that each proof harness must show |
| `make xprop`, `make scan-check`, `make scan-sim` | four-state and scan checks |
| `make equiv`, `make equiv-placed` | equivalence proofs against the RTL |

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, file list `rtl/files.f` |
| `models/` | behavioural models of the SRAM macros |
| `tb/`, `tests/` | testbench (its open-items list `tb/pending`), case files, port traces and their generators, long counter, four-state and scan benches, planted faults |
| `model/` | transaction-level reference model |
| `constraints/` | mode templates and the grade table, and the generated SDC of each grade and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, repair and view stages |
| `scripts/` | stack derivation, SDC generation, hand-off SDC, pictures and the project's own checks |
| `signoff/` | sign-off configuration of each grade, their shared settings, limits and feed points |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface datasheet, integration notes, design review, release notes |
| `views/` | hand-off LEF, Liberty and SDC as `make views` writes them |
| `runs/` | run table and run records; `runs/signoff.csv` is written by the sign-off command's record mode |
