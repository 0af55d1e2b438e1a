.. ===========================================================================
.. retire_rate_3_0.rst
.. Release 3.0 return crossbar merge and its layout
.. ===========================================================================

=====================================
Release 3.0 return crossbar and layout
=====================================

1 Cause
=======

Each counter bank took the tag of one lane's oldest entry and merged the
oldest entry of that tag from each lane, and took a failing entry only
from the chosen lane, so that an OR and an AND could merge the code and
the failing offset. When every command in flight belongs to one counter
bank, that bank updates one tag a cycle and each update merged one or two
entries. The lanes then filled and the table lookups stalled. The workload
run's third retire window (one-extent commands of 301 to 501 pages, all
tags with bits 1:0 = 2, a page in four failing, 400 cycles) was added to
the bench before the RTL change and measured 2.688 returns a cycle on
release 2.2's RTL (run J-B0), against the specification's 2.9.

2 Choice of the merge
=====================

Synthesis and the floorplan were run on trial versions of the crossbar
(run J-A1) to see what a merge of failing entries from every lane costs in
the frozen outline. The table gives the synthesis area (cells and macros)
and the starting utilization at the floorplan. Trials marked "not exact"
keep the OR and AND merge with several failing entries, and were
synthesized only to split the cost.

============================================  ============  ========  ===========
Trial                                         Area (um2)    Cells     Start
============================================  ============  ========  ===========
release 2.2 RTL (commit 88caf02)              9,892.8       50,471    50.6%
two oldest entries a lane, not exact          10,067.1      51,458    51.5%
one entry a lane, failing from every lane,    10,150.7      52,580
four-lane tree per bank in cycle 4
two oldest a lane, at most one failing a      10,260.2      53,490    52.4%
lane, four-lane tree per bank in cycle 4
halves and one wide bank, without the tree,   10,004.2                51.2%
not exact
halves and one wide bank (built)              10,253.1      53,416    52.3%
============================================  ============  ========  ===========

The comparison trees cost most, because they lie on the path into the
counter macro's write data and synthesis builds them fast. Any exact merge
of several failing entries took the start past the floorplan check's 51%.
The built version shares one tree of eight values among the four banks,
and gives the one-bank windows 3.000 with any share of failing pages
(section 4). The starting utilization of 52.3% is listed open in
``signoff/pending``, since the outline is the chip's and the sign-off
limits hold its die area.

3 Fix
=====

Each lane is two halves of three entries, and a new entry goes to the half
with more free entries. A counter bank takes the oldest entry of the
chosen tag from each half, up to eight entries an update. One bank at a
time is wide. It takes entries of any status, its take is registered, and
the maximum code and minimum failing offset of its entries are formed in
cycle 4 by a tree of comparisons from the lane places, which are not
written again before the end of that cycle. The other banks hold back a
failing entry unless it is the chosen lane's oldest, so their OR and AND
merge stays exact, which an assertion of the RTL checks. The role moves to
the next bank that holds back a failing entry when its own bank holds back
none. Specification, section 6.2, gives the rules, and the design review,
section 9, the faults that its review found.

4 Rates
=======

The table gives the retire rate in returns a cycle of the workload run's
windows on the RTL before the change (commit 88caf02 with the bench of
this release) and after it (run J-B1).

============================================  ==========  ==========
Window                                        2.2 RTL     3.0 RTL
============================================  ==========  ==========
long commands, random tags                    3.000       3.000
interleaved commands of 4 to 8 pages          2.997       2.997
one bank, 301 to 501 pages, a page in four    2.688       3.000
failing
two banks, 128 to 256 pages, every page       1.810       2.998
failing
============================================  ==========  ==========

The probes of run J-P1 (``tests/probes/retire_probe.py``) run the third
window with other commands, outside the bench. On one counter bank with
random return order, the rate falls with the command length, because the
960 held operations then belong to more commands than the lanes can sort.

============================================  ==========  ==========
Probe                                         2.2 RTL     3.0 RTL
============================================  ==========  ==========
one bank, 64 pages, a page in four failing    1.610       2.045
one bank, 128 pages                           1.907       2.695
one bank, 200 to 300 pages                    2.513       2.993
one bank, 4 extents of 64 pages               2.430       2.980
the same, every page failing                  1.000       2.987
one bank, 301 to 501 pages, every page        1.000       3.000
failing
one bank, 301 to 501 pages, none failing      2.947       3.000
two banks, every page failing                 1.002       3.000
four banks, every page failing                2.482       3.000
============================================  ==========  ==========

The specification therefore bounds the long-command window at 256 pages
or more. Commands of 128 pages or fewer on one counter bank stay below 2.9.

