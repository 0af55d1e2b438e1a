.. ===========================================================================
.. signoff_excerpt.rst
.. Excerpts of the final sign-off reports
.. ===========================================================================

===============================
Excerpts of the final sign-offs
===============================

1 Release 2.1
=============

1.1 Run H-S4
------------

Run H-S4 repeated the clean-checkout sign-off at commit 437cc1a, whose
testbench holds the port trace, the held-output checks and the long
counter bench of the last ten mutant survivors. It cloned the repository
into a new folder beside the locked limits, with an empty build folder
and an empty home folder, and ran ``make signoff SIGNOFF_ARGS=--record``
in 69 minutes. Between 5c4fec9 and 437cc1a the RTL, the constraints,
the layout scripts and the sign-off configurations did not change; the
bench, the tests, the Makefile's new bench targets, one CI step, the
bench data list of ``design.json`` and the documents did. The final DEF is
again byte for byte that of run H-L6. Both grades ended
with ``SIGNOFF PASS``, 30 checks passed and 20 planted faults caught, the
record rows came out equal to the committed ones, and the project's own
checks passed. The lines below are those of the 1.0 GHz grade.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      17 of 17 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  bench        16 of 16 items passed, 82 s
    PASS  macros       15 of 15 items passed, 97 s
    PASS  crossings    4 of 4 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  rtl          6 of 6 items passed, 156 s
    PASS  electrical   13 of 13 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 184 s
    PASS  corners      14 of 14 items passed, 185 s
    PASS  slack        42 of 42 items passed, 185 s
    PASS  lvs          7 of 7 items passed, 186 s
    PASS  routing      6 of 6 items passed, 281 s
    PASS  gatesim      24 of 24 items passed, 400 s
    PASS  drc          3 of 3 items passed, 415 s
    PASS  power        4 of 4 items passed, 438 s
    PASS  mutants      2 of 2 items passed, 471 s
    PASS  ir           2 of 2 items passed, 495 s
    PASS  constrained  19 of 19 items passed, 792 s
    PASS  exceptions   3 of 3 items passed, 792 s
    PASS  clocks       16 of 16 items passed, 792 s
    PASS  sdc          21 of 21 items passed, 793 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       20 of 20 items passed, 496 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS winch_csa_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

The 900 MHz grade ended with ``SIGNOFF PASS winch_csa: 30 passed``. The
bench check ran the twelve runs with the port trace on the RTL, and the
gate runs on both netlists from three random starts and from all ones.

1.2 Run H-S3
------------

Run H-S3 cloned the repository at commit 5c4fec9 into a new folder beside
the locked limits, with an empty build folder and an empty home folder,
and ran ``make signoff SIGNOFF_ARGS=--record``. It rebuilt the block to
GDS at the 1.0 GHz constraints, built and checked the views of both
grades and the feed points, and ran the sign-off of each grade, in 86
minutes. Its final DEF is byte for byte that of run H-L6. The project's
own checks then passed on the layout: the layer check of the GDS, the
floorplan, pin, strap, SLVT, spare and chain check, the scan check, the
shift simulation of all 16 chains and the four-state simulation of the
final netlist. The lines below are the check lines and the verdict of the
1.0 GHz grade.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      17 of 17 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  bench        16 of 16 items passed, 101 s
    PASS  macros       15 of 15 items passed, 106 s
    PASS  crossings    4 of 4 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  rtl          6 of 6 items passed, 239 s
    PASS  parasitics   3 of 3 items passed, 254 s
    PASS  electrical   13 of 13 items passed, 254 s
    PASS  slack        42 of 42 items passed, 260 s
    PASS  corners      14 of 14 items passed, 260 s
    PASS  lvs          7 of 7 items passed, 291 s
    PASS  gatesim      24 of 24 items passed, 548 s
    PASS  routing      6 of 6 items passed, 550 s
    PASS  drc          3 of 3 items passed, 568 s
    PASS  mutants      2 of 2 items passed, 616 s
    PASS  power        4 of 4 items passed, 676 s
    PASS  ir           2 of 2 items passed, 744 s
    PASS  exceptions   3 of 3 items passed, 855 s
    PASS  clocks       16 of 16 items passed, 855 s
    PASS  constrained  19 of 19 items passed, 855 s
    PASS  sdc          21 of 21 items passed, 856 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       20 of 20 items passed, 557 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS winch_csa_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

