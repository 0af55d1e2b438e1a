.. ===========================================================================
.. signoff_excerpt.rst
.. Excerpt of the final sign-off report
.. ===========================================================================

=============================
Excerpt of the final sign-off
=============================

Run C-S4 cloned the repository afresh, linked an empty build folder, and
ran ``make signoff``, which rebuilt the stack, synthesis, floorplan,
placement, clock trees, routing and GDS and then ran the sign-off command.
The lines below are the check lines and the verdict of its report, from
the run at the last configuration (outline goals included).

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 63 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  bench        15 of 15 items passed, 104 s
    PASS  macros       15 of 15 items passed, 140 s
    PASS  crossings    4 of 4 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 227 s
    PASS  electrical   13 of 13 items passed, 281 s
    PASS  parasitics   3 of 3 items passed, 282 s
    PASS  rtl          6 of 6 items passed, 283 s
    PASS  slack        42 of 42 items passed, 289 s
    PASS  corners      14 of 14 items passed, 292 s
    PASS  lvs          7 of 7 items passed, 330 s
    PASS  routing      6 of 6 items passed, 535 s
    PASS  gatesim      22 of 22 items passed, 544 s
    PASS  power        4 of 4 items passed, 585 s
    PASS  drc          3 of 3 items passed, 597 s
    PASS  mutants      2 of 2 items passed, 640 s
    PASS  ir           2 of 2 items passed, 693 s
    PASS  exceptions   3 of 3 items passed, 951 s
    PASS  clocks       16 of 16 items passed, 952 s
    PASS  constrained  19 of 19 items passed, 952 s
    PASS  sdc          21 of 21 items passed, 952 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS winch_csa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main figures of the same report follow.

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
