.. ===========================================================================
.. ir_grid_1_1.rst
.. Supply grid of release 1.1: drop breakdown, trials and result
.. ===========================================================================

================================================
Supply grid of release 1.1 fed at the strap ends
================================================

Release 1.0 met the 3% static drop limit only with its M7 supply pins held
at the supply over their whole length. A chip whose stack ends at M7 joins
the straps only at the block's north and south edges, and fed there the
block dropped 3.97% on VDD and 3.82% on VSS (run D-P1, ``ir_strap_ends.rst``).
This record splits that drop, gives the grid trials that led to the
release 1.1 grid, and the result on its layout.

1 Method
========

``make ir-breakdown`` (``scripts/ir_breakdown.py``, ``scripts/ir_solve.tcl``)
solves each rail as sign-off's drop check does: the same solver (OpenROAD's
``analyze_power_grid``, one thread a run), the kit's layer resistances
taken from the platform's ``setRC.tcl`` (wires in Ohm a square, cuts in
Ohm a cut), the instance powers of a sign-off power run with the stated
macro power added, and one feed square of the strap's width at each M7
strap end, 28 nm inside the edge (``scripts/strap_end_sources.py``). On
release 1.0's final layout it gave 25.01 mV on VDD and 24.06 mV on VSS at
CB2, as sign-off's run D-P1 did, with the same 597,533 resistors.

The drop at a pin is a sum of resistance times current over the
resistors. Scaling one layer's resistance by 1 + e changes it by e times
that layer's share, to first order, so each layer is solved again at
1.1 and 0.9 times its resistance, and its share is the difference over
0.2. The shares of the 13 layers add up to the drop (25.03 mV against
25.01 mV at CB2). The layout tool's own solver was tried first and gave
the macros 9.4 mV more drop than sign-off, with 182,462 resistors; its
figures were not used.

``make ir-grid-trial`` builds the grid of ``flow/pdn.tcl``, with any
setting given on the command line, on the floorplan as the floorplan stage
does, splices it into the final layout (``scripts/splice_grid.py``) and
solves both rails. The trial of the unchanged grid gave 25.01 mV, the
layout's own figure.

2 Where release 1.0 drops
=========================

Run E-B1, release 1.0's final layout with the instance powers of its
strap-end probe (64.1 mW). The macros draw 53.2 mW of it: a counter bank
or queue macro 6.5 mW on 8.36 by 28 or 33.6 um, a sub-operation macro
3.6 mW. Shares in mV, at the worst pin of each macro and for the mean of
the cell pins in the middle fifth of the height (29.2 to 43.7 um):

=====  ======  ======  ======  ======  ======  ======  ======  ============
Layer  CB0     CB1     CB2     CB3     QM0     QM1     SB1     Middle, mean
=====  ======  ======  ======  ======  ======  ======  ======  ============
M7     10.13   11.95   12.06   9.98    7.87    7.82    8.78    7.51
V6     0.44    0.53    0.53    0.43    0.30    0.33    0.33    0.15
M6     3.79    3.43    4.10    3.12    4.77    3.90    1.32    0.04
V5     1.01    0.74    1.01    0.73    0.83    0.61    0.40    0.16
M5     3.00    2.55    3.12    2.42    2.03    1.69    1.52    1.45
V4     2.11    1.48    2.15    1.44    1.03    0.72    0.45    0.21
M4     1.86    2.35    1.98    2.21    1.02    1.09    0.78    0.22
M1-V3  0.03    0.05    0.07    0.07    0.30    0.18    0.08    0.05
Total  22.37   23.08   25.03   20.40   18.15   16.30   13.66   9.77
=====  ======  ======  ======  ======  ======  ======  ======  ============

VSS splits alike (24.08 mV at CB2: M7 11.28, M6 3.86, M5 3.09, V4 2.11,
M4 2.09, V5 1.03, V6 0.57). By height, the worst and the mean drop of the
pins in five bands on VDD were:

============  ==========  =========
Band (um)     Worst (mV)  Mean (mV)
============  ==========  =========
0 to 14.6     25.01       4.71
14.6 to 29.2  18.14       9.29
29.2 to 43.7  16.19       9.76
43.7 to 58.3  11.43       6.88
58.3 to 72.9  6.18        2.56
============  ==========  =========

.. image:: ../doc/ir_drop_1_0.png
   :width: 100%

The picture shows the worst VDD drop in each square micron, each macro
filled with its own drop; the bar runs from zero to 1.5 times the limit,
which is marked (``make ir-breakdown`` writes it as
``build/ir/breakdown/VDD_drop_map.png``).

