.. ===========================================================================
.. drc_coverage_2_2.rst
.. DRC windows of the release 2.2 metal-only ECO
.. ===========================================================================

=============================================
DRC windows of the release 2.2 metal-only ECO
=============================================

Release 2.2 reroutes 53 nets on release 2.1's routed layout and adds no
cell. Sign-off's drc check runs the kit's KLayout deck on 48 of the die's
240 windows (30 columns by 8 rows of 9.72 by 9.12 um), and ``--seed``
draws others. Run I-D1 ran the check on the ECO layout
(``build/metal_eco/final/winch_csa.def``, MD5 prefix e67dba93f1c7202a, and
its GDS, MD5 prefix 2893eef4d16c9b3a) with the 1.0 GHz ECO configuration,
for the default draw and four seeds, each with its own output folder::

    signoff run signoff/winch_csa_1ghz_metal_eco.toml --only drc [--seed N] -j 1 --out DIR

Run I-D2 screened seeds 1 to 33 to choose those four. Run I-D3 screened
seeds 34 to 90 and run I-D4 drew six more seeds (36, 72, 35, 41, 50 and
18) on the same ECO layout, rebuilt byte for byte by the next session
(DEF MD5 prefix e67dba93f1c7202a), with the corrected window script
(section 4). The window of
column c and row r spans x from 9.72 c um and y from 9.12 r um.

1 Windows of the ECO
====================

Against release 2.1's final DEF (MD5 prefix 3c128f59bfdeb910), the ECO
DEF has equal components, pins, special nets, rows, tracks and
blockages. Exactly the 53 nets of ``layout/reports/nets.txt`` differ: 20
are new, 32 are routed again, and ``_045182_`` keeps only its driver and
loses its wires. The window script lists the windows of the rerouted
nets::

    scripts/drc_windows.py --start build/final/winch_csa.def \
        --final build/metal_eco/final/winch_csa.def \
        --nets build/metal_eco/layout/reports/nets.txt --metal-only --draw DIR/drc ...

    drc_windows: 0 added cells in 0 windows, 60 routed nets in 29 windows, 29 windows touched

The script reads only the points written out in each DEF path, so it
misses the far end of a segment written with ``*`` and every window that
a long segment crosses between points. It also counts the seven words of
the comment line of ``nets.txt`` as nets, which gives 60 instead of 53.
The full segments of the 53 nets, before and after the ECO, cross 33
windows in columns 0 to 7 and rows 0 to 4. Windows 0,2, 5,1, 7,2 and 7,3
are the four that the script misses. Release 2.1's wires of these nets
lie in the same 33 windows.

With ``--metal-only`` the script stops on an added cell. A copy of the
ECO DEF with one added NAND2 cell was given as ``--final``::

    drc_windows: 1 cells added in a metal-only ECO, first eco_extra_nand2

Without ``--metal-only`` it stops on the ECO itself (exit 1)::

    drc_windows: no cell added between the two layouts

The script was then corrected to walk every segment of each wire
(``make metal-eco-windows``). It now lists the same 33 windows and 53
nets as the trace, and names ``_045182_`` as a net with no wire::

    drc_windows: 1 of the nets have no wire in build/metal_eco/final/winch_csa.def: _045182_
    drc_windows: 0 added cells in 0 windows, 53 routed nets in 33 windows, 33 windows touched

Its own test (``make drc-windows-test``, run in CI) gives it a small
made-up layout with a ``*`` end, a segment across three windows, a RECT
patch, a net with no wire and a comment line. The corrected script lists
the 7 windows and 3 nets worked out by hand. The script of run I-D1
listed 4 windows and 15 nets there, and the test failed on it.

The table lists the 33 windows, the number of rerouted nets that cross
each, whether the script of run I-D1 found it, and the draws of runs I-D1
and I-D4 that checked it.

======  ===  ====  =======  ================
Column  Row  Nets  Script   Checked by
======  ===  ====  =======  ================
0       0    2     yes      41
0       1    1     yes      36
0       2    1     no       9, 32, 4
0       3    1     yes      9, 72
1       0    13    yes      32
1       1    16    yes      4
1       2    5     yes      9
1       3    7     yes      default, 32, 4, 41, 18
1       4    1     yes      default, 32, 36
2       0    3     yes      9, 72
2       1    7     yes      9, 36
2       2    4     yes      9, 32, 4
2       3    5     yes      default, 4, 36, 41
2       4    2     yes      10, 32, 41, 50
3       0    9     yes      32, 4
3       1    25    yes      32, 36
3       2    8     yes      10, 50
3       3    11    yes      36
3       4    3     yes      10
4       1    3     yes      none
4       2    1     yes      35
4       3    3     yes      4
4       4    4     yes      50
5       1    2     no       none
5       2    1     yes      10
5       3    1     yes      18
5       4    1     yes      72
6       1    2     yes      72
6       3    1     yes      32
7       1    2     yes      9, 10, 41
7       2    1     no       9, 10, 36, 35, 41
7       3    1     no       10, 4
7       4    1     yes      9, 10, 32, 72
======  ===  ====  =======  ================

