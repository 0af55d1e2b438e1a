.. ===========================================================================
.. release.rst
.. Release runs of Winch-CSA
.. ===========================================================================

============
Release runs
============

1 Release 2.1
=============

1.1 Runs H-R5 and H-R6
----------------------

Run H-S6 cloned the repository at commit 8faf3f6 into a new folder beside
the locked limits, with an empty build folder and an empty home folder,
and ran ``make signoff SIGNOFF_ARGS=--release`` (71 minutes). The
commits since 61bc2a8 add the length and one-bank phases and the proofs
of the survivor record's section 10, the survivor runs' time limit and
records; the RTL, constraints, layout scripts and sign-off configurations
are those of 5c4fec9. The bench and gate simulation checks ran the
longer length and one-bank runs. The run rebuilt the block to GDS, built and checked the hand-off
views of both grades, and ran ``signoff run signoff/winch_csa.toml
--release`` (run H-R6) and ``signoff run signoff/winch_csa_1ghz.toml
--release`` (run H-R5), then the project's own checks, which passed. The
final DEF is byte for byte that of run H-L6 (MD5 prefix
3c128f59bfdeb910). Each run compared the lock and the record, its report
marks it as a release run, and nothing was open. The lines below are the
check lines and the verdict of the 1.0 GHz grade (H-R5).

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      17 of 17 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  bench        16 of 16 items passed, 95 s
    PASS  macros       15 of 15 items passed, 104 s
    PASS  crossings    4 of 4 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  parasitics   3 of 3 items passed, 203 s
    PASS  electrical   13 of 13 items passed, 204 s
    PASS  slack        42 of 42 items passed, 209 s
    PASS  corners      14 of 14 items passed, 210 s
    PASS  rtl          6 of 6 items passed, 222 s
    PASS  lvs          7 of 7 items passed, 234 s
    PASS  gatesim      24 of 24 items passed, 464 s
    PASS  routing      6 of 6 items passed, 467 s
    PASS  drc          3 of 3 items passed, 514 s
    PASS  power        4 of 4 items passed, 541 s
    PASS  mutants      2 of 2 items passed, 562 s
    PASS  ir           2 of 2 items passed, 608 s
    PASS  exceptions   3 of 3 items passed, 804 s
    PASS  constrained  19 of 19 items passed, 804 s
    PASS  clocks       16 of 16 items passed, 804 s
    PASS  sdc          21 of 21 items passed, 806 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       20 of 20 items passed, 633 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS winch_csa_1ghz: 31 passed; not applicable: frozen, antenna, levels

The 900 MHz grade (H-R6) ended with ``SIGNOFF PASS winch_csa: 31
passed; not applicable: frozen, antenna, levels``, its record check
passing 18 of 18 items. The figures of both reports equal those of runs
H-R3 and H-R4.

1.2 Runs H-R3 and H-R4
----------------------

Run H-S5 cloned the repository at commit 61bc2a8 into a new folder beside
the locked limits, with an empty build folder and an empty home folder,
and ran ``make signoff SIGNOFF_ARGS=--release`` (70 minutes). It rebuilt
the block to GDS at the 1.0 GHz constraints, built and checked the
hand-off views of both grades, and ran ``signoff run
signoff/winch_csa.toml --release`` (run H-R4) and ``signoff run
signoff/winch_csa_1ghz.toml --release`` (run H-R3), then the project's
own checks, which passed. The final DEF is byte for byte that of runs H-L6,
H-S3 and H-S4 (MD5 prefix 3c128f59bfdeb910). Commit 61bc2a8 holds the
bench with the port trace, the held-output checks and the long counter
bench; its RTL, constraints, layout scripts and sign-off configurations
are those of 5c4fec9. Each run compared the lock and the record, its
report marks it as a release run, and nothing was open. The lines below
are the check lines and the verdict of the 1.0 GHz grade (H-R3).

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      17 of 17 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  bench        16 of 16 items passed, 83 s
    PASS  macros       15 of 15 items passed, 87 s
    PASS  crossings    4 of 4 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  rtl          6 of 6 items passed, 185 s
    PASS  electrical   13 of 13 items passed, 203 s
    PASS  parasitics   3 of 3 items passed, 205 s
    PASS  corners      14 of 14 items passed, 208 s
    PASS  slack        42 of 42 items passed, 209 s
    PASS  lvs          7 of 7 items passed, 230 s
    PASS  routing      6 of 6 items passed, 344 s
    PASS  gatesim      24 of 24 items passed, 461 s
    PASS  drc          3 of 3 items passed, 472 s
    PASS  power        4 of 4 items passed, 506 s
    PASS  mutants      2 of 2 items passed, 527 s
    PASS  ir           2 of 2 items passed, 578 s
    PASS  exceptions   3 of 3 items passed, 928 s
    PASS  constrained  19 of 19 items passed, 929 s
    PASS  clocks       16 of 16 items passed, 929 s
    PASS  sdc          21 of 21 items passed, 930 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       20 of 20 items passed, 631 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS winch_csa_1ghz: 31 passed; not applicable: frozen, antenna, levels