Half the drop at the counter banks is along the M7 straps: release 1.0
had one pair over each 8.36 um macro, and the macros' 10.3 mA came along
them from both edges; 8.8 mA of VDD current still crossed the middle of
the height on M7 (2.7 mA on M5), most of it on its way from the north
feeds down to the macros. The rest at the macros is M6 carrying current
sideways from the neighbouring M7 straps into the macro grid (3.1 to
4.8 mV), and the macro grid itself: two pairs of 0.12 um M5 straps, their
V4 cuts into the macro's M4 rails, and the rails (together 6 to 8 mV). In
the middle of the height the drop is almost all M7 (7.5 of 9.8 mV), so
the straps over the logic matter much less than those over the macros.

3 Trials
========

Each trial rebuilt the grid on release 1.0's floorplan and was solved on
its final layout with E-B1's powers (T0 to T14), or on the first release
1.1 layout with its powers (T15 to T18). Worst drop on VDD; shares of the
tracks counted by whole tracks.

=====  ==================================================  =====  =====  =====
Trial  Change                                              mV     M6 %   M7 %
=====  ==================================================  =====  =====  =====
T0     none                                                25.01  14.8   20.3
T1     M5 over macros 1.35 um apart (0.12 um)              21.07  14.8   20.3
T2     three M7 pairs over each macro, cut at its top      19.54  14.8   32.9
T3     T1 and T2                                           15.54  14.8   32.9
T4     T3 and M6 over the macros 2.848 um apart            12.32  29.6   33.5
T5     T6 and M6 at a 0.19 share                           11.64  18.3   29.9
T6     M5 1.35 um, M7 2.368 um over the columns, full      12.91  14.8   29.9
       height
T7     T5 with M7 2.752 um over the columns                12.76  18.3   27.5
T8     M5 1.2 um, M7 2.752 um over the columns             13.55  14.8   27.5
T9     T8 with M7 3.328 um over the columns                14.98  14.8   25.1
T10    T8 with M7 8.704 um over the logic                  14.29  14.8   22.6
T11    T9 with 0.216 um M5 straps                          13.72  14.8   25.1
T12    T10 with 0.216 um M5 straps                         12.83  14.8   22.6
T13    T12 with M7 9.984 um over the logic                 12.92  14.8   22.1
T14    T12 as the grid script's defaults                   12.83  14.8   22.6
T15    uniform M7 pairs at a 0.29 share, 0.408 um M5       14.53  14.8   27.7
T16    T17 with M7 4.672 um over the columns               16.36  14.8   18.0
T17    T12 with 0.408 um M5 straps                         13.19  14.8   22.6
T18    T12 with the M5 pairs spread evenly                 13.74  14.8   22.6
=====  ==================================================  =====  =====  =====

T2 and T4 break the share limits, T5 and T6 come within 0.1 point of the
M7 limit. Raising the M6 share to 18.3% bought 1.3 mV (T5 against T6) and
was left out, since M6 carries the routes across the strip. The straps
over the logic matter little (T10, T13). T14 was the plan that went to
review; T17, with the review's findings, became the release 1.1 grid, and
its M5 pairs were then placed per macro orientation (section 4).

Run E-B2 split T14's drop as E-B1 did: 12.83 mV at CB1, of which M7 7.52,
M4 1.84, M6 1.26, M5 1.25, V6 0.47, V5 0.31, V4 0.15; in the middle of the
height 6.98 mV, 5.13 of it on M7. 6.8 mA crossed the middle of the height
on M7.

4 Release 1.1 layout
====================

Runs E-L1 to E-L3 built the layout from the floorplan with the grid of
each step, on release 1.0's netlist (``make final``), and sign-off's
``slack,electrical`` and ``power,ir`` checks judged each (``--only``, with
the strap-end feed points of ``signoff/winch_csa.feeds.toml``).

=====  ============================================  =======  ======  ======  ========================
Run    Grid                                          Setup    Hold    Drop    Global route
                                                     (ps)     (ps)    VDD
=====  ============================================  =======  ======  ======  ========================
E-L1   T14: 0.216 um M5 pairs from 0.9 um            +28.4    +10.1   2.18%   1 edge over after repair
E-L2   0.408 um M5 pairs spread evenly, one grid     +12.6    +9.1    1.87%   none after repair
E-L3   0.408 um M5 pairs, one grid per orientation   +25.4    +10.9   1.88%   2 edges over by 1 track
=====  ============================================  =======  ======  ======  ========================

