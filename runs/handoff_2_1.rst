.. ===========================================================================
.. handoff_2_1.rst
.. Wrapper read-back of every mode and corner
.. ===========================================================================

==========================================
Wrapper read-back of every mode and corner
==========================================

The wrapper read-back of release 2.0 compared the SS and FF timing models
in functional mode on the 1,072 functional ports. Runs H-V1 to H-V8
extend it to the TT model, to the 34 scan ports and to shift mode, for
both grades, with the same 5 ps bound. They were made on a copy of the
release 2.0 build (the layout of run G-P3 and the views of run G-V5),
with the layout stages marked up to date, so no layout stage ran again.
The table lists the runs and the commit each ran on.

=====  =======  ===============================================================
Run    Commit   Run
=====  =======  ===============================================================
H-V1   ede37dd  ``make views-wrapper`` with the check of release 2.0
H-V2   fb876d9  ``make views-sdc``, the hand-off SDC of every grade, mode and
                corner, TT included
H-V3   531c26f  ``make views-readback``, twelve read-backs with port paths
H-V4   9842b47  ``make views-wrapper``, twelve wrapper sessions
H-V5   9842b47  ``make views-wrapper`` on the TT model with the planted fault
H-V6   c0826b2  ``signoff run signoff/winch_csa_1ghz.toml --only faults``, with
                ``VIEW_JOBS=1`` to keep each wrapper fault on one core
H-V7   6c77fe0  ``make views-wrapper`` on the restored model
H-V8   6c77fe0  ``signoff run signoff/winch_csa_1ghz.toml --only rebuilt``
=====  =======  ===============================================================

Run H-V1 gave the figures of run G-V5 again, 3,824 paths of 1,072 ports
at SS and FF in each grade, the highest +4.2 ps (``rtn_data[105]`` input
setup at SS).

1 TT constraints
================

There was no TT hand-off SDC, so the block had no reference at TT.
``scripts/handoff_sdc.py`` now also writes one file per grade and mode at
TT, with the mean clock arrival measured at TT on the TT parasitics of
the views, as for SS and FF. The SDC loop of ``make views`` is now the
target ``make views-sdc``, which ``make views`` calls. The four TT files
are committed in ``views/`` and have ``[[rebuilt]]`` entries beside the
others. The SS and FF files changed only in the comment that names the
other corners' files. Run H-V2 measured these means.

==========  =========  =========  =========
Clock       SS (ps)    TT (ps)    FF (ps)
==========  =========  =========  =========
core_clk    258.52     186.75     146.54
axil_clk    195.69     140.28     109.05
==========  =========  =========  =========

The read-back of run H-V3 passed all twelve files with no unmatched
object and no unconstrained endpoint, in 15.6 min on four cores. The
table gives its worst slacks in ps.

=====================  ========  ========  ========  ========  ========  ========
Grade, mode            Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
=====================  ========  ========  ========  ========  ========  ========
900 MHz, ``func``      +127.2    +247.7    +310.7    +38.1     +23.5     +10.6
900 MHz, ``shift``     +236.2    +343.7    +399.0    +38.1     +23.5     +10.6
1.0 GHz, ``func``      +71.2     +191.7    +254.7    +38.1     +23.5     +10.6
1.0 GHz, ``shift``     +181.2    +288.7    +344.0    +38.1     +23.5     +10.6
=====================  ========  ========  ========  ========  ========  ========

2 Scan ports and shift mode
===========================

The model is written from the functional constraints without their case
analysis, so it holds the arcs of both modes, with no condition on any
arc. A functional wrapper with nothing held would time the shift arcs of
``scan_en`` and ``scan_mode`` that the block's functional read-back holds
constant, which is why the scan ports were left out. The wrapper session
now takes the case analysis and false paths of its hand-off SDC and sets
them on the pins of the block's instance: ``-from`` and ``-to`` on a port
become ``-through`` on the pin. A held pin removes the model's arcs that
start or end on it. Any other exception that names a wrapper port fails
the session. In functional mode ``scan_en`` and ``scan_mode`` at 0 then
have no path on either side, and ``scan_in`` is timed on both sides into
the first flop of its chain. Shift mode reads the shift SDC on both
sides: ``scan_mode`` is held at 1 and the path from ``scan_en`` to
``scan_out`` is taken out, while ``scan_en`` stays free as the shift
files leave it, so every scan port and every functional port is timed.