The 900 MHz grade (H-R4) ended with ``SIGNOFF PASS winch_csa: 31
passed; not applicable: frozen, antenna, levels``, its record check
passing 18 of 18 items. The figures of both reports equal those of run
H-S4: setup slack at SS +88.46 ps at 1.0 GHz and +152.57 ps at 900 MHz,
hold slack at FF +9.53 ps, power at SS 70.35 mW and 64.75 mW, static drop
2.04% and 1.88% on VDD.

1.3 Runs H-R1 and H-R2
----------------------

Runs H-R1 and H-R2 ran ``signoff run signoff/winch_csa_1ghz.toml
--release`` and ``signoff run signoff/winch_csa.toml --release`` in the
checkout of run H-S3 (commit 5c4fec9, beside the locked limits, empty
home folder), one after the other, each with its own output folder, after
``make signoff`` had rebuilt the layout and both grades' record runs had
passed. Each run compared the lock and the record, its report marks it as
a release run, and nothing was open. The lines below are the check lines
and the verdict of the 1.0 GHz grade (H-R1).

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      17 of 17 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  bench        16 of 16 items passed, 85 s
    PASS  macros       15 of 15 items passed, 100 s
    PASS  crossings    4 of 4 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  parasitics   3 of 3 items passed, 220 s
    PASS  electrical   13 of 13 items passed, 221 s
    PASS  corners      14 of 14 items passed, 222 s
    PASS  slack        42 of 42 items passed, 222 s
    PASS  lvs          7 of 7 items passed, 237 s
    PASS  rtl          6 of 6 items passed, 328 s
    PASS  routing      6 of 6 items passed, 381 s
    PASS  gatesim      24 of 24 items passed, 444 s
    PASS  drc          3 of 3 items passed, 505 s
    PASS  power        4 of 4 items passed, 529 s
    PASS  mutants      2 of 2 items passed, 553 s
    PASS  ir           2 of 2 items passed, 597 s
    PASS  clocks       16 of 16 items passed, 835 s
    PASS  exceptions   3 of 3 items passed, 835 s
    PASS  constrained  19 of 19 items passed, 835 s
    PASS  sdc          21 of 21 items passed, 836 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       20 of 20 items passed, 530 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS winch_csa_1ghz: 31 passed; not applicable: frozen, antenna, levels

The 900 MHz grade (H-R2) ended with ``SIGNOFF PASS winch_csa: 31
passed; not applicable: frozen, antenna, levels``, its record check
passing 18 of 18 items.

2 Release 2.0
=============

