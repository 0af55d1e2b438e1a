.. ===========================================================================
.. drc_coverage_1_1.rst
.. DRC of release 1.1 over most of the die
.. ===========================================================================

=======================================
DRC of release 1.1 over most of the die
=======================================

Sign-off's drc check runs the kit's KLayout deck on a sample of the die:
the GDS box is cut into 30 columns by 8 rows of 9.72 by 9.12 um, 240
windows, and 48 of them are drawn, weighted towards windows with many
signal wires. ``--seed`` draws others. Run E-D1 ran the check again on
release 1.1's final layout (run E-L3, whose geometry equals that of run
E-S2) for the default draw and seeds 1 to 16, each with its own output
folder::

    signoff run signoff/winch_csa.toml --only drc --seed N -j 4 --out DIR

1 Result
========

The 17 draws checked 194 of the 240 windows (80.8%); seeds were drawn
until the union passed 80%. Every draw passed the drc check with no
marker that sign-off counts (``drc_violations`` 0), and every draw found
the GDS equal to the database in wires, vias, pins and cells. Seed 16
added no new window. Each draw took 9 to 11 minutes.

The map shows the windows, north up: ``#`` checked by at least one draw,
``.`` never checked, ``M`` never checked and more than half covered by a
macro. The window of column c and row r spans x from 9.72 c um and y
from 9.12 r um.

::

    col   000000000011111111112222222222
          012345678901234567890123456789
    row 7 ###.#########################.  y  63.80..72.92
    row 6 ##############################  y  54.68..63.80
    row 5 ############..################  y  45.56..54.68
    row 4 ####.#####.#########.#########  y  36.44..45.56
    row 3 #####M####.#######..###.##.###  y  27.31..36.44
    row 2 ######.###.M##M##.M#####MM####  y  18.19..27.31
    row 1 .##.#M####.M.#MM.#M.####MM####  y   9.07..18.19
    row 0 #####M#####M..##.#M.###.#M.#..  y  -0.05.. 9.07

The 46 windows never checked lie mostly among the macros on the south
edge, where there are few signal wires, and the macros themselves are
black boxes to the deck (their LEF pins only).

2 Markers left unjudged
=======================

All markers lay in the rules that stock blocks of the kit also break,
which sign-off lists and does not judge. Counted once where draws
overlap, the 17 draws found 111,399 such markers in 14 rules:

===============  =========
Rule             Markers
===============  =========
V4.M5.AUX.2      34,347
V6.M7.AUX.2      20,925
V5.M6.AUX.2      16,809
V2.M3.AUX.2      10,730
LIG.S.4-5        10,696
M1.S.4-5         10,663
M4.S.5           4,098
LIG.LISD.S.7     1,354
V0.S.1           846
M5.S.5           802
M4.S.3           72
M4.S.4           42
GATE.S.1         11
LIG.SDT.S.8      4
===============  =========

Which shapes raise them was not examined in this run; release 1.0's
sign-off left 27,521 markers in 12 of these rules unjudged in its 48
windows, and release 1.1's sign-off 28,809 in its 48.