The 900 MHz grade ended with ``SIGNOFF PASS winch_csa: 30 passed``, with
the same 20 planted faults caught. The floorplan check of the own checks
printed these lines on the final layout::

    pass  SLVT share                         6.5% of 57605 cells (limit 32%), LVT 6835, RVT 47008, SLVT 3762
    pass  spare islands                      44 islands, 44 with the full mix
    pass  spare reach                        0 registers beyond 30 um, worst 25.5 um
    pass  spare area                         127.7 um2 of 8582 um2, 1.49% (limit 2%)

2 Release 2.0
=============

Run G-S5 cloned the repository at commit 57fa8f7 into a new folder beside
the locked limits, with an empty build folder and an empty home folder,
and ran ``make signoff SIGNOFF_ARGS=--record``. It rebuilt the block to
GDS at the 1.0 GHz constraints, built and checked the views of both
grades and the feed points, and ran the sign-off of each grade. Its final
DEF is byte for byte that of run G-P3. The project's own checks then
passed on the layout: the layer check of the GDS, the floorplan, pin,
strap, SLVT and chain check, the scan check, the shift simulation of all
16 chains and the four-state simulation of the final netlist. The lines
below are the check lines and the verdict of the 1.0 GHz grade.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 60 s
    PASS  placement    4 of 4 items passed, 61 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  bench        16 of 16 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  macros       15 of 15 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 223 s
    PASS  crossings    4 of 4 items passed, 297 s
    PASS  rtl          6 of 6 items passed, 326 s
    PASS  lvs          7 of 7 items passed, 432 s
    PASS  parasitics   3 of 3 items passed, 555 s
    PASS  electrical   13 of 13 items passed, 555 s
    PASS  slack        42 of 42 items passed, 561 s
    PASS  corners      14 of 14 items passed, 561 s
    PASS  routing      6 of 6 items passed, 836 s
    PASS  drc          3 of 3 items passed, 1138 s
    PASS  gatesim      24 of 24 items passed, 1204 s
    PASS  mutants      2 of 2 items passed, 1231 s
    PASS  power        4 of 4 items passed, 1421 s
    PASS  ir           2 of 2 items passed, 1584 s
    PASS  exceptions   3 of 3 items passed, 1866 s
    PASS  clocks       16 of 16 items passed, 1868 s
    PASS  constrained  19 of 19 items passed, 1868 s
    PASS  sdc          21 of 21 items passed, 1869 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       18 of 18 items passed, 875 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS winch_csa_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

In the same checkout ``make signoff`` then ran the 900 MHz configuration,
which stopped at once with ``SIGNOFF ERROR``, because its output folder
held files of a sign-off from an earlier attempt in a folder of the same
name that had been stopped and removed, and which had gone on writing
there. The folder was emptied and the same command,
``signoff run signoff/winch_csa.toml --record``, was run again in that
checkout with an empty home folder. The lines below are its check lines
and verdict::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 5 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 68 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  grid         7 of 7 items passed, 137 s
    PASS  bench        16 of 16 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  macros       15 of 15 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 227 s
    PASS  crossings    4 of 4 items passed, 312 s
    PASS  rtl          6 of 6 items passed, 396 s
    PASS  lvs          7 of 7 items passed, 403 s
    PASS  electrical   13 of 13 items passed, 436 s
    PASS  parasitics   3 of 3 items passed, 440 s
    PASS  corners      14 of 14 items passed, 442 s
    PASS  slack        42 of 42 items passed, 443 s
    PASS  routing      6 of 6 items passed, 703 s
    PASS  gatesim      24 of 24 items passed, 779 s
    PASS  drc          3 of 3 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 875 s
    PASS  power        4 of 4 items passed, 987 s
    PASS  ir           2 of 2 items passed, 1122 s
    PASS  exceptions   3 of 3 items passed, 1310 s
    PASS  clocks       16 of 16 items passed, 1310 s
    PASS  constrained  19 of 19 items passed, 1310 s
    PASS  sdc          21 of 21 items passed, 1312 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       18 of 18 items passed, 858 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS winch_csa: 30 passed; not applicable: frozen, antenna, levels, record