Runs G-R1 and G-R2 ran ``signoff run signoff/winch_csa_1ghz.toml
--release`` and ``signoff run signoff/winch_csa.toml --release`` in the
checkout of run G-S5 (commit 57fa8f7, beside the locked limits, empty
home folder), one after the other, after ``make signoff`` had rebuilt the
layout and both grades' record runs had passed. Each run compared the
lock and the record, its report marks it as a release run, and nothing
was open. The lines below are the check lines and the verdict of the
1.0 GHz grade (G-R1).

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 5 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 59 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  bench        16 of 16 items passed, 153 s
    PASS  macros       15 of 15 items passed, 190 s
    PASS  crossings    4 of 4 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  rtl          6 of 6 items passed, 347 s
    PASS  electrical   13 of 13 items passed, 411 s
    PASS  parasitics   3 of 3 items passed, 412 s
    PASS  corners      14 of 14 items passed, 417 s
    PASS  slack        42 of 42 items passed, 417 s
    PASS  lvs          7 of 7 items passed, 440 s
    PASS  routing      6 of 6 items passed, 664 s
    PASS  gatesim      24 of 24 items passed, 808 s
    PASS  drc          3 of 3 items passed, 871 s
    PASS  mutants      2 of 2 items passed, 904 s
    PASS  power        4 of 4 items passed, 905 s
    PASS  ir           2 of 2 items passed, 1016 s
    PASS  exceptions   3 of 3 items passed, 1271 s
    PASS  constrained  19 of 19 items passed, 1272 s
    PASS  clocks       16 of 16 items passed, 1272 s
    PASS  sdc          21 of 21 items passed, 1273 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       18 of 18 items passed, 799 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS winch_csa_1ghz: 31 passed; not applicable: frozen, antenna, levels

The 900 MHz grade's release run (G-R2) printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  bench        16 of 16 items passed, 151 s
    PASS  crossings    4 of 4 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  macros       15 of 15 items passed, 262 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  electrical   13 of 13 items passed, 386 s
    PASS  parasitics   3 of 3 items passed, 390 s
    PASS  corners      14 of 14 items passed, 393 s
    PASS  slack        42 of 42 items passed, 394 s
    PASS  lvs          7 of 7 items passed, 413 s
    PASS  rtl          6 of 6 items passed, 494 s
    PASS  gatesim      24 of 24 items passed, 793 s
    PASS  routing      6 of 6 items passed, 797 s
    PASS  drc          3 of 3 items passed, 840 s
    PASS  mutants      2 of 2 items passed, 890 s
    PASS  power        4 of 4 items passed, 894 s
    PASS  ir           2 of 2 items passed, 1024 s
    PASS  exceptions   3 of 3 items passed, 1457 s
    PASS  clocks       16 of 16 items passed, 1457 s
    PASS  constrained  19 of 19 items passed, 1457 s
    PASS  sdc          21 of 21 items passed, 1458 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       18 of 18 items passed, 662 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS winch_csa: 31 passed; not applicable: frozen, antenna, levels

3 Release 1.2
=============

Run F-R2 ran ``signoff run signoff/winch_csa_eco.toml --release`` in the
checkout of run F-S3 (commit 4438921, beside the locked limits, empty home
folder), after ``make eco-signoff`` had rebuilt release 1.1, applied the
ECO, built the release 1.2 views and passed. The run compared the lock,
its report marks it as a release run, and nothing was open. The lines
below are the check lines and the verdict.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 61 s
    PASS  placement    4 of 4 items passed, 61 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  grid         7 of 7 items passed, 89 s
    PASS  bench        16 of 16 items passed, 121 s
    PASS  crossings    4 of 4 items passed, 149 s
    PASS  macros       15 of 15 items passed, 173 s
    PASS  design       14 of 14 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  parasitics   3 of 3 items passed, 220 s
    PASS  electrical   13 of 13 items passed, 220 s
    PASS  slack        42 of 42 items passed, 227 s
    PASS  corners      14 of 14 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  frozen       7 of 7 items passed, 247 s
    PASS  rtl          6 of 6 items passed, 280 s
    PASS  lvs          7 of 7 items passed, 337 s
    PASS  routing      6 of 6 items passed, 414 s
    PASS  gatesim      24 of 24 items passed, 615 s
    PASS  drc          3 of 3 items passed, 647 s
    PASS  power        4 of 4 items passed, 675 s
    PASS  mutants      2 of 2 items passed, 690 s
    PASS  ir           2 of 2 items passed, 806 s
    PASS  exceptions   3 of 3 items passed, 873 s
    PASS  clocks       16 of 16 items passed, 873 s
    PASS  constrained  19 of 19 items passed, 873 s
    PASS  sdc          21 of 21 items passed, 874 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       4 of 4 items passed, 72 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS winch_csa_eco: 32 passed; not applicable: antenna, levels