One difference remains, and it lies in the model, not in the check.
With ``scan_en`` at 0 the block holds ``scan_out`` low through the gates
at the chain ends, so its functional read-back has no path there. The
model's clock-to-output arc of ``scan_out`` has no condition, so the
wrapper still times it (+759.4 ps setup for ``scan_out[0]`` at SS in the
900 MHz grade). A Liberty model can only drop that arc with a condition
or a function on the pin, which the model writer does not write. The
Makefile lists the port as ``WRAPPER_ONLY = func:scan_out``. The check
requires that the block has no path on a listed port, reports the
wrapper's slacks in the table, and fails on an entry that matches no such
path. The extra path is pessimistic for the chip, so it asks no margin.
The shift comparison times the same arc against the block's shift paths.

The read-back now writes the port paths of every port with a port delay
in every mode and corner, twelve sessions four side by side, and the
wrapper holds 486 launch and 620 capture registers. The comparison also
fails on a wrapper port that the read-back of a mode does not time.

3 Comparison
============

Run H-V4 passed all twelve comparisons. Each printed a line such as::

    readback_wrapper winch_csa_1ghz shift TT: 1106 ports, 3956 paths compared, 468 port edges without a path in either, 0 in the wrapper only
    readback_wrapper winch_csa_1ghz shift TT: PASS, 3956 paths at most 5.0 ps above (0 allowed further) and 25.0 ps below the expected slack
    readback_wrapper winch_csa_1ghz func TT: 1106 ports, 3888 paths compared, 472 port edges without a path in either, 64 in the wrapper only

Both grades gave the same figure on every line. The table gives the
wrapper slack less the expected one, in ps, by kind of path, for each
mode and corner.

=============  ==============  ==============  ==============  ==============  ==============  ==============
Paths          ``func`` SS     ``func`` TT     ``func`` FF     ``shift`` SS    ``shift`` TT    ``shift`` FF
=============  ==============  ==============  ==============  ==============  ==============  ==============
input setup    -1.4 to +4.2    +0.0 to +3.4    +0.2 to +3.3    -1.4 to +4.2    +0.0 to +3.4    +0.2 to +3.3
input hold     -18.7 to -1.3   -13.8 to -1.0   -10.1 to -1.2   -18.7 to -1.3   -13.8 to -1.0   -10.1 to -1.2
output setup   -5.0 to -3.5    -4.6 to -3.3    -4.5 to -3.1    -5.0 to -3.5    -4.6 to -3.3    -4.5 to -3.1
output hold    +2.3 to +3.4    +2.4 to +3.3    +2.4 to +3.3    +2.3 to +3.4    +2.4 to +3.4    +2.4 to +3.3
paths          3,888           3,888           3,888           3,956           3,956           3,956
=============  ==============  ==============  ==============  ==============  ==============  ==============

The next table gives the same by port group, over setup and hold of both
edges. The functional ports give the same figures in both modes, since
the model's arcs are the same and the block's worst paths from them are
the same with ``scan_en`` free.

=============  ==============  ==============  ==============  ==============  ==============  ==============
Ports          ``func`` SS     ``func`` TT     ``func`` FF     ``shift`` SS    ``shift`` TT    ``shift`` FF
=============  ==============  ==============  ==============  ==============  ==============  ==============
``cmd_``       -11.8 to +3.4   -8.7 to +3.2    -7.0 to +3.2    -11.8 to +3.4   -8.7 to +3.2    -7.0 to +3.2
``ext_``       -18.7 to +3.5   -13.8 to +3.3   -10.1 to +3.3   -18.7 to +3.5   -13.8 to +3.3   -10.1 to +3.3
``cpl_``       -5.0 to +3.4    -4.6 to +3.3    -4.5 to +3.3    -5.0 to +3.4    -4.6 to +3.3    -4.5 to +3.3
``chan_``      -5.0 to +3.5    -4.6 to +3.4    -4.4 to +3.3    -5.0 to +3.5    -4.6 to +3.4    -4.4 to +3.3
``rtn_``       -10.0 to +4.2   -8.1 to +3.4    -7.4 to +3.3    -10.0 to +4.2   -8.1 to +3.4    -7.4 to +3.3
``s_axil_``    -3.7 to +2.6    -3.4 to +2.6    -3.4 to +2.5    -3.7 to +2.6    -3.4 to +2.6    -3.4 to +2.5
``scan_``      -4.2 to +3.5    -3.9 to +3.3    -3.8 to +3.2    -4.9 to +3.7    -4.6 to +3.4    -4.5 to +3.3
=============  ==============  ==============  ==============  ==============  ==============  ==============

