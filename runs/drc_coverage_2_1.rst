.. ===========================================================================
.. drc_coverage_2_1.rst
.. DRC of the release 2.1 layout over the die
.. ===========================================================================

==========================================
DRC of the release 2.1 layout over the die
==========================================

Sign-off's drc check runs the kit's KLayout deck on 48 of the die's 240
windows (30 columns by 8 rows of 9.72 by 9.12 um), weighted towards
windows with many signal wires, and ``--seed`` draws others. Run H-D1 ran
the check on the release 2.1 layout, the final DEF of run H-L6 (MD5 prefix
3c128f59bfdeb910), which the clean-checkout sign-off H-S3 rebuilt byte for
byte, with the 1.0 GHz configuration, each draw with its own output
folder::

    signoff run signoff/winch_csa_1ghz.toml --only drc --seed N -j 4 --out DIR

The draws read a GDS streamed from that DEF in the working build. It
differs from H-S3's GDS only in the dates of its library and structure
records (every other GDS record is equal), and every draw found it equal
to the database in wires, vias, pins and cells. The default draw comes
from a ``--only lvs,drc`` run on the same GDS.

1 Choice of seeds
=================

Seeds were screened as for release 2.0 (DRC of the release 2.0 layout,
section 2): each ran with ``-j 1`` until the check had cut its window
files, about 80 s, and its windows were read from those files with
``scripts/drc_windows.py``. Seeds 1 to 87 were screened. Each full draw
then took the screened seed that added the most windows to the draws run
or running, until no screened seed added one. Up to four draws ran side by
side, with the release runs beside them for part of the time.

2 Result
========

The 29 draws checked 231 of the 240 windows (96.3%). Every draw passed
the drc check with no marker that sign-off counts, and every draw found
the GDS equal to the database. The table gives each draw in the order
run: the counted markers, the stock-class markers and the number of rules
they lie in, the windows that the draw added, the windows checked so far,
and the check's own time from its report. Each run ended ``SIGNOFF
PARTIAL``, as every run with ``--only`` does.

=======  ======  =======  ============  =====  ===  =======  =======
Seed     Result  Counted  Stock class   Rules  New  Checked  Minutes
=======  ======  =======  ============  =====  ===  =======  =======
default  PASS    0        30,193        12     48   48       8.1
1        PASS    0        28,555        12     36   84       10.3
28       PASS    0        28,556        13     27   111      9.8
18       PASS    0        31,069        12     22   133      13.5
6        PASS    0        28,743        12     16   149      13.9
22       PASS    0        28,588        12     14   163      10.9
4        PASS    0        29,953        13     11   174      11.5
59       PASS    0        28,624        12     9    183      11.6
5        PASS    0        27,452        12     6    189      10.5
36       PASS    0        30,120        12     6    195      9.8
17       PASS    0        28,910        12     4    199      8.2
29       PASS    0        29,804        13     4    203      7.6
35       PASS    0        30,494        13     3    206      8.5
38       PASS    0        29,623        12     3    209      8.0
46       PASS    0        27,880        13     3    212      7.8
56       PASS    0        28,421        13     3    215      11.0
54       PASS    0        30,670        12     2    217      11.8
16       PASS    0        28,010        12     2    219      11.9
64       PASS    0        28,950        13     2    221      8.3
10       PASS    0        28,004        12     1    222      8.4
39       PASS    0        30,422        13     1    223      8.0
42       PASS    0        28,606        13     1    224      7.9
49       PASS    0        28,676        12     1    225      7.8
43       PASS    0        28,565        13     1    226      8.0
55       PASS    0        28,902        13     1    227      7.8
65       PASS    0        29,400        12     1    228      7.8
81       PASS    0        28,892        12     1    229      7.6
77       PASS    0        31,491        12     1    230      7.8
86       PASS    0        29,215        12     1    231      7.5
=======  ======  =======  ============  =====  ===  =======  =======

The map shows the die north up: ``#`` checked by at least one draw, ``.``
never checked, ``M`` never checked and more than half covered by a macro.
The window of column c and row r spans x from 9.72 c um and y from 9.12 r
um::

    col   000000000011111111112222222222
          012345678901234567890123456789
    col   000000000011111111112222222222
          012345678901234567890123456789
    row 7 ##############################
    row 6 #############################.
    row 5 ##############################
    row 4 ##############################
    row 3 ###################.##########
    row 2 ###########M#############M####
    row 1 ####MM###################M####
    row 0 ##################M#######.###

None of the 87 screened seeds drew windows 4,1, 5,1, 11,2, 18,0, 19,3,
25,1, 25,2, 26,0 and 29,6, so they stay unchecked. Six of them lie more
than half under a macro, where few signal wires run.

3 Not examined
==============

The markers in the rules that stock blocks of the kit also break, 27,000
to 31,500 a draw, were not examined. Seeds beyond 87 were not screened.
