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

Run I-D2 screened seeds 1 to 33 to choose those four. The window of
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

The table lists the 33 windows, the number of rerouted nets that cross
each, whether the script found it, and the draws of run I-D1 that checked
it.

======  ===  ====  =======  ================
Column  Row  Nets  Script   Checked by
======  ===  ====  =======  ================
0       0    2     yes      none
0       1    1     yes      none
0       2    1     no       9, 32, 4
0       3    1     yes      9
1       0    13    yes      32
1       1    16    yes      4
1       2    5     yes      9
1       3    7     yes      default, 32, 4
1       4    1     yes      default, 32
2       0    3     yes      9
2       1    7     yes      9
2       2    4     yes      9, 32, 4
2       3    5     yes      default, 4
2       4    2     yes      10, 32
3       0    9     yes      32, 4
3       1    25    yes      32
3       2    8     yes      10
3       3    11    yes      none
3       4    3     yes      10
4       1    3     yes      none
4       2    1     yes      none
4       3    3     yes      4
4       4    4     yes      none
5       1    2     no       none
5       2    1     yes      10
5       3    1     yes      none
5       4    1     yes      none
6       1    2     yes      none
6       3    1     yes      32
7       1    2     yes      9, 10
7       2    1     no       9, 10
7       3    1     no       10, 4
7       4    1     yes      9, 10, 32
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

4 Windows not checked
=====================

Ten ECO windows were checked by no draw of run I-D1. The table lists the
nets that cross them and the screened seeds that draw them.

======  ===  ====================================================  ===============
Column  Row  Nets                                                  Screened seeds
======  ===  ====================================================  ===============
0       0    ``_021895_``, ``s_axil_wdata[3]``                     5, 19
0       1    ``net4798``                                           none
3       3    11 nets, among them ``eco_code_zero_0`` and           3, 5, 6, 14, 16,
             ``eco_cpl_error_keep_1``                              17, 20, 27, 31
4       1    ``net1096``, ``net5857``, ``net5884``                 none
4       2    ``net1096``                                           none
4       4    ``net4798``, ``net5855``, ``net5856``, ``net5883``    15, 28
5       1    ``net5857``, ``net5884``                              none
5       3    ``net1096``                                           18
5       4    ``net5855``                                           11, 12, 16, 24
6       1    ``net5857``, ``net5884``                              13, 14, 33
======  ===  ====================================================  ===============

Five further draws would check the six windows that screened seeds
draw, for example seeds 5, 14, 15, 16 and 18. Windows 0,1, 4,1, 4,2 and
5,1 were drawn by none of the 33 screened seeds. Window 4,1, which no
draw of release 2.1 checked either, and window 5,1 lie more than half
under a macro in release 2.1's map. The markers in the rules that stock
blocks also break were not examined.
