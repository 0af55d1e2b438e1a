.. ===========================================================================
.. release.rst
.. Release run of Winch-CSA 1.0
.. ===========================================================================

===============
Release 1.0 run
===============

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