In functional mode the ``scan_`` group holds the 64 paths of ``scan_in``
(highest ``scan_in[10]`` setup, falling), and ``scan_out`` is in the
wrapper only. In shift mode it holds the 132 paths of ``scan_en``,
``scan_in`` and ``scan_out``, the highest ``scan_en`` setup, falling at
SS and rising at TT. No path is more than 5 ps optimistic in any mode or
at any corner, so ``WRAPPER_ALLOW`` stays empty and no margin beyond the
chip's 5 ps is needed. The TT model needed no change, and no cause in the
model writer had to be traced.

4 Planted fault
===============

The new fault ``view_scan_output_arc_optimistic``
(``tests/faults/view_liberty_scan_output.py``) makes the late
clock-to-output arc of ``scan_out[5]`` in the TT model 15 ps shorter. Its
residual was -4.4 ps at shift output setup, and an 8 ps error there would
read +3.6 ps and pass, so the fault is larger than the two of release
1.1. In run H-V5 only the shift comparisons at TT failed, in both grades,
since functional mode does not compare ``scan_out``::

    FAIL  scan_out[5] setup rise: wrapper slack 9756.5 ps, 10.6 ps from the expected 9745.9 ps
    FAIL  scan_out[5] setup fall: wrapper slack 9762.7 ps, 10.5 ps from the expected 9752.2 ps
    readback_wrapper winch_csa_1ghz shift TT: FAIL, 2 failed

The other ten comparisons passed. With the model restored all twelve
passed again in run H-V7, with the figures of run H-V4.

The two wrapper faults of release 1.1 now need every model, SDC and
read-back report that the wrapper reads, which their ``needs`` lists give
as patterns. Run H-V6 judged all 19 faults of the configuration in 975 s.
On a clean copy ``make views-wrapper`` passed all twelve comparisons, and
the three wrapper faults printed::

    pass view_scan_output_arc_optimistic: the command exited with 2 and printed 'FAIL  scan_out[5] setup rise: wrapper slack'
    pass view_output_arc_optimistic: the command exited with 2 and printed 'FAIL  s_axil_rdata[30] setup rise: wrapper slack'
    pass view_setup_arc_optimistic: the command exited with 2 and printed 'FAIL  cmd_valid setup rise: wrapper slack'

Run H-V8 found the committed views, the four TT files among them, equal
to the ones just built (17 of 17 items).

5 Not compared
==============

The wrapper does not compare these:

- ``scan_out`` in functional mode, where the block has no path.
- ``scan_mode`` in shift mode and ``scan_en`` and ``scan_mode`` in
  functional mode, which both sides hold constant.
- ``rst_n`` and ``s_axil_aresetn``, which carry a bound instead of a port
  delay, and the two clock pins.
- 114 inputs that reach no cell and two tied outputs, counted as
  port edges without a path in either.
- Shift mode with ``scan_en`` held at 1. The block's reference is the
  shift file, which leaves it free, so the comparison covers the shift
  paths and the functional paths together at the shift period.

The model is one file for all modes, so the shift comparison checks the
same arcs as the functional one against another SDC, and adds only the
paths of ``scan_en`` and ``scan_out``. The two grades share the model and
give the same residuals. An optimistic error of up to about 8 ps on an
output whose residual is near -5 ps still passes. The read-back now takes
15.6 min on four cores, where it took about 5 min.