Every run ended detailed routing with no marker. The worst setup path of
each is release 1.0's: the return port's skid count, from ``rtn_data``
through four full adders (``worst_paths.rst``). Its slack moved with the
placement rather than with the grid: in E-L2 the same path met by
+12.6 ps, with 47 ps between the port's reference register and the
capture register. The hold minimum at FF is a sub-operation bank
register pair, held at the repair's 10 ps margin. In E-L3's global route,
two gcell edges in the logic north of the CB3 and SB2 column (x 180 um,
y 61 to 63 um) exceeded the adjusted capacity by one track each, with free
tracks left; the detailed route cleared them.

The detailed route of E-L3 (as rebuilt by run E-S2) put this much signal
wire on each layer, against release 1.0's (run D-S2), in um:

=====  ===========  ===========
Layer  Release 1.0  Release 1.1
=====  ===========  ===========
M2     59,998       59,914
M3     96,303       98,232
M4     83,645       84,488
M5     48,820       47,485
M6     65,005       63,530
M7     13,269       14,186
=====  ===========  ===========

The router found room on M7 for 7% more wire despite the denser straps,
and used less M5 and M6. The global route's congestion was judged from
its overflow report, which covers all layers together; no map of M6 and
M7 alone was drawn.

E-L3 is release 1.1's layout. Sign-off measured 1.883% (11.9 mV) on VDD at
CB1 and 1.750% (11.0 mV) on VSS at CB2, at 63.9 mW. The floorplan check
measured 14.8% of the M6 and 22.6% of the M7 tracks, and six M5 pairs
over every macro, 0.900 um inside its pin edge at the nearest.

Run E-B3 split E-L3's drop (``make ir-breakdown`` with run E-L3's
powers), in mV, against release 1.0's E-B1 at the same macro:

=====  ===========  ===========  ==============  ==============
Layer  CB1, 1.0     CB1, 1.1     Middle, 1.0     Middle, 1.1
=====  ===========  ===========  ==============  ==============
M7     11.95        7.11         7.51            4.91
V6     0.53         0.53         0.15            0.22
M6     3.43         1.06         0.04            0.05
V5     0.74         0.18         0.16            0.08
M5     2.55         0.94         1.45            0.92
V4     1.48         0.30         0.21            0.09
M4     2.35         1.71         0.22            0.31
M1-V3  0.05         0.04         0.05            0.06
Total  23.08        11.87        9.77            6.63
=====  ===========  ===========  ==============  ==============

On VSS the worst is 11.04 mV at CB2 (M7 6.38, M4 1.66, M6 1.04, M5 0.91).
M7 still carries most of the drop, now from the feed at the south edge up
the dense pairs over each macro column; the joins into the macros (V4 to
V6, and M6 sideways) fell from 6.2 to 2.1 mV. The M4 rails inside the
macros, which the grid cannot change, are the largest share left below
M7.

.. image:: ../doc/ir_drop_1_1.png
   :width: 100%

The picture is E-B3's VDD drop map, on the same scale as release 1.0's
above.

Probes on E-L3, with sign-off's powers of run E-L3:

=====  ========================================================  =========  =========
Run    Feed                                                      VDD        VSS
=====  ========================================================  =========  =========
E-P2   the M7 pins held over their whole length                  0.34%      0.34%
E-P1   the strap ends, without the 30 south ends over macros     7.67%      7.50%
=====  ========================================================  =========  =========

``make ir-pins-fed`` gives E-P2 and ``make ir-south-missing`` E-P1. E-P1
shows that the block needs the chip's joints at the south ends over the
macro columns (48.3 mV at CB1 without them); the integration notes ask
for a joint at every strap end.

Run E-N1 checked the solver's model of the macros, which ties each
macro's supply rails into one node (design review, G3). A reduced network
of M4 to M7, built from the solver's own segment list of run E-L2, with
the kit's resistances, cut classes counted as the solver counts them, and
the logic current entered at each via stack, matched the solver within
2% on every segment above 0.1 mA. With each rail drawing its own share of
its macro's current, spread along the rail, and the result scaled by the
solver's ratio for that macro, the worst rail was 15.1 mV (2.39%) on VSS
at CB2 and 14.7 mV (2.34%) on VDD at CB1, against the solver's 10.9 and
11.8 mV; every macro stayed under the 15.8 mV aim. E-L2's flipped macros
CB0, CB2 and QM0 had five VSS straps where E-L3 has six. The estimate
assumes an even share for each rail; a macro whose current gathers under
its upper rails could drop more. The same network on E-L1's grid gave
17.3 mV at CB1.

5 Per-rail estimate on release 1.1
==================================

