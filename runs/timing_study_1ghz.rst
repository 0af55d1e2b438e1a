.. ===========================================================================
.. timing_study_1ghz.rst
.. Paths of the 1.0 GHz grade and their fixes
.. ===========================================================================

=================================
Timing study of the 1.0 GHz grade
=================================

Release 2.0 runs the core clock at 1.0 GHz as well as at 900 MHz on one
layout. Before the flow was changed, the design with the channel pause in
its RTL was synthesized and placed at the 1.0 GHz constraints with the
release 1.1 flow, and the failing paths were grouped into families. This
record gives those runs, the fix of each family and the trials that were
dropped. The specification derives the budgets and states the fixes
(section 15).

1 Runs
======

Each run used four threads. The worst slack at placement is that of
``scripts/worst_paths.tcl`` with ``WORST_SPEF=placement``, which times the
placed DEF at SS with the placement's wire estimate and ideal clocks. The
figure after the tree is the flow's own, after its repair. The routed
figures of runs G-S0 and G-S1 come from sign-off's slack check
(``signoff run ... --only slack,electrical``, with ``clocks`` as well in
G-S0), at 1.0 GHz.

======  =============================  ==========  ==========  ==========  ===========================================
Run     Netlist and flow               Placement   After tree  Routed      Outcome
======  =============================  ==========  ==========  ==========  ===========================================
G-W0    release 1.1's placement,       -31.3 ps                            the same family was the worst at 900 MHz
        timed again at 900 MHz
G-P0    1.0 GHz synthesis, 1.1 flow    -7.2 ps     +17.0 ps    +31.9 ps    the floorplan sized the core from the new
                                                               (sign-off)  netlist: 292.68 x 73.17 um, not the frozen
                                                                           outline; discarded
G-P1    as G-P0, frozen outline        -93.7 ps    +8.5 ps     +29.2 ps    sign-off setup +29.2 ps, hold +10.6 ps,
                                                               (G-S0)      port registers within 19.9 ps of the mean
G-P2    generation registered with     not run                             51,066 cells, 10,047.6 um2; starting
        the identifier (RTL trial)                                         utilization 51.4%, floorplan check fails
G-P3    as G-P1, setup repair at       +47.1 ps    +38.1 ps    +65.1 ps    sign-off setup +65.1 ps, hold +11.0 ps;
        placement                                              (G-S1)      the release flow
======  =============================  ==========  ==========  ==========  ===========================================

Run G-P0 showed that the floorplan script sized the core from the netlist's
cell area at 50% utilization. With the 1.0 GHz netlist the rounded height
came out one row taller, so the die moved. The floorplan now holds the
frozen outline of 270 rows by 5,400 sites (291.60 x 72.90 um) and reports
the starting utilization of the netlist in it: 50.3% for the 1.0 GHz
netlist, against 50.0% for release 1.1's.

Synthesis at 1.0 GHz gave 49,324 cells with the ten macros (release 1.1 at
900 MHz: 48,089),
with an area of 9,825.2 um2 against 9,767.2. It mapped 5,553 cells to LVT
against 4,128, and none to SLVT. The synthesis report's estimate met the
1.0 GHz clock with 3 ps to spare.

2 Families at placement
=======================

The table gives the worst path of each family at detailed placement, with
its data delay, for release 1.1's placement at 900 MHz and the 1.0 GHz
netlist before and after the fix. Families that did not reach the 14 worst
of a run are marked with a dash.

=====================================  ==================  ==================  ==================
Family, start to end                   G-W0 (900 MHz)      G-P1 (1.0 GHz)      G-P3 (1.0 GHz)
=====================================  ==================  ==================  ==================
sub-operation bank to channel queues   -31.3 ps, 1,054 ps  -93.7 ps, 1,006 ps  +84.0 ps, 828 ps
``rtn_`` port to return port count     +71.7 ps, 410 ps    +14.4 ps, 410 ps    +75.2 ps, 350 ps
free identifier search                 +74.2 ps, 981 ps    +42.3 ps, 892 ps    +52.8 ps, 892 ps
return crossbar to counter bank        +99.1 ps, 938 ps    +48.8 ps, 878 ps    +56.4 ps, 871 ps
counter update loop                    +121.6 ps, 901 ps   +58.5 ps, 854 ps    +72.2 ps, 862 ps
pause bits to channel queues           none                +63.9 ps, 873 ps    +107.0 ps, 819 ps
``cpl_ready`` to completion queue      +132.5 ps, 405 ps   +66.7 ps, 410 ps    +92.5 ps, 384 ps
range walker                           +141.5 ps, 904 ps   -                   +47.1 ps, 887 ps
=====================================  ==================  ==================  ==================

The failing family of G-P1 runs from the held identifier of sub-operation
bank 1 through the 256-entry generation read, the bank select of the issue
stage and the queue write select into ``wdata_in[12]`` of QM0::

    g_subop_bank[1].u_subop_bank.alloc_id[0]$_DFFE_PP_/QN    71.7
    rebuffer1427/Y (BUFx3_ASAP7_75t_L), fanout 28            311.4
    _058660_/Y (AO21x2_ASAP7_75t_L)                          650.5
    rebuffer3703/Y (INVx2_ASAP7_75t_SL), 28.1 fF             942.8
    u_channel_queues...u_queue_ram.u_macro/wdata_in[12]     1005.7  slew 162.3
    slack (VIOLATED)                                         -93.7

Of its data delay, 121.5 ps is wire, on 438 um of hops between cells
whose end points lie 3 um apart, and the last net alone costs 62.9 ps.
The release 1.1 flow repaired setup only after the clock trees, so these
drivers stayed small through placement. The same path was the worst of
release 1.1's placement at 900 MHz, 31.3 ps short, and the repair after
the tree closed it there too.

3 Fixes
=======

Setup repair at placement (run G-P3) sizes and buffers the long nets of
this family before the clock trees, while the cells can still move. It
took the family to +84.0 ps at placement and the routed layout from
+29.2 ps to +65.1 ps at sign-off, with the cell area after placement
unchanged at 11,082 um2. The port families gained as well, because the
repair sized their input and output buffers.

Run G-P2 tried to take the generation read out of the issue cycle. The
generation of the held identifier was registered beside it, read by the
search from the found identifier's group, with an assertion that the
register always equals the generation of the held identifier. The bench
passed all twelve runs, and the assertion fired on a planted wrong read.
Synthesis gave 1,742 more cells, and the starting utilization of 51.4%
failed the floorplan check's 50 +/- 1%. The change was dropped, because
the placement repair fixed the family without cells and without a change
of the RTL.

No change of the pipeline, the update loop or the latency was needed.
The other families were closed by synthesis at 1.0 GHz, which took 40 to
130 ps off the data delay of the register paths, and by the repair after
the tree, which uses LVT and SLVT cells.

4 Not covered
=============

The placement figures use ideal clocks, so they leave out the skew that
the tree brings. The G-P0 layout was not timed at placement with this
script at the frozen outline. Run G-P2 stopped at the floorplan check and
was not placed, so its timing gain is not known.