3 Release 1.2
=============

Run F-S3 cloned the repository at commit 4438921 into a new folder beside
the locked limits, with an empty build folder and an empty home folder,
and ran ``make eco-signoff``. It rebuilt release 1.1 to its final layout,
applied the channel pause patch to a copy of the sources, synthesised it,
ran the ECO on the routed release 1.1 database, built and checked the
release 1.2 views and the feed points, ran the sign-off of
``signoff/winch_csa_eco.toml`` and then the project's own checks on the
ECO layout, which all passed. Its final DEF is byte for byte that of run
F-S1. The lines below are the check lines and the verdict.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 57 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  design       14 of 14 items passed, 160 s
    PASS  crossings    4 of 4 items passed, 161 s
    PASS  macros       15 of 15 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 205 s
    PASS  parasitics   3 of 3 items passed, 238 s
    PASS  electrical   13 of 13 items passed, 239 s
    PASS  corners      14 of 14 items passed, 242 s
    PASS  slack        42 of 42 items passed, 244 s
    PASS  frozen       7 of 7 items passed, 252 s
    PASS  rtl          6 of 6 items passed, 282 s
    PASS  lvs          7 of 7 items passed, 338 s
    PASS  routing      6 of 6 items passed, 412 s
    PASS  gatesim      24 of 24 items passed, 573 s
    PASS  drc          3 of 3 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 698 s
    PASS  power        4 of 4 items passed, 723 s
    PASS  ir           2 of 2 items passed, 814 s
    PASS  exceptions   3 of 3 items passed, 840 s
    PASS  clocks       16 of 16 items passed, 840 s
    PASS  constrained  19 of 19 items passed, 840 s
    PASS  sdc          21 of 21 items passed, 841 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       4 of 4 items passed, 60 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS winch_csa_eco: 32 passed; not applicable: antenna, levels

Run F-S2 had made the same run at commit 56875c6, before the four planted
faults of the ECO's own checks were added, with the same figures and
``SIGNOFF PASS winch_csa_eco: 31 passed; not applicable: antenna, levels,
faults``.

4 Release 1.1
=============

Run E-S2 cloned the repository at commit e594b7f into a new folder beside
the locked limits, with an empty build folder and an empty home folder,
and ran ``make signoff``. It rebuilt the stack, synthesis, floorplan with
the release 1.1 grid, placement, clock trees, routing, GDS, the feed
points and the hand-off views, ran the sign-off command and then the
project's own checks, which all passed. Its final DEF is byte for byte
run E-L3's, and its GDS has the same geometry. The lines below are the
check lines and the verdict of the sign-off report, and the notes of the
drc and ir checks.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      9 of 9 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  bench        16 of 16 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  macros       15 of 15 items passed, 143 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  crossings    4 of 4 items passed, 168 s
    PASS  lvs          7 of 7 items passed, 310 s
    PASS  electrical   13 of 13 items passed, 341 s
    PASS  parasitics   3 of 3 items passed, 343 s
    PASS  corners      14 of 14 items passed, 344 s
    PASS  slack        42 of 42 items passed, 344 s
    PASS  rtl          6 of 6 items passed, 391 s
    PASS  routing      6 of 6 items passed, 621 s
    PASS  gatesim      24 of 24 items passed, 743 s
    PASS  drc          3 of 3 items passed, 798 s
    PASS  mutants      2 of 2 items passed, 834 s
    PASS  power        4 of 4 items passed, 900 s
    PASS  ir           2 of 2 items passed, 1012 s
    PASS  exceptions   3 of 3 items passed, 1092 s
    PASS  clocks       16 of 16 items passed, 1092 s
    PASS  constrained  19 of 19 items passed, 1092 s
    PASS  sdc          21 of 21 items passed, 1093 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       17 of 17 items passed, 141 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS winch_csa: 31 passed; not applicable: frozen, antenna, levels

    drc: note: the deck ran on 48 of the die's 240 windows; --seed draws others
    drc: note: 28809 markers lie in 12 rules that stock blocks break too, and are not judged
    ir:  note: static, with ideal supplies: VDD at the 98 points of power.sources;
         VSS at the 98 points of power.sources