E-N1 was made on E-L2 with a script that was never kept. Run E-N2 repeats
it on release 1.1's layout with ``make ir-rail-estimate``
(``scripts/ir_rail_estimate.py``), with ``IR_POWER`` set to run E-S2's
instance powers and ``RAIL_DIR`` to a folder of its own. The target first
solves both nets at the strap ends as ``make ir-breakdown`` does, without
the split, and keeps the solver's segment list. The script then rebuilds
M4 to M7 of each net from that list: wires from the DEF's strap widths and
the macros' M4 pins with the kit's sheet resistances, and vias from the
DEF's arrays, a bar cut of a cut class counted as that class's cuts. The
logic current enters at each via stack from M3. The solver lists currents
without direction, and 584 VDD stacks (619 VSS) feed the grid from the
cell rails near the macros, so each stack takes the direction that
balances the strap node above it.

With each macro's rails tied at the node nearest its centre, as the
solver ties them, the network is checked against the solver. The table
gives the share of the solver's segments within 2% and 5%, and the worst
difference, by the segments' current.

=========  ===  =====  =========  =========  ======
Segments   Net  Count  Within 2%  Within 5%  Worst
above
=========  ===  =====  =========  =========  ======
0.1 mA     VDD  6,389  94.9%      98.5%      28.4%
0.3 mA     VDD  1,936  97.8%      99.6%      7.8%
1.0 mA     VDD  221    97.7%      100%       2.6%
0.1 mA     VSS  6,378  99.1%      99.6%      23.2%
0.3 mA     VSS  1,638  98.8%      99.8%      6.4%
1.0 mA     VSS  194    100%       100%       1.8%
=========  ===  =====  =========  =========  ======

The tied drop of every macro is within 0.4% of the solver's. The worst
differences lie on the lowest M6 straps (y 2.8 and 3.2 um) in the logic
between the macro columns, on segments of 0.1 to 0.2 mA, where the logic
current decides the flow. After the balance the network still draws
0.55 mA more than the solver on VDD (17.50 mA of logic against 16.95), so
a few stacks keep the wrong direction. E-N2 therefore does not reach
E-N1's 2% on every segment above 0.1 mA. The script holds every segment
above 1 mA within 3% and every tied macro drop within 1% of the solver's,
and scales each macro's per-rail result by the solver's ratio for it.

Each rail then draws an even share of its macro's current, spread along
its length in 0.1 um pieces. The table gives the worst rail of each macro,
against the solver's tied figure, in mV.

=====  =====  ==========  ==========  ==========  ==========  =============
Macro  Rails  VDD rail    VDD solver  VSS rail    VSS solver  Worst rail at
              (mV)        (mV)        (mV)        (mV)        (y um)
=====  =====  ==========  ==========  ==========  ==========  =============
CB0    18/19  13.43       10.11       13.51       9.97        23.9, 27.7
CB1    18/19  15.02       11.86       15.12       10.56       23.9, 27.7
CB2    18/19  15.26       11.26       14.81       11.03       23.9, 27.7
CB3    18/19  13.61       10.67       13.35       9.49        23.9, 27.7
QM0    44/44  12.27       8.46        12.12       8.31        28.8, 28.5
QM1    44/44  12.59       8.94        12.31       8.12        28.8, 28.5
SB0    55/55  10.49       6.73        10.37       6.18        31.9, 41.5
SB1    55/55  11.08       7.32        10.95       6.64        41.9, 41.5
SB2    55/55  10.87       7.01        10.74       6.73        28.8, 41.5
SB3    55/55  10.73       6.70        10.56       6.42        31.2, 41.5
=====  =====  ==========  ==========  ==========  ==========  =============

The worst rail is 15.26 mV (2.42%) on VDD at CB2, and on VSS 15.12 mV
(2.40%) at CB1, against E-N1's 15.1 mV (2.39%, CB2 VSS) on E-L2. Every
rail stays under the 3% limit (18.9 mV) by 3.6 mV and under the 15.8 mV
aim. The worst rails lie in the upper part of each macro, which the
solver's tie feeds through the rails nearest the south feed. CB2's VSS
rail fell to 14.81 mV, since E-L3's flipped macros have their sixth VSS
strap.

The check was seen to fail on two bad inputs, with exit status 1. With
the macro powers of the solve doubled, so that no calibration can match:

::

    FAIL VDD calibration: a segment above 1.00 mA differs from the solver by 98.85%, more than 3.0%
    FAIL VDD CB0 tied drop 19.80 mV against the solver's 10.11 mV
    ir_rail_estimate: FAIL

With the segments of one VSS rail of CB1 (y 13.92 um) taken out of the
solver's list:

::

    ir_rail_estimate: FAIL CB1 VSS rail at y 13.920 um has no node of the solver

The estimate still assumes an even share for each rail; a macro whose
current gathers under some rails could drop more. M1 to M3 are not in the
network, and no solve with the rails apart was made by the sign-off
solver itself. The figures rest on the macros' typical-only views and the
assumed macro power, and are estimates.
