.. ===========================================================================
.. drc_coverage_2_0.rst
.. DRC of the release 2.0 layout over the die
.. ===========================================================================

==========================================
DRC of the release 2.0 layout over the die
==========================================

Sign-off's drc check runs the kit's KLayout deck on 48 of the die's 240
windows (30 columns by 8 rows of 9.72 by 9.12 um), weighted towards
windows with many signal wires, and ``--seed`` draws others. Run G-D1 ran
the check on the release 2.0 layout (``build/final/winch_csa.def``, MD5
prefix 4d546de36dd7af4e, and its GDS) with the 1.0 GHz configuration, for
the default draw and for 16 seeds, each with its own output folder::

    signoff run signoff/winch_csa_1ghz.toml --only drc --seed N -j 4 --out DIR

Seed 1 was run first, and the other 15 were chosen from 204 screened
seeds (section 2). Run G-D2 drew thirteen more seeds, after which 237 of
the 240 windows were checked (section 6). Draws ran two at a time, or one beside four screened
seeds, and the drc check took 9.5 to 14.8 minutes a draw.

1 Result
========

The 17 draws checked 221 of the 240 windows (92.1%). Every draw passed
the drc check with no marker that sign-off counts (``drc_violations`` 0),
and every draw found the GDS equal to the database in wires, vias, pins
and cells. The table gives each draw in the order run: the counted
markers, the stock-class markers (``drc_stock_markers``) and the number of
rules they lie in, the windows that the draw added to those before it, the
windows checked so far, and the check's own time from its report. Each
run ended ``SIGNOFF PARTIAL``, as every run with ``--only`` does. The
default draw printed::

    PASS  drc          3 of 3 items passed, 571 s
            note: the deck ran on 48 of the die's 240 windows; --seed draws others
            note: 28571 markers lie in 12 rules that stock blocks break too, and are not judged

=======  ======  =======  ============  =====  ===  =======  =======
Seed     Result  Counted  Stock class   Rules  New  Checked  Minutes
=======  ======  =======  ============  =====  ===  =======  =======
default  PASS    0        28,571        12     48   48       9.5
1        PASS    0        27,834        12     37   85       9.5
70       PASS    0        27,369        13     29   114      9.5
36       PASS    0        29,929        12     22   136      10.9
81       PASS    0        27,788        12     18   154      9.5
35       PASS    0        29,323        12     13   167      9.5
84       PASS    0        30,298        12     12   179      11.9
18       PASS    0        29,848        12     9    188      9.6
39       PASS    0        28,744        13     6    194      11.4
154      PASS    0        28,404        13     5    199      12.6
5        PASS    0        26,077        12     4    203      13.3
6        PASS    0        27,671        12     4    207      14.8
23       PASS    0        27,730        12     4    211      14.5
46       PASS    0        26,418        13     3    214      14.6
141      PASS    0        28,432        12     3    217      14.7
17       PASS    0        28,006        12     2    219      12.7
38       PASS    0        28,292        12     2    221      12.3
=======  ======  =======  ============  =====  ===  =======  =======

The map of the windows was made from the 17 draw folders with::

    scripts/drc_windows.py --layout build/final/winch_csa.def \
        --lef build/platform/asap7_m7/lef/fakeregfile_64x64.lef \
        --lef build/platform/asap7_m7/lef/fakeregfile_128x64.lef \
        --lef build/platform/asap7_m7/lef/fakeram7_256x32.lef \
        --draw DIR/drc ...

It shows the die north up: ``#`` checked by at least one draw, ``.``
never checked, ``M`` never checked and more than half covered by a macro.
The window of column c and row r spans x from 9.72 c um and y from 9.12 r
um::

    col   000000000011111111112222222222
          012345678901234567890123456789
    row 7 #############..###############
    row 6 .############################.
    row 5 ##############################
    row 4 ##############################
    row 3 ######.###.########.##########
    row 2 #####M#####M############M#####
    row 1 #####M#########M##M######M####
    row 0 #.#########M######M#######.#.#

2 Choice of seeds
=================

The check writes one GDS for each window of its draw (``window0.gds`` to
``window47.gds`` in its ``drc`` folder) after it has held the GDS to the
database and before it starts the deck. The first deck command
(``window0.log.cmd``) appears when every window file has been written.
Each screened seed was run with ``-j 1`` and stopped as soon as that file
appeared, 87 to 145 s into the run, about a sixth of a full draw. Its
windows were read from the cut GDS files, and the GDS files and layout
views were then deleted to save disk space. No screened seed counts as a
draw.

Seeds 2 to 205 were screened, 204 in all, after the default draw and
seed 1 had run in full. Each further full run took the screened seed that
added the most windows to the draws already run or running. Each of the
15 seeds run in full after screening checked exactly the windows that its
screen had found. Together the screened seeds drew 237 of the 240
windows, and no screened seed drew windows 18,0, 26,0 and 29,6. Seeds 2
to 9 were screened twice, because the first reading of their windows used
the method that section 3 replaces.

3 Finding a draw's windows
==========================

A window GDS holds every shape that touches the window or its 0.6 um
margin, whole, and the nearest tap cell. ``scripts/drc_windows.py`` now
takes the window whose margin the fewest of these shapes miss. On the 48
files of the default draw the best window missed 0 to 1,507 shapes (the
tap cell and shapes at the edge of the margin) and the next best 3,069 or
more. The script fails when two windows fit a file equally, when two
files fall in one window, or when a marker in the draw's
``violations.txt`` touches none of the windows found, because sign-off
keeps only markers that touch their window.