The main figures of the same report follow.

::

    bench_return_latency_cycles=5
    bench_issue_rate=1
    bench_retire_rate=2.997
    synth_cells=48079
    die_area_um2=21258
    core_area_um2=21258
    cell_area_um2=8334.2
    wire_length_um=3.6784e+05
    power_mw=63.86
    period_ns=1.111
    setup_slack_ns=0.025377
    hold_slack_ns=0.01092
    timed_endpoints=47778
    exceptions=12
    excepted_endpoints=28
    max_delays_ns=1.665

An earlier clean-checkout run, E-S1 at commit 25ec022, ended in ``SIGNOFF
FAIL``: its ``rebuilt`` check found no built feed-point file, since the
Makefile set that file's path after the sign-off rule that lists it as a
prerequisite. Commit 0dc4c1e fixed the order; every other check of E-S1
passed with the same figures.

5 Release 1.0
=============

Run D-S2 cloned the repository at commit f957d09 into a new folder with
no build, and ran ``make signoff``. It rebuilt the stack, synthesis,
floorplan, placement, clock trees, routing, GDS and hand-off views, ran
the sign-off command and then the project's own checks, which all passed.
The clone had no locked limits beside it, so the lock check had nothing to
compare there and reported N/A (its line is left out below); release run
D-R2 compares them (``release.rst``). The lines below are the other check
lines and the verdict of the sign-off report.

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  crossings    4 of 4 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  macros       15 of 15 items passed, 176 s
    PASS  rtl          6 of 6 items passed, 243 s
    PASS  parasitics   3 of 3 items passed, 246 s
    PASS  electrical   13 of 13 items passed, 248 s
    PASS  slack        42 of 42 items passed, 253 s
    PASS  corners      14 of 14 items passed, 253 s
    PASS  lvs          7 of 7 items passed, 305 s
    PASS  routing      6 of 6 items passed, 335 s
    PASS  gatesim      24 of 24 items passed, 523 s
    PASS  drc          3 of 3 items passed, 557 s
    PASS  mutants      2 of 2 items passed, 600 s
    PASS  power        4 of 4 items passed, 672 s
    PASS  ir           2 of 2 items passed, 771 s
    PASS  exceptions   3 of 3 items passed, 829 s
    PASS  clocks       16 of 16 items passed, 830 s
    PASS  constrained  19 of 19 items passed, 830 s
    PASS  sdc          21 of 21 items passed, 831 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       12 of 12 items passed, 126 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS winch_csa: 30 passed; not applicable: lock, frozen, antenna, levels

The main figures of the same report follow. They equal those of run D-S1
at commit b44e11f, whose hand-off SDC did not yet derate the clock
arrival.

::

    bench_return_latency_cycles=5
    bench_issue_rate=1
    bench_retire_rate=2.997
    synth_cells=48079
    die_area_um2=21258
    core_area_um2=21258
    cell_area_um2=8350.2
    wire_length_um=3.6704e+05
    power_mw=64.101
    period_ns=1.111
    setup_slack_ns=0.032607
    hold_slack_ns=0.009677
    timed_endpoints=47778
    exceptions=12
    excepted_endpoints=28
    max_delays_ns=1.665
