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
stack cut to M7, with 53,416 standard cells from synthesis and ten SRAM
macros. Release 3.0 is one layout with two speed grades: the core clock at
1.0 GHz and at 900 MHz, each with the AXI4-Lite clock at half of it. It
carries the per-channel pause and the completion error flag in its RTL, a
return crossbar whose counter banks merge up to eight returns an update
with any page statuses, 47 islands of spare cells for metal-only ECOs and
decap in the free row area.

![Floorplan of the routed block](doc/winch_csa_floorplan.png)

## Targets and results

The tables give each target of the specification against the measured
result of release 3.0 at each grade. Both grades sign off the same layout,
built from commit 9e4b6fb by `make signoff SIGNOFF_ARGS=--release` on a
clean checkout (run J-S3), which ran `signoff/winch_csa_1ghz.toml` and
`signoff/winch_csa.toml` on it as release runs (runs J-R1 and J-R2).
Figures marked as estimates rest on the SRAM macros' typical-only views:
power, static drop, and the core-clock setup slack, whose worst paths
start or end at a macro.

### 1.0 GHz grade

| Target | Specification | Result |
|---|---|---|
| Core clock | 1.0 GHz, SS 0.63 V 100 C, 5% OCV, setup uncertainty 33 ps | setup slack +103.4 ps (estimate: counter bank 3's update loop from the macro's read data to its write data, and the wide merge into the macro's write data, whose clock-to-output and setup are the typical view's with a 10% derate) |
| Hold | at SS and FF, hold uncertainty 8 ps | +10.0 ps at FF, +32.0 ps at SS |
| AXI4-Lite clock | 500 MHz, divided from the core clock | timed with it, inside the slack above |
| Scan shift | 100 MHz | setup +198.5 ps, hold +10.0 ps |
| Port budgets | 400, 450, 500 and 1,000 ps by interface | met; port registers within 10.9 ps of the mean |
| Static IR drop | at most 3% per rail at the 1.0 GHz workload power, fed at the M7 strap ends | 2.05% VDD, 1.93% VSS (sign-off, estimate) |
| Power | | 70.7 mW at SS on the workload (estimate) |

### 900 MHz grade

| Target | Specification | Result |
|---|---|---|
| Core clock | 900 MHz, SS 0.63 V 100 C, 5% OCV, setup uncertainty 33 ps | setup slack +161.2 ps (estimate, the same macro paths) |
| Hold | at SS and FF, hold uncertainty 8 ps | +10.0 ps at FF, +32.0 ps at SS |
| AXI4-Lite clock | 450 MHz, divided from the core clock | timed with it, inside the slack above |
| Scan shift | 100 MHz | setup +253.5 ps, hold +10.0 ps |
| Port budgets | 445, 500, 555 and 1,110 ps by interface | met; port registers within 10.9 ps of the mean |
| Static IR drop | at most 3% per rail at the 900 MHz workload power, fed at the M7 strap ends | 1.89% VDD, 1.77% VSS (sign-off, estimate) |
| Power | | 65.1 mW at SS on the workload (estimate) |

### Both grades

The remaining targets are those of the one layout, measured by the same
runs in both configurations.

| Target | Specification | Result |
|---|---|---|
| Modes | `func` and `shift` at SS, TT and FF | all timed, no miss |
| Full scan, clock gating | every flop scanned, every gate's test enable on `scan_en` | 16 chains of up to 745 flops, the spare flops included, all clock gates on `scan_en`; scan check and shift simulation pass |
| Outline | 291.60 x 72.90 um, the die of release 1.1, at 50% starting utilization | 291.60 x 72.90 um, 4.000 to 1; **starting utilization 52.3%, open** (below) |
| Edges | channel and return ports north in order, command, extent and completion west, AXI4-Lite south | floorplan check passes |
| Routing layers | M1 to M7, no shape above M7 | GDS layer check passes |
| Power straps | at most 20% of M6 and 30% of M7 tracks | 14.8% and 22.6% of the layer |
| SLVT share | at most 32% of cells | 11.5% (floorplan check) |
| Spare cells | every register within 30 um of a full island, at most 2% of the cell area | 47 islands, worst reach 25.7 um, 1.51% ([`runs/spare_islands.rst`](runs/spare_islands.rst)) |
| Issue rate | at least 0.99 page operations per cycle | 1.000 |
| Retire rate | at least 2.9 returns per cycle, the lowest of four windows (specification, section 16) | 2.997 (windows 3.000, 2.997, 3.000 and 2.998) |
| Return latency | at most 9 cycles | 5 cycles |
| Size | estimated at 48,000 cells | 53,416 standard cells from synthesis, 62,558 in the layout with port, repair and hold buffers and 1,316 spare cells, and 36,977 decap cells apart |
| DRC and LVS | the kit's decks | DRC passes on the 48 windows of sign-off's draw; markers in rules that stock blocks also break are left unjudged; LVS passes as a trace of metal and vias to the cells' pins |
| Four-state run | no control output unknown after reset | passes on the RTL and the final netlist |
| Hand-off views | the block's own port timing | every port path of the Liberty within 5 ps of the block's own timing, for each grade, mode and corner, but three path groups allowed up to 9 ps (integration notes, section 6) |

The worst setup paths at 1.0 GHz are counter bank 3's update loop at
+103.4 ps and the wide merge from the crossbar's registered take into
counter bank 1's write data at +103.5 ps. The worst hold path is a scan
link into a sub-operation bank at +10.0 ps, where hold repair stops at its
10 ps margin ([`runs/worst_paths.rst`](runs/worst_paths.rst), run J-W1).
The change and its runs are in
[`runs/retire_rate_3_0.rst`](runs/retire_rate_3_0.rst).

