.. ===========================================================================
.. handoff_views.rst
.. Hand-off views and their read-back
.. ===========================================================================

==================================
Hand-off views and their read-back
==================================

Run C-V2 is ``make views`` on the final layout of run C-F1. It writes into
``build/views`` the GDS, the abstract LEF, the Liberty model at SS, TT and
FF, the routed netlist with scan, the SPEF of each corner and the hand-off
SDC of the modes ``func`` and ``shift`` at SS and FF. ``flow/views.tcl``
writes the LEF, the Liberty, the SPEF and the netlist, one session a
corner, ``scripts/handoff_sdc.py`` writes the SDC and
``scripts/clip_abstract.py`` trims the LEF. The LEF, the three Liberty
files and the four SDC files are committed in ``views/``, and sign-off
compares them with the ones just built. A second build gave every view,
GDS and SPEF included, byte for byte the same. Run C-V1 was the first
build, with one SDC per mode.

1 Mean clock arrival
====================

The project's SDC counts every port budget from the mean clock arrival at
the registers, which a procedure of the sign-off command finds while the
SDC is read. The hand-off SDC cannot call it, so the mean is measured on
the final layout with the parasitics of the views
(``flow/clock_arrival.tcl``) and written into each port delay. The table gives the means of run C-V2, which are
those of C-V1. Both modes give the same figures.

==========  =========  =========
Clock       SS (ps)    FF (ps)
==========  =========  =========
core_clk    299.61     172.87
axil_clk    184.20     102.47
==========  =========  =========

An input delay adds the mean of its corner, and an output delay subtracts
it, because the register that samples an output is clocked that much
after the edge. Each mode has one file per corner, and both the ``-max``
and the ``-min`` delays of a file take the mean of that corner. Since run
C-V3 the mean carries the design's derate of the side that each check
reads, late (1.05) for maximum input and minimum output delays and early
(0.95) for the others, as sign-off's reference register does.

2 Read-back
===========

``make views-readback`` reads each hand-off SDC in a fresh session of the
timer with nothing but the netlist of the views, the SPEF of the file's
own corner, the kit's cell Liberty of that corner and the macros'
Liberty. A name that matches nothing, any warning of the read and any
unconstrained endpoint fail it, in both modes. The lines below are its
output in run C-V3.

::

    readback winch_csa_func_SS.sdc SS: PASS, no unmatched object, no unconstrained endpoint
    readback winch_csa_func_FF.sdc FF: PASS, no unmatched object, no unconstrained endpoint
    readback winch_csa_shift_SS.sdc SS: PASS, no unmatched object, no unconstrained endpoint
    readback winch_csa_shift_FF.sdc FF: PASS, no unmatched object, no unconstrained endpoint

The worst slacks of the read-back are given in the table, beside those of
the report of sign-off run C-S3, which extracts its own parasitics.

=============  ==========  ==========  ==========  ==========
Mode, corner   Setup (ps)  Hold (ps)   C-S3 setup  C-S3 hold
=============  ==========  ==========  ==========  ==========
func, SS       +30.3       +33.1       +32.6       +29.8
func, FF       +271.7      +10.6       +270.4      +9.7
shift, SS      +292.6      +33.1       +293.6      +29.8
shift, FF      +428.5      +10.6       +428.8      +9.7
=============  ==========  ==========  ==========  ==========

In run C-V2, whose files added the plain mean, the hold slack at SS was
+40.5 ps, 10.7 ps above sign-off's. Sign-off's worst hold path at SS is
``s_axil_araddr[5]`` into ``u_csr_axil.read_address[5]``, with +29.8 ps,
and sign-off refers its input delay to the clock pin of a register near
the mean, whose arrival takes the early derate (174.3 ps), while the
C-V2 file added the mean as a number (184.2 ps). With the derated mean of
run C-V3 the hold slack at SS is +33.1 ps, 3.3 ps above sign-off's, which
is the difference between the reference register and the mean and
between the two extractions. The setup slack at SS is 2.3 ps below
sign-off's.

3 Changes of run C-V2
=====================

In run C-V1 each mode had one hand-off SDC, whose ``-max`` delays took the
SS mean and whose ``-min`` delays took the FF mean. At SS the input hold
then read 127 ps short on ``core_clk`` and 82 ps short on ``axil_clk``,
and the read-back showed false misses::

    worst slack min -54.1      (func, SS: rtn_data[169] into a return skid)
    worst slack min -50.2      (shift, SS)

The outputs were optimistic by the same amounts at FF. Each mode now has
one file per corner, exact at that corner, and the other corner reads its
own file.