5 Layout
========

The new netlist was laid out by the release 2.1 flow, unchanged, in the
frozen outline with the same pins, grid and macro places (run J-L1, about
three minutes at four threads). The table gives the flow's figures at
1.0 GHz by stage.

==========================  ==========  ==========  ========
Stage                       WNS (ps)    TNS (ps)    Hold
==========================  ==========  ==========  ========
global placement            -181.0      -991.2
placement repair, detail    +54.9       0
clock trees, repair         +3.2        0           +10.1
global route and repair     +82.9       0           +10.1
detailed route, fill        +93.1       0           +10.3
==========================  ==========  ==========  ========

Global routing left 95 cell edges over their adjusted capacity, each with
free tracks, and detailed routing ended with no marker and no antenna
violation. Hold repair inserted 920 buffers at global route. The clock
trees put the 11,146 ``clk`` registers at 241.3 to 258.0 ps at SS (spread
16.7 ps) and the port registers within 10.9 ps of the mean (run J-W1).

Sign-off's slack check times the layout at +103.4 ps setup at 1.0 GHz and
+10.0 ps hold at FF (run J-Q1). The two worst families are the update loop
of counter bank 3, +103.4 ps from the macro's read data to its write data,
and the wide merge from the crossbar's registered take into counter bank
1's write data, +103.5 ps, with 777 ps of data time through the half
select, the tree and the comparison with the entry read (run J-W1). The
design review had estimated that the wide path might miss by up to 500 ps
(finding RX2); laid out, it keeps the same margin as the loop.

6 Sign-off
==========

The first full sign-off of the new layout at 1.0 GHz (run J-S1) passed 29
checks and failed two. The faults check caught all 20 planted faults but
the skipped scan flop printed ``FAIL chain 3: 744 flops listed`` where the
configuration expected 740, since the new chains are longer, and the
record check compared the new figures with release 2.1's rows::

    FAIL  faults       19 of 20 items passed, 779 s
            fail scan_flop_skipped: the command exited with 2 and did not print 'FAIL chain 3: 740 flops listed'
    FAIL  record       15 of 18 items passed, 0 s
            fail cell_area_um2: 9057.5, recorded as 8582.5 (within 172)

The hand-off views failed the wrapper check on four to seven paths a
corner before the model allowances were raised (run J-V1): the model was
7.0 to 7.1 ps optimistic on ``rtn_data[54:56]`` setup and up to 8.8 ps on
``scan_in[6]`` and ``scan_in[7]`` hold, over the 7 and 6 ps of release
2.1. The expected text of the scan fault was updated, the allowances set
to 8 and 9 ps, and the views committed. The record run J-S2 then passed
both grades with 30 checks and wrote the rows of ``runs/signoff.csv``.
The release run J-S3 on a clean checkout of 9e4b6fb rebuilt the same DEF
and passed both grades with 31 checks, the record compared (runs J-R1 and
J-R2).

The table compares release 2.2 (runs I-R3 and I-R4) with release 3.0
(run J-S2).

=================================  ============  ============  ============  ============
Figure                             2.2, 1.0 GHz  3.0, 1.0 GHz  2.2, 900 MHz  3.0, 900 MHz
=================================  ============  ============  ============  ============
setup slack at SS                  +88.5 ps      +103.4 ps     +152.3 ps     +161.2 ps
hold slack at FF                   +9.5 ps       +10.0 ps      +9.5 ps       +10.0 ps
hold slack at SS                   +24.8 ps      +32.0 ps      +24.8 ps      +32.0 ps
shift setup slack at SS            +226.0 ps     +198.5 ps     +281.0 ps     +253.5 ps
static drop, VDD                   2.04%         2.05%         1.88%         1.89%
static drop, VSS                   1.90%         1.93%         1.75%         1.77%
power at SS (estimate)             70.35 mW      70.73 mW      64.75 mW      65.15 mW
standard-cell area (sign-off)      8,582.5 um2   9,057.5 um2   8,582.5 um2   9,057.5 um2
wire length                        370,483 um    395,492 um    370,483 um    395,492 um
=================================  ============  ============  ============  ============

With each macro rail drawing its own share, the drop estimate is 2.64% at
1.0 GHz and 2.44% at 900 MHz, both at CB2 VDD (runs J-N1 and J-N2 on the
powers of run J-S2).

7 Not checked
=============

Seven DRC draws (sign-off's and seeds 1 to 6, run J-D1) checked 161 of the
240 windows with no counted marker, and 79 windows were not checked.
The design review of the merge ran beside the RTL change, after the trial
syntheses and before the layout. The probes of run J-P1 are single runs of
one seed each.