2 Choice of seeds
=================

Seeds were screened as for release 2.0 (DRC of the release 2.0 layout,
section 2). Each ran with ``-j 1`` and was stopped when
``window0.log.cmd`` appeared, 55 to 82 s into the run. Its windows were
read from the cut GDS files with ``scripts/drc_windows.py``, and the GDS
files and layout views were then deleted. Three seeds were screened at a
time after the default draw had finished.

The default draw checked three of the 33 windows. Seeds 1 to 33 drew 26
of the other 30, and eight of them are the fewest that cover those 26
(for example 4, 5, 10, 16, 18, 28, 32 and 33). Four full draws fitted in
the time given to the run, so the four seeds that a greedy choice put
first (9, 10, 32 and 4, adding 20 ECO windows) were run side by side. A
search of every four screened seeds, made after the draws had started,
found one set that adds 21 (4, 16, 28 and 33). Each full draw cut exactly
the windows that its screen had found.

3 Result
========

Every draw passed the drc check with no counted marker
(``drc_violations`` 0) and found the GDS equal to the database. The
window script found every marker of each draw's ``violations.txt``
inside that draw's windows. The table gives each draw in the order run:
the stock-class markers (``drc_stock_markers``) and the number of rules
they lie in, the windows that the draw added over the die, the ECO
windows that it added, the ECO windows checked so far, and the check's
own time from its report.

=======  ======  =======  ============  =====  ===  =======  ===========  =======
Seed     Result  Counted  Stock class   Rules  New  New ECO  ECO checked  Minutes
=======  ======  =======  ============  =====  ===  =======  ===========  =======
default  PASS    0        30,193        12     48   3        3            28.4
9        PASS    0        28,648        13     30   9        12           29.3
10       PASS    0        28,004        12     20   5        17           28.6
32       PASS    0        27,607        13     17   4        21           27.6
4        PASS    0        29,955        13     13   2        23           28.0
=======  ======  =======  ============  =====  ===  =======  ===========  =======

Each run ended ``SIGNOFF PARTIAL``, as every run with ``--only`` does.
The default draw printed::

    PASS  drc          3 of 3 items passed, 1702 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 48 of the die's 240 windows; --seed draws others
            note: 30193 markers lie in 12 rules that stock blocks break too, and are not judged

The five draws checked 128 of the 240 windows and 23 of the 33 ECO
windows.

4 Further draws
===============

Run I-D3 screened seeds 34 to 90 as in section 2, four at a time on the
ECO layout. They drew seven of the ten windows that run I-D1 left open,
all but 4,1, 5,1 and 5,3, which seed 18 of run I-D2 draws. A greedy
choice gave seeds 36, 72, 35, 41 and 50, and seed 18 was added for
window 5,3. The six full draws of run I-D4 ran side by side, each with
``-j 1`` and its own output folder, and each cut exactly the windows of
its screen. The table gives them in the order chosen, with the windows
new among the six draws, the ECO windows that each added to the 23 of run
I-D1, and the check's own time.

=======  ======  =======  ============  ===  =======  ===========  =======
Seed     Result  Counted  Stock class   New  New ECO  ECO checked  Minutes
=======  ======  =======  ============  ===  =======  ===========  =======
36       PASS    0        30,131        48   2        25           26.1
72       PASS    0        29,471        38   2        27           27.2
35       PASS    0        30,494        28   1        28           26.1
41       PASS    0        29,276        16   1        29           29.0
50       PASS    0        30,563        15   1        30           27.0
18       PASS    0        31,069        9    1        31           25.4
=======  ======  =======  ============  ===  =======  ===========  =======

Every draw found the GDS equal to the database and no counted marker.
The stock-class markers were not examined. Runs I-D1 and I-D4 together
checked 31 of the 33 ECO windows, and the six draws of run I-D4 alone
checked 154 of the die's 240 windows.

5 Windows not checked
=====================

Windows 4,1 and 5,1 were drawn by none of the 90 screened seeds. Both lie
more than half under a macro in release 2.1's map, and no draw of release
2.1 checked window 4,1 either. A draw takes 48 of the 240 windows, so 90
draws that all miss one window would happen by chance with a probability
of about 2 x 10^-9. The draw does not reach these two windows. They hold
parts of ``net1096``, ``net5857`` and ``net5884``, which run past the
macro to the port buffers, and they stay unchecked by the deck. The ECO
stage's route check over the whole block and sign-off's comparison of the
GDS with the database passed over them.
