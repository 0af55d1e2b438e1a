.. ===========================================================================
.. spare_layout_2_1.rst
.. Layout runs of release 2.1 with spare cells and decap
.. ===========================================================================

========================================
Release 2.1 layout with spares and decap
========================================

1 Runs
======

Release 2.1 lays out release 2.0's netlist again with spare islands
(specification sections 11.5 to 11.9) and decap in the row gaps. The
floorplan, pins, grid and macro places are release 2.0's. The table gives
the layout runs in order. Figures are the layout tool's own, at SS for
setup and FF for hold, with 5% OCV and the 1.0 GHz constraints.

======  =====================================  =======  ========  ========  ========  ======================================
Run     Start and change                       Threads  Placed    Routed    Hold      Outcome
======  =====================================  =======  ========  ========  ========  ======================================
H-L1    release 2.0's global placement,        8        +50.0     +29.3     +10.7     46 islands, worst reach 25.3 um; the
        spares planned after the stitch                                               spare clock gates' tied test enables
                                                                                      failed the scan check
H-X1    release 2.0's flow without spares,     8        +41.2     +23.8     +10.1     the flow alone, another thread count:
        same global placement                                                         40 ps below release 2.0's +65.2
H-L2    as H-L1 with the review's fixes        4        +60.5     +22.9     +10.8     spare flop behind its gate was
                                                                                      unclocked (constraint check); flop and
                                                                                      gate then both on the root net
H-L3    H-L2, global-route repair to 70 ps     4                  +84.5     +10.8     the margin that was kept
H-L4    H-L2, clock-tree repair to 50 ps and   4                  +77.3     +10.4     less slack for more repair
        global-route repair to 60 ps
H-L5    H-L3 with the tie nets renamed         4        +60.5     +84.5     +10.8     same timing as H-L3
H-L6    the whole flow from the floorplan      4        +31.8     +85.4     +9.8      the release layout: 44 islands
======  =====================================  =======  ========  ========  ========  ======================================

Runs H-L1 to H-L5 restarted from release 2.0's saved global placement.
H-L6 ran every stage from the floorplan as a clean checkout does, and its
global placement differs from the saved one, so its islands and slack
differ too. The clean-checkout sign-off H-S3 rebuilt H-L6's final DEF
byte for byte, so H-L6 is the release layout.

2 Setup slack
=============

H-L1 and H-L2 routed with 23 to 29 ps of setup slack, against release
2.0's +65.2 ps. The worst paths were the counter banks' read, merge and
write loop (``g_counter_bank[0]`` macro to macro, +22.9 ps in H-L2), the
crossbar into the counter banks and ``rtn_data`` into the return ports'
counts. The spares are not the cause. H-X1 ran release 2.0's own flow,
without spares, from the same global placement at another thread count,
and routed at +23.8 ps with the same counter bank loop worst. The flow's
global-route repair stopped at a 5 ps aim, so its result varied with the
placement by about 40 ps, and release 2.0's +65.2 ps was the high end.

The fix is a repair aim that the release must keep, rather than a
placement that happens to give it. H-L3 raised the global-route repair aim
to 70 ps and routed at +84.5 ps, H-L4 repaired at the tree to 50 ps and at
global route to 60 ps and routed at +77.3 ps. The flow keeps H-L3's single
change. The table compares release 2.0 with H-L6.

==============================  ============  ============
Figure (flow)                   Release 2.0   H-L6
==============================  ============  ============
Setup after the tree            +38.1 ps      +5.6 ps
Setup at global route           +56.9 ps      +81.6 ps
Setup routed                    +65.2 ps      +85.4 ps
Hold routed                     +10.7 ps      +9.8 ps
Cells in the layout             56,140        57,605
==============================  ============  ============

3 Spare islands and decap
=========================

The flow planned 44 islands in H-L6 (46 in H-L1 to H-L5). The island
table (``runs/spare_islands.rst``, written by ``make spare-table``) gives
each island. The floorplan check of the final layout printed::

    pass  spare islands                      44 islands, 44 with the full mix
    pass  spare reach                        0 registers beyond 30 um, worst 25.5 um
    pass  spare area                         127.7 um2 of 8582 um2, 1.49% (limit 2%)

Decap went into 38,062 gaps with 8,088.8 um2, 93.3% of the 8,668.3 um2 of
free row area, and plain fillers took the other 579.6 um2. 128 decap
cells beside the islands were replaced by plain fill. Detailed routing
ended with no marker in every run.

The reach check was seen failing once on a planted fault. With the island
that alone reaches the most registers removed from a copy of the placed
layout of a trial placement just before H-L1 (island 31, the only reach
of 91 registers), it printed::

    FAIL  spare reach                        93 registers beyond 30 um, worst 42.4 um

The fault is in the sign-off configuration as ``spare_island_removed``.

4 Checks of the final netlist
=============================

On the release layout (run H-S3) sign-off's equivalence check passed,
comparing the final netlist with the spares in against the RTL with
``scan_en`` at 0, and so did the project's scan check of all 16 chains
with the 44 spare flops in them, the shift simulation of every chain and
the four-state simulation of the final netlist.

5 What was not run
==================

No run measured the flow's slack spread at a fixed thread count beyond
the two starts above. H-L3 and H-L4 are the only repair aims tried.