``make views`` as a whole was not run, so its per-corner sessions did not
write the LEF, models, netlist and SPEF again. The faults check of the
900 MHz configuration was not run, nor any whole sign-off. The patterns
in the wrapper faults' ``needs`` were only exercised on a build folder
under 3 GB, which sign-off copies whole.

6 Release 2.1 layout
====================

Run H-V9 ran ``make views`` on the release 2.1 layout (run H-L6). The
read-back passed in every mode and corner, and the wrapper failed on 13
paths of three groups, 5.1 to 7.3 ps above the expected slack, while
every other path stayed within 5 ps::

    FAIL  rtn_valid[3] setup fall: wrapper slack 713.2 ps, 7.3 ps from the expected 705.9 ps
    FAIL  rtn_data[105] setup rise: wrapper slack 704.3 ps, 6.3 ps from the expected 698.0 ps
    FAIL  scan_in[1] hold fall: wrapper slack 262.8 ps, 5.4 ps from the expected 257.4 ps

The same model writer gave every path within 5 ps on release 2.0's layout
(runs H-V1 to H-V8), so the error follows the layout. The tolerance stays
at 5 ps, and ``WRAPPER_ALLOW`` gives the three groups their own bounds,
which the integration notes ask of the chip as margin: 8 ps on
``rtn_valid`` setup, 7 ps on ``rtn_data`` setup and 6 ps on ``scan_in``
hold. With them all twelve comparisons passed, and the clean-checkout
sign-off H-S3 built the views again and compared them with the committed
ones. Section 7 gives the cause, found later in run H-V10. The faults
check of both grades passed in H-S3, the wrapper's planted fault included.

7 Cause of the optimism
=======================

Run H-V10 looked for the cause on the views of run H-V9, with timing
sessions outside the repository (static timing of the flat block, the
wrapper's slews, and the model written again with one arc disabled). No
view or setting changed.

The ``rtn_valid`` and ``rtn_data`` groups come from the model writer. It
does not time through a cell arc that starts at an output pin, such as
the full adder's ``CON`` to ``SN`` arc (FAx1 and HAxp5), while the block's
own timing does. For ``rtn_valid[3]`` setup fall the wrapper looks up the
block's own slews (data 24.90 against 24.93 ps, clock 46.06 ps), so the
slews are not the cause. In the flat block the worst endpoint behind the
port is ``count_q[2]`` of return port 3, through ``CON`` to ``SN`` of a
full adder, at 21.37 ps. With that arc disabled the worst is
``count_q[3]`` at 15.72 ps, and the model's table holds that path's value.
The 7.3 ps is thus 5.65 ps of the path that the model leaves out and the
1.65 ps offset that every port shows. Written again with the arc
disabled, the tables of ``rtn_valid[3]``, ``rtn_data[105]`` and
``scan_in[1]`` came out unchanged.

=======  =====================================  ====================  ==================
Layout   Paths whose block path uses CON to SN  Their difference      Other paths
=======  =====================================  ====================  ==================
2.1      18                                     +1.2 to +7.3 ps       at most +3.1 ps
2.0      12                                     at most +4.2 ps       within 5 ps
=======  =====================================  ====================  ==================

The spare islands and the new placement did not add the arc. They made
the paths through it lead the paths that the model keeps by more.

The ``scan_in[1]`` hold group (+5.4 ps) comes from the layout. Its port
net grew from 8.8 to 16.8 fF, and the model's pin capacitance from 4.97
to 12.95 fF. The model adds the wire delay to the first buffer (6.4 ps
against 1.2 ps) after a driver that the larger pin load has already
slowed. Whether the chip sees the same optimism was not settled.

Two fixes were considered and neither was made in release 2.1. A pass
after the model writer, like the existing derating pass, could raise each
input's setup table by the difference between the block's timing and the
model's; it would then be calibrated on the same figures that the
wrapper compares, so the wrapper would no longer check it. Keeping the
full adders out of synthesis needs a new layout, and so would a first
buffer of ``scan_in[1]`` next to its pin. The chip keeps the
margins of section 6 instead, and the integration notes give them.