Run F-R1 had passed the same release run at commit 56875c6 in F-S2's
checkout, with the faults check not applicable, since the configuration
then listed no planted fault.

4 Release 1.1
=============

Run E-R1 ran ``signoff run signoff/winch_csa.toml --release`` in the
checkout of run E-S2 (commit e594b7f, beside the locked limits, empty home
folder), after ``make signoff`` had rebuilt the block, built the views and
passed. The run compared the lock, its report marks it as a release run,
and nothing was open, since ``signoff/pending`` is empty. The lines below
are the check lines and the verdict.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  bench        16 of 16 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  macros       15 of 15 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  crossings    4 of 4 items passed, 166 s
    PASS  rtl          6 of 6 items passed, 209 s
    PASS  lvs          7 of 7 items passed, 307 s
    PASS  electrical   13 of 13 items passed, 317 s
    PASS  parasitics   3 of 3 items passed, 320 s
    PASS  corners      14 of 14 items passed, 321 s
    PASS  slack        42 of 42 items passed, 322 s
    PASS  routing      6 of 6 items passed, 544 s
    PASS  gatesim      24 of 24 items passed, 603 s
    PASS  drc          3 of 3 items passed, 641 s
    PASS  mutants      2 of 2 items passed, 683 s
    PASS  power        4 of 4 items passed, 707 s
    PASS  ir           2 of 2 items passed, 806 s
    PASS  exceptions   3 of 3 items passed, 965 s
    PASS  clocks       16 of 16 items passed, 965 s
    PASS  constrained  19 of 19 items passed, 965 s
    PASS  sdc          21 of 21 items passed, 966 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       17 of 17 items passed, 123 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS winch_csa: 31 passed; not applicable: frozen, antenna, levels

The DRC check noted the following; run E-D1 drew 16 more samples
(``drc_coverage_1_1.rst``).

::

    note: the deck ran on 48 of the die's 240 windows; --seed draws others
    note: 28809 markers lie in 12 rules that stock blocks break too, and are not judged

The main figures of the run follow. They equal those of run E-S2 and of
``runs/signoff.csv``.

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

5 Release 1.0
=============

Run D-R2 cloned the repository at commit f957d09, the commit of run D-S2,
into a folder beside the locked limits, with an empty build folder. It ran
``make views``, which rebuilt the block to GDS and built and checked the
hand-off views, then ``signoff run signoff/winch_csa.toml --release``, and
then ``make own-checks``. The run compared the lock, its report marks it
as a release run, and nothing was open, since ``signoff/pending`` is
empty. The own checks passed. The lines below are the check lines and the
verdict.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  bench        16 of 16 items passed, 103 s
    PASS  crossings    4 of 4 items passed, 141 s
    PASS  macros       15 of 15 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  rtl          6 of 6 items passed, 225 s
    PASS  parasitics   3 of 3 items passed, 236 s
    PASS  electrical   13 of 13 items passed, 236 s
    PASS  corners      14 of 14 items passed, 242 s
    PASS  slack        42 of 42 items passed, 243 s
    PASS  lvs          7 of 7 items passed, 289 s
    PASS  routing      6 of 6 items passed, 365 s
    PASS  gatesim      24 of 24 items passed, 507 s
    PASS  drc          3 of 3 items passed, 551 s
    PASS  mutants      2 of 2 items passed, 586 s
    PASS  power        4 of 4 items passed, 622 s
    PASS  ir           2 of 2 items passed, 724 s
    PASS  exceptions   3 of 3 items passed, 840 s
    PASS  clocks       16 of 16 items passed, 840 s
    PASS  constrained  19 of 19 items passed, 840 s
    PASS  sdc          21 of 21 items passed, 843 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       12 of 12 items passed, 115 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS winch_csa: 31 passed; not applicable: frozen, antenna, levels

The DRC check noted the following, which the release notes repeat as a
known limit.

::

    note: the deck ran on 48 of the die's 240 windows; --seed draws others
    note: 27521 markers lie in 12 rules that stock blocks break too, and are not judged

The main figures of the run follow. They equal those of run D-S2 and of
``runs/signoff.csv``.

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