Before this run the script took the middle of the overlap of the layers' boxes. That
overlap shrinks to the tap cell where the tap lies outside the window, on
the layers that only the tap draws. On seed 2 it put 48 files in 47
windows, and on the default draw it put one window in column 9 instead of
8, so that 494 of that draw's 28,571 markers fell outside its windows.
The maps of runs E-D1 and F-D1 were made that way and were not read
again. To see the marker test fail, window 0 of seed 70 was replaced by
window 0 of the default draw in a copy of its folder, and the script
stopped::

    drc_windows: 877 markers of /tmp/drc_fault/violations.txt lie outside the windows found

4 Markers left unjudged
=======================

All markers lay in rules that stock blocks of the kit also break, which
sign-off lists and does not judge. Counted once where draws overlap, the
17 draws found 132,717 such markers in 13 rules:

===============  =========
Rule             Markers
===============  =========
V4.M5.AUX.2      46,509
V6.M7.AUX.2      24,009
V5.M6.AUX.2      20,309
V2.M3.AUX.2      11,686
LIG.S.4-5        11,051
M1.S.4-5         11,038
M4.S.5           4,314
LIG.LISD.S.7     1,928
V0.S.1           1,011
M5.S.5           760
M4.S.3           66
M4.S.4           34
LIG.SDT.S.8      2
===============  =========

Which shapes raise them was not examined in this run.

5 Windows not checked
=====================

Nineteen windows were checked by no draw of run G-D1. Sixteen of them
were drawn by screened seeds that were not run in full, because the time
given to the run was spent first on the seeds that added more windows,
and each of these would have added one or two. Windows 18,0, 26,0 and
29,6 were drawn by none of the 204 screened seeds. The table lists them,
with the share of each window that a macro covers.

======  ===  ================  ==============  ===========  ===============================
Column  Row  x (um)            y (um)          Macro (%)    Screened seeds that draw it
======  ===  ================  ==============  ===========  ===============================
1       0    9.72 to 19.44     0.00 to 9.12    0            8, for example 29, 71, 88
11      0    106.92 to 116.64  0.00 to 9.12    100          86, 187
18      0    174.96 to 184.68  0.00 to 9.12    100          none
26      0    252.72 to 262.44  0.00 to 9.12    0            none
28      0    272.16 to 281.88  0.00 to 9.12    0            55
5       1    48.60 to 58.32    9.12 to 18.24   100          151, 165
15      1    145.80 to 155.52  9.12 to 18.24   87           7, for example 49, 51, 178
18      1    174.96 to 184.68  9.12 to 18.24   100          56, 93, 139
25      1    243.00 to 252.72  9.12 to 18.24   54           4, for example 96, 145, 150
5       2    48.60 to 58.32    18.24 to 27.36  100          4, for example 10, 67, 91
11      2    106.92 to 116.64  18.24 to 27.36  100          173, 204
24      2    233.28 to 243.00  18.24 to 27.36  100          64
6       3    58.32 to 68.04    27.36 to 36.48  12           17, for example 3, 16, 20
10      3    97.20 to 106.92   27.36 to 36.48  44           89
19      3    184.68 to 194.40  27.36 to 36.48  45           104
0       6    0.00 to 9.72      54.72 to 63.84  0            6, for example 15, 64, 112
29      6    281.88 to 291.60  54.72 to 63.84  0            none
13      7    126.36 to 136.08  63.84 to 72.96  0            14, for example 13, 28, 43
14      7    136.08 to 145.80  63.84 to 72.96  0            37, 59, 140
======  ===  ================  ==============  ===========  ===============================

Twelve of the nineteen lie partly or wholly under a macro, three more on
the south edge outside the macro columns, and four on the west, east and
north edges. The draw favours windows with many signal wires, and these
are the windows that it drew least. Because the macros are black boxes to
the deck (their LEF pins only), a window that a macro covers whole holds
only the pins, the grid and the routing over the macro. None of the
nineteen was examined in any other way. Thirteen further draws of the
seeds listed would check the sixteen: seeds 49, 55 and 64, which add two
windows each, and ten seeds that add one.

6 Further draws
===============

Run G-D2 drew the thirteen seeds that section 5 names, two at a time at
``-j 4`` beside the release sign-off runs, on the same layout (MD5 prefix
4d546de36dd7af4e). Each passed the drc check with no counted marker and
26,846 to 28,941 stock-class markers, in 9.9 to 15.4 minutes. Together
with run G-D1 the 30 draws checked 237 of the 240 windows.

=======  ======  =======  ============  ===  =======
Seed     Result  Counted  Stock class   New  Checked
=======  ======  =======  ============  ===  =======
49       PASS    0        27,651        2    223
55       PASS    0        27,102        2    225
64       PASS    0        27,289        2    227
10       PASS    0        26,846        1    228
29       PASS    0        28,141        1    229
37       PASS    0        27,045        1    230
56       PASS    0        27,259        1    231
86       PASS    0        28,335        1    232
89       PASS    0        28,194        1    233
96       PASS    0        28,941        1    234
104      PASS    0        27,702        1    235
151      PASS    0        28,036        1    236
173      PASS    0        27,428        1    237
=======  ======  =======  ============  ===  =======

The map of all 30 draws, made as in section 1::

    col   000000000011111111112222222222
          012345678901234567890123456789
    row 7 ##############################
    row 6 #############################.
    row 5 ##############################
    row 4 ##############################
    row 3 ##############################
    row 2 ##############################
    row 1 ##############################
    row 0 ##################M#######.###

Three windows were never checked: 18,0 (174.96 to 184.68 um, under the
CB3 and SB2 macro pair), 26,0 (252.72 to 262.44 um) and 29,6 (the east
edge, 54.72 to 63.84 um). None of the 204 screened seeds drew them,
because the draw weights windows by their signal wires and these hold
few, so further seeds were not run for them. They were not examined in
any other way.