The shift SDC held ``scan_en`` at 1 by case analysis. The kit's clock gate
(ICGx1) models its rising CLK to GCLK arc only as a default arc, and the
timer drops a default arc once a conditional arc between the same pins is
true, which ``ENA + !ENA * SE`` is with ``scan_en`` at 1. The 5,849
registers behind clock gates then had no clock in the read-back, which
accepted them only after counting again with ``scan_en`` free. The
hand-off shift files now leave ``scan_en`` free and hold only
``scan_mode``, and the read-back fails on any unconstrained endpoint.
With ``scan_en`` free, its path through the AND gate at the end of each
chain to ``scan_out`` was timed between the two 5 ns port budgets and
missed::

    scan_out[0] (output)                 5266.60 7049.80 -1783.20 (VIOLATED)

In shift mode ``scan_en`` stays at 1, so this path never switches there,
and sign-off's shift mode, which holds the port by case analysis, does not
see it. The shift files take it out with a false path from ``scan_en`` to
``scan_out``, whose reason is written beside it. The paths from
``scan_en`` to the scan flops stay timed.

The router heads its LEF and Liberty with a line that names it, and names
itself in the SPEF header. ``make views`` now replaces that line with one
saying that the file comes from ``make views`` (``flow/views.tcl``) and
the final layout, with a filter that stands in ``tools/tools.mk``. The LEF
and Liberty checks fail if the first line is not the project's.

The abstract held the edge ends of the M1 and M2 rails and of some M5 and
M6 straps in the supply pins, and its M7 straps and obstructions reached
past the outline. ``scripts/clip_abstract.py`` keeps only the M7 shapes of
``VDD`` and ``VSS``, which the chip connects to, and clips every pin and
obstruction rectangle to 0 0 291.6 72.9::

    clip_abstract: VDD keeps 42 M7 shapes, 591 on other layers dropped
    clip_abstract: VSS keeps 42 M7 shapes, 595 on other layers dropped
    clip_abstract: 97 rectangles clipped to 0 0 291.6 72.9, 0 outside it dropped

The table compares the two runs.

=====================================  ==========  ==========
Figure                                 C-V1        C-V2
=====================================  ==========  ==========
Worst hold at SS, func read-back       -54.1 ps    +40.5 ps
Worst hold at SS, shift read-back      -50.2 ps    +40.5 ps
Worst setup at FF, func read-back      +153.6 ps   +280.3 ps
Shift endpoints left untimed           5,849       0
Supply pin shapes off M7               1,186       0
LEF shapes outside the outline         105         0
Committed views naming the router      4           0
=====================================  ==========  ==========

4 Faults met on the way
=======================

The first read of the netlist stopped on the tap cells, which have no
Liberty view::

    Warning 198: build/final/winch_csa.v line 54919, module TAPCELL_ASAP7_75t_R not found.
      Creating black box for PHY_EDGE_ROW_0_11_Left_1365.

The hand-off netlist is therefore written from the final database without
the tap and filler cells, which are found by their LEF class.

A model written from the functional constraints has no arc on ``scan_en``
and ``scan_mode``, which the case analysis holds constant. The view
constraints leave out the case analysis as well as the driving cell, so
the model holds the arcs of both modes. The setup arc of ``scan_en``
against ``clk`` is 1,393 to 1,541 ps at SS, longer than the core period,
because ``scan_en`` is a static net in functional mode. The chip must hold
it by case analysis there, as the functional hand-off SDC does. The reset
inputs carry a ``set_max_delay`` bound instead of an input delay, and
only inputs so bounded may go without one.

5 Checks of the views
=====================

``make views`` also runs the checks of the views, and each was seen to
fail on a damaged copy (sign-off's faults, section "Faults of the hand-off
view checks" of the configuration). A sign-off run with ``--only
rebuilt,faults`` after run C-V2 passed all 8 compared views and all 11
faults, the two new faults of the LEF check among them::

    FAIL  VDD has 1 shapes off M7, on M6 (1)
    FAIL  1 shapes outside the outline 0 0 291.6 72.9, first OBS M7 0 -0.023 291.6 72.923

In run C-V2 the LEF check found the project's first line, all 1,110
signal pins on the edge and in the span of the pin order, 42 M7 straps
over the full height in each supply pin and no other supply shape, 1,194
pin and 13 obstruction shapes inside the outline, and no layer above M7. The Liberty check found the project's
first line, all 1,110 ports in each corner's model, the two clock pins
marked as clocks, and 2,008 arcs, the same in every corner. It exempts the
123 inputs that reach no cell and the two outputs driven from a tie cell.
The GDS has no shape above M7. The read-back of the C-V1 shift file with
the new script failed as it should::

    readback winch_csa_shift.sdc SS: FAIL, 1 messages, first: 5849 unconstrained endpoints, first chan_data[0]

6 Not checked
=============

The first-line check was seen to fail by hand on the LEF as the router
writes it, and in sign-off by the fault ``view_stamp_replaced`` on the TT
Liberty. The SPEF header is not checked. The Liberty model was not read back at the top, and the
SPEF was not compared with sign-off's extraction beyond the slacks above.
The false path from ``scan_en`` to ``scan_out`` rests on the shift mode's
definition, which holds ``scan_en`` at 1, and was not checked against a
tester program.