## Status

Release 3.0 mends the retire rate of one counter bank. When every command
in flight belonged to one counter bank and some pages failed, release 2.2
retired 2.688 returns a cycle (the bench's third retire window) against
the specification's 2.9. The return crossbar now takes up to eight
entries an update, from the two halves of every lookup lane, and one wide
counter bank at a time merges entries of any status by a comparison tree
in the update cycle (specification, section 6.2; design review, section
9). The four retire windows give 3.000, 2.997, 3.000 and 2.998, with the
issue rate of 1.000, the return latency of 5 cycles and the one-cycle
update loop kept. Release 2.2's completion error flag, a metal-only ECO of
release 2.1's layout, is now in the RTL, and the new layout carries it.

Release 3.0 is signed off by the sign-off command at both grades, with
one target of the project's own floorplan check open. `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of commit 9e4b6fb beside the
locked limits, with an empty home folder, rebuilt the block to GDS at the
1.0 GHz constraints, built and checked the hand-off views of both grades,
and ran the sign-off of each grade as a release run, which compared the
lock and the record rows of `runs/signoff.csv` (run J-S3, 76 minutes). Its
final DEF equals that of the layout run J-L1 byte for byte (MD5 prefix
5a69ff593cd0d40e). Both configurations ended with `SIGNOFF PASS`, 31
checks passed and 20 planted faults caught (runs J-R1 and J-R2), and the
project's own checks passed, the floorplan check printing the starting
utilization as open. CI passed its 13 steps in a fresh clone (run J-C1).
Sign-off's DRC draw and six more seeds checked 161 of the 240 windows
with no counted marker (run J-D1). Tag `v3.0` marks commit 9e4b6fb; later
commits change only documents and records.

Open for release 3.0:

- The starting utilization is 52.3% of the frozen outline at the
  floorplan, against the specification's 50% within the floorplan check's
  1%. The wide merge's comparison tree and the take of two entries a lane
  cost 1.7% of the die over release 2.2's RTL (50.6%), and every exact
  merge of several failing entries that was tried cost more than the 0.4%
  left (run J-A1). The outline is the chip's and the sign-off limits hold
  its die area, so the miss stands in `signoff/pending`, where the
  floorplan check prints it as open. Release 3.0 is not signed off on this
  target.
- Commands shorter than 256 pages whose tags all fall in one counter bank
  retire below 2.9 a cycle with random return order: 2.695 at 128 pages
  and 2.045 at 64 pages (run J-P1, `make retire-probes`). The
  specification bounds the long-command window at 256 pages. Lanes of
  twelve entries would cure it at about a thousand more flops, which the
  outline does not have.
- The design review of the merge ran beside the RTL change, not before it
  (design review, section 9).
- The timing model is up to 7.1 ps optimistic on `rtn_data` setup and
  8.8 ps on `scan_in` hold on this layout's views, and the chip must keep
  8, 8 and 9 ps of margin on `rtn_valid`, `rtn_data` and `scan_in`
  (integration notes, section 6).
- Hold at FF is +10.0 ps on a scan link, where hold repair stops at its
  10 ps margin.
- Sign-off's DRC runs the kit's deck on 48 of the die's 240 windows. Seven
  draws checked 161 of this layout's 240 windows (run J-D1), and 79 were
  not checked.
- Mutant survivors 17, 22, 25, 93 and 102 of the sign-off draw are those
  of earlier releases ([`runs/mutant_survivors.rst`](runs/mutant_survivors.rst)),
  and the two of the new crossbar logic are caught by the bench's new
  phases (run J-F2).

Release 2.2's metal-only ECO of release 2.1's layout is built at commit
b4f0647, where `make signoff` rebuilds release 2.1, applies the ECO and
signs it off, and `make signoff-base` signs off release 2.1. Its patch,
change lists, ECO stage and sign-off configurations stay in `eco/`,
`flow/eco_metal.tcl` and `signoff/`, outside the build and CI, and run at
that commit. The generic metal-only ECO stage (`make eco-metal`) stays for
later changes of this layout.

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
| 2.2 | 9008d8c | `v2.2` | `make signoff` (release 2.1, then the metal-only ECO) | runs I-S4, I-R3, I-R4 |
| 3.0 (current) | 9e4b6fb | `v3.0` | `make signoff` | runs J-S3, J-R1, J-R2 |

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
| `make retire-probes` | the workload's third retire window with other commands on one or more counter banks, outside the bench (`PROBE_RTL_LIST` names another RTL) |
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
| `tb/`, `tests/` | testbench, case files, port traces and their generators, retire probes, long counter, four-state and scan benches, planted faults |
| `model/` | transaction-level reference model |
| `constraints/` | mode templates and the grade table, and the generated SDC of each grade and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, repair and view stages |
| `scripts/` | stack derivation, SDC generation, hand-off SDC, pictures and the project's own checks |
| `signoff/` | sign-off configuration of each grade, their shared settings, limits, feed points and open items (`signoff/pending`); release 2.2's ECO configurations, which run at commit b4f0647 |
| `eco/` | release 2.2's metal-only ECO and release 2.1's spare trial: patches, change lists and planted faults, which run at commit b4f0647 |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface datasheet, integration notes, design review, release notes |
| `views/` | hand-off LEF, Liberty and SDC as `make views` writes them |
| `runs/` | run table and run records; `runs/signoff.csv` is written by the sign-off command's record mode |
