.. ===========================================================================
.. handoff_1_1.rst
.. Hand-off view checks added for release 1.1
.. ===========================================================================

===================================
Hand-off view checks of release 1.1
===================================

Run C-H1 is ``make views`` on the final layout of release 1.0, with three
changes to the views and their checks. Run C-H2 is the faults check of the
sign-off command (``--only faults``) on the same build. Neither run
rebuilt the layout. Every committed view came out byte for byte equal to
the one just built, the LEF included, which the first change alters.
``make views`` took 5 min 21 s.

1 Supply pins in the abstract
=============================

The router writes the abstract with one obstruction over the whole
outline on every layer from M1 to M7. On M7 it covered the ``VDD`` and
``VSS`` straps, which are the block's only supply pins, so a chip router
could take them as blocked. ``scripts/clip_abstract.py`` now cuts the M7
obstruction back from each supply pin by the spacing that a wire of the
pin's width needs on M7, read from the technology LEF (0.072 um for the
0.544 um straps). The gap between the two straps of a pair is 0.128 um,
less than twice that spacing, so each pair gets one opening::

    clip_abstract: M7 obstruction cut around 84 supply pin shapes, 0.072 um clear, 43 rectangles left

The LEF check now also fails on an obstruction that overlaps a supply
pin on the same layer or comes closer to it than that spacing, and on any
area of M7 that neither an obstruction nor a supply pin with its spacing
covers, which would let the chip route signals over the block. On the
views of run C-H1 it printed::

    ok    M7: 43 obstruction shapes clear of 84 supply pin shapes by 0.072 um or more
    ok    M7: obstructions and supply pins with their spacing cover the outline

The table compares the LEF of release 1.0 with that of run C-H1.

=========================================  ============  ============
Figure                                     Release 1.0   C-H1
=========================================  ============  ============
M7 obstruction rectangles                  1             43
Supply pin shapes under an obstruction     84            0
M7 area open to chip signal routing        0 um2         0 um2
LEF check                                  fails         passes
=========================================  ============  ============

2 Read-back in a wrapper
========================

``make views-wrapper``, which ``make views`` runs after the SDC
read-back, reads the LEF and the Liberty of SS and FF one level up, in a
wrapper with a kit register on one input and one output of every budget
group. Section 6 of the integration notes gives the wrapper and the
expected slack of each path. The functional SDC read-back writes the
block's own paths of the same ports, by check and edge, and the
transition at each clock pin, which the wrapper's ideal clocks take.

The first wrapper had ideal clocks of zero transition and nothing on its
input nets. Its slacks lay up to 37.0 ps from the expected ones at SS. The
Liberty's arcs follow the transition at the clock pin, which the hand-off
SDC's driver makes 62.2 ps on ``clk`` at SS, and the block was timed
with 4 fF on every port. With that transition, 4 fF on every port net of
the wrapper and the SDC's global derates, the largest difference fell to
21.6 ps. The timer takes
the Liberty's clock tree delay at zero transition even with the clock
transition set, which the check confirms on every input path.

======================================  ============  ============
Largest difference from expected        SS            FF
======================================  ============  ============
first wrapper                           37.0 ps       15.6 ps
with clock transition, load, derates    21.6 ps       8.8 ps
======================================  ============  ============

The lines below are those of the worst path at SS and the totals of run
C-H1 (times in ps). The full tables are written to
``build/views/wrapper/compare_SS.txt`` and ``compare_FF.txt``.

::

    port             budget check edge     tree     t SDC t wrapper     block  expected   wrapper    diff
    cmd_valid           445 setup rise    247.1     742.7     377.3    +297.5    +662.9    +667.8    +4.9
    cpl_valid           500 setup rise    277.6     830.7    1338.7    +204.1    +712.0    +733.7   +21.6
    rtn_valid[0]        555 hold  fall    277.6     263.9     406.2     +94.5    +236.8    +226.1   -10.8
    s_axil_arvalid     1110 setup rise    148.0    1295.2     272.5    +871.9   +1894.7   +1896.2    +1.6
    readback_wrapper SS: PASS, 32 paths within 25.0 ps of the expected slack, worst 21.6 ps
    readback_wrapper FF: PASS, 32 paths within 25.0 ps of the expected slack, worst 8.8 ps

The table gives the worst wrapper slack of each port group in run C-H1,
over both edges, at setup and at hold, beside the block's own.

===================  ==========  ==========  ==========  ==========  ==========  ==========
Ports                SS setup    block       SS hold     block       FF hold     block
===================  ==========  ==========  ==========  ==========  ==========  ==========
``cmd_valid``        +667.8      +297.5      +235.6      +105.6      +106.1      +40.7
``cmd_ready``        +886.1      +415.3      +120.1      +103.0      +54.5       +43.2
``cpl_ready``        +528.7      +103.0      +218.2      +89.4       +102.7      +37.6
``cpl_valid``        +733.7      +204.1      +253.3      +234.9      +115.8      +104.1
``rtn_valid[0]``     +596.0      +123.1      +226.1      +94.5       +100.8      +37.9
``chan_valid[7]``    +826.8      +243.1      +176.1      +158.8      +78.5       +67.1
``s_axil_arvalid``   +1871.1     +854.1      +195.4      +81.6       +87.7       +33.1
``s_axil_rvalid``    +1993.9     +883.0      +117.6      +111.7      +50.9       +48.5
===================  ==========  ==========  ==========  ==========  ==========  ==========

Every wrapper slack exceeds the block's own, because a register next to
the port leaves most of the budget unused. The Liberty's clock-to-output
arcs are shorter than the block's own paths, by 12.6 to 21.6 ps at SS on
output setup. The cause was not traced into the router's model writer.
The integration notes ask the chip for that margin on the block's
outputs.

3 Shift enable
==============

The shift SDC takes out the path from ``scan_en`` to ``scan_out`` because
``scan_en`` stays high in shift. The shift testbench now asserts that
``scan_en`` is high at every rising clock edge of the shift and counts
the check among its results, and the written reason of the false path
names the assertion. On the routed netlist it printed::

    PASS scan_en high at all 1487 rising clock edges of the shift
    17 passed, 0 failed

4 Planted faults
================

Run C-H2 passed all 15 fault entries in 133 s on four cores, three of
them new. The expected lines of the new entries leave out the counts of
supply pins and shift edges, which a new power grid or new chains would
change. ``runs/own_check_faults.rst`` gives what each new check printed
on its fault.

::

    PASS  faults       15 of 15 items passed, 132 s
            pass view_obstruction_over_supply: the command exited with 2 and printed 'supply pin shapes on the same layer, first OBS M7 0 0 291.6 72.9 over VDD M7'
            pass view_setup_arc_optimistic: the command exited with 2 and printed 'FAIL  cmd_valid setup rise: wrapper slack'
            pass scan_en_dropped_in_shift: the command exited with 2 and printed 'FAIL scan_en low at 1 of'

5 Not covered
=============

No sign-off run was made on these views, and the layout was not rebuilt.
The wrapper covers one input and one output of each budget group, not
every port, and the scan ports only through their own budget group. It
reads the LEF for its pin names and directions, not for placement or
routing. The tolerance of 25 ps lets through a Liberty error of up to
that size, and the Liberty's clock-to-output arcs already use 21.6 ps of
it at SS. The signal pins on M4 and M5 lie inside the full obstructions
of their layers, as the router writes them, and no check looks at them.

6 Release 1.1 layout
====================

Runs C-H1 and C-H2 were made on the layout of release 1.0. Release 1.1
changes only the supply grid, but its layout (run E-L3) was placed, given
clock trees and routed again, so the clock insertion delays, the port
timing and the timing model changed. Run E-V1 is ``make views`` on that
layout with the checks of sections 1 to 3 as they stand. It covers the
views and their checks only, not the faults check or a sign-off run. The
committed views in ``views/`` are byte for byte those that it built.

The grid of release 1.1 has 49 M7 straps on each supply net, so the cut
leaves more obstruction rectangles. The LEF check printed::

    clip_abstract: M7 obstruction cut around 98 supply pin shapes, 0.072 um clear, 50 rectangles left
    check_views lef: build/views/winch_csa.lef, macro winch_csa, 291.60 x 72.90 um, 1112 pins
    ok    winch_csa.lef: first line is the project's stamp
    ok    1110 signal pins, each on its edge and span of the pin order
    ok    VDD: 49 M7 straps over the full height
    ok    VSS: 49 M7 straps over the full height
    ok    1208 pin and 62 obstruction shapes inside the outline 0 0 291.6 72.9
    ok    M7: 50 obstruction shapes clear of 98 supply pin shapes by 0.072 um or more
    ok    M7: obstructions and supply pins with their spacing cover the outline
    ok    no layer above M7 (LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP)
    check_views lef: PASS, 0 failed

Every hand-off SDC read back with no unmatched object and no unconstrained
endpoint. The table gives the worst slacks of each read-back beside those
of sign-off's timing of layout E-L3, with which they agree within 3 ps.

=====================  ==========  ==========  ==========  ==========  =======
SDC                    Setup       Sign-off    Hold        Sign-off    Verdict
=====================  ==========  ==========  ==========  ==========  =======
``func`` at SS         +28.1 ps    +25.4 ps    +29.0 ps    +28.4 ps    PASS
``func`` at FF         +273.4 ps   +271.5 ps   +10.0 ps    +10.9 ps    PASS
``shift`` at SS        +293.5 ps   +295.0 ps   +29.0 ps    +28.4 ps    PASS
``shift`` at FF        +424.4 ps   +425.1 ps   +10.0 ps    +10.9 ps    PASS
=====================  ==========  ==========  ==========  ==========  =======

The wrapper read-back passed at both corners::

    readback_wrapper SS: PASS, 32 paths within 25.0 ps of the expected slack, worst 19.8 ps
    readback_wrapper FF: PASS, 32 paths within 25.0 ps of the expected slack, worst 8.5 ps

The table gives the wrapper slack less the expected one by kind of path,
over both edges and all four budget groups, for both layouts.

=================  ===============  ===============  ===============  ===============
Paths              C-H1 SS          E-V1 SS          C-H1 FF          E-V1 FF
=================  ===============  ===============  ===============  ===============
input setup        +1.6 to +4.9     +0.9 to +3.2     +1.5 to +4.5     +1.0 to +3.0
input hold         -1.9 to -10.8    -1.2 to -4.7     -1.9 to -7.2     -1.2 to -3.7
output setup       +12.6 to +21.6   +13.9 to +19.8   +5.5 to +8.8     +5.9 to +8.5
output hold        +2.8 to +6.5     +2.1 to +4.9     +2.3 to +5.6     +1.7 to +4.2
largest            21.6 ps          19.8 ps          8.8 ps           8.5 ps
=================  ===============  ===============  ===============  ===============

The worst path is still ``cpl_valid`` at output setup on the rising edge
at SS, so the Liberty's clock-to-output arcs now use 19.8 ps of the 25 ps
tolerance. The clock tree delays of the model fell with the new trees
(``clk`` at SS 204.1 ps minimum, was 247.1 ps), and the clock pin
transition of the SDC's driver fell from 62.2 ps to 54.1 ps on ``clk``
at SS. The integration notes give the figures of run E-V1. Run E-V1 did
not run the planted faults of section 4 again.

7 Liberty against the block's port timing
==========================================

Runs G-V1 to G-V4 were made on the final layout of release 1.1 (run
E-L3) with its 900 MHz constraints and limits. Run G-V1 is ``make
views-wrapper`` on the views of run E-V1 with the check as it stood. It
gave the figures of section 6 again, worst 19.8 ps at SS and 8.5 ps at
FF, on ``cpl_valid`` at output setup.

**Cause.** Probe G-P1 wrote the SS model twice in one session, once under
the views constraints and once after their derates were removed. The
2,472 clock-to-output tables, the 64 combinational tables (``scan_en`` to
``scan_out``) and the clock tree delays came out equal, while all 734
setup and 730 hold tables, the minimum period and the pulse widths
changed (``cmd_valid`` setup, rising: 30.47 ps with derates, 16.09 ps
without). The model writer thus leaves the SDC's ``set_timing_derate``
out of every delay arc and puts it into every check. OpenROAD's own
``write_timing_model``, run on the same layout and parasitics, left the
derates out of the checks as well. With the macro derates set to 1.0 no
port arc changed, so no port path of this layout passes a macro.

Probe G-P2 timed the wrapper of run G-V1 arc by arc. The wrapper read the
SDC's derates with a pattern of one space between option and value, and
the SDC aligns ``set_timing_derate -late  1.05`` with two, so only the
early derate was applied. The early arcs were therefore derated by 0.95,
which hid the same fault at output hold, and the late arcs were not. For
``cpl_valid`` at output setup, rising, at SS:

=========================================================  ==========
Figure                                                     ps
=========================================================  ==========
block's path from its clock pin, derated                   551.4
the same path without derate (551.4 / 1.05)                525.2
model's late arc at the wrapper's 54.1 ps and 5.40 fF      531.7
model's late arc with 4.88 fF, the block's own load        529.7
block's path with an ideal 54.1 ps ramp at ``clk`` (G-P3)  529.3
=========================================================  ==========

The missing 5% is 26.2 ps. The wrapper gave back 2.0 ps by the capture
register's 0.52 fF on top of the SDC's 4 fF, and 4.5 ps because the
model's table at 54.1 ps lies above the block's path, whose ``clk`` the
SDC drives through ``BUFx4_ASAP7_75t_R``. An ideal ramp of 54.1 ps at
``clk`` gives 4.1 ps of that (probe G-P3). 19.7 ps were left, 19.8 ps in
the report.

**Fix.** ``scripts/derate_model.py`` now multiplies the delay tables of
every clock-to-output and combinational arc by the SDC's global derates,
the early group by 0.95 and the late group by 1.05, in each corner's
model, and notes that in the model's header. The clock tree delays and the
checks stay as written. The model then carries the block's derates in
every arc, so the chip must not derate the block's cell again. The
wrapper read-back now:

- applies both global derates to the wrapper's own cells and none to the
  block's cell,
- gives each port net the SDC's load less the pins of the wrapper's
  registers,
- covers every port that has a port delay in the functional SDC, 1,072
  of the 1,110, instead of one input and one output of each budget group,
  with the four read-backs side by side,
- fails on a wrapper slack more than 5 ps above the expected one, or more
  than 25 ps below it.

``make views`` also reads the hand-off SDC sources from ``FUNC_SDC`` and
``SHIFT_SDC``, and the limits from ``VIEW_LIMITS``, which follows the
grade of ``FUNC_SDC``. ``scripts/handoff_sdc.py`` accepts the longer
banner of the generated constraints, and writes the same files as before.

**Result.** Run G-V2 is the new check on the model of run E-V1, and run
G-V3 is ``make views`` with the fix (5 min, four cores). The table gives
the wrapper slack less the expected one, in ps, by kind of path and
corner. Runs E-V1 and G-V1 covered 8 ports, runs G-V2 and G-V3 the 1,072.

=================  ===============  ===============  ===============
Paths at SS        E-V1, G-V1       G-V2             G-V3
=================  ===============  ===============  ===============
input setup        +0.9 to +3.2     -14.0 to +5.2    -14.0 to +5.2
input hold         -4.7 to -1.2     -19.4 to +11.9   -19.4 to +11.9
output setup       +13.9 to +19.8   +14.0 to +27.0   -5.1 to -1.4
output hold        +2.1 to +4.9     +17.7 to +33.7   +0.5 to +3.5
=================  ===============  ===============  ===============

=================  ===============  ===============  ===============
Paths at FF        E-V1, G-V1       G-V2             G-V3
=================  ===============  ===============  ===============
input setup        +1.0 to +3.0     -12.8 to +3.4    -12.8 to +3.4
input hold         -3.7 to -1.2     -11.1 to +10.9   -11.1 to +10.9
output setup       +5.9 to +8.5     +5.8 to +11.8    -4.6 to -1.4
output hold        +1.7 to +4.2     +10.0 to +18.9   +0.9 to +3.4
=================  ===============  ===============  ===============

The output paths now lie between 5.1 ps below and 3.5 ps above the
block's own timing at both corners. Run G-V3 failed the check on 10 input
paths::

    FAIL  rtn_data[40] setup rise: wrapper slack 605.5 ps, 5.2 ps from the expected 600.3 ps
    FAIL  s_axil_awaddr[0] hold rise: wrapper slack 266.3 ps, 11.9 ps from the expected 254.4 ps
    readback_wrapper SS: FAIL, 8 failed
    readback_wrapper FF: FAIL, 2 failed

Six are input setup paths of ``rtn_data`` and ``rtn_valid[1]`` at SS, at
+5.1 and +5.2 ps. They carry the 4.1 ps of the clock ramp described above,
which sets the block's registers later in the model than the SDC's driver
does. The other four are the input hold of ``s_axil_awaddr[0]``, +11.9 and
+11.4 ps at SS and +10.6 and +10.9 ps at FF. Its pin net holds 15.5 fF
inside the block, the only one above 10 fF, and the model's hold check at
the wrapper's pin transition (78 ps) is 11.9 ps smaller than the block's.
Both lie in how the model writer characterizes a pin with an ideal ramp,
which the view flow cannot change. The integration notes ask the chip for
that margin, and ``WRAPPER_ALLOW`` in the Makefile names the three groups
with the same bounds (``rtn_data`` and ``rtn_valid`` setup 6 ps,
``s_axil_awaddr[0]`` hold 12 ps). Every other path keeps the 5 ps bound,
and an entry that matches no path fails. With it the check passed::

    readback_wrapper SS: PASS, 3788 paths at most 5.0 ps above (3 allowed further) and 25.0 ps below the expected slack
    readback_wrapper FF: PASS, 3788 paths at most 5.0 ps above (3 allowed further) and 25.0 ps below the expected slack

A buffer next to the ``s_axil_awaddr[0]`` pin in the next layout would
remove the larger one.

**Faults.** Run G-V4 is the faults check of the sign-off command. Fault
``view_setup_arc_optimistic`` now makes the ``cmd_valid`` setup arc 8 ps
shorter, where it was 50, and the new fault ``view_output_arc_optimistic``
makes the late clock-to-output arc of ``s_axil_rdata[30]`` 8 ps shorter.
``make views-wrapper`` printed on them::

    FAIL  cmd_valid setup rise: wrapper slack 718.4 ps, 11.2 ps from the expected 707.2 ps
    FAIL  s_axil_rdata[30] setup rise: wrapper slack 1993.3 ps, 6.6 ps from the expected 1986.7 ps

The faults check (``signoff run signoff/winch_csa.toml --only faults``)
judged both, and the 10 other faults of the views and the final layout,
in 311 s::

    pass view_output_arc_optimistic: the command exited with 2 and printed 'FAIL  s_axil_rdata[30] setup rise: wrapper slack'
    pass view_setup_arc_optimistic: the command exited with 2 and printed 'FAIL  cmd_valid setup rise: wrapper slack'

Its other 6 faults could not run, because this build folder holds only
the final layout, the platform and the views, and their clean commands
need the floorplan and the scan netlist.

An 8 ps error on a port whose residual is near -5 ps, such as
``cpl_valid`` at output setup (-4.8 ps), would read +3.2 ps and pass.

**Not covered.** The 34 scan ports are left out, since the model holds
their shift arcs and the functional case analysis cannot switch them off
inside it. Shift mode and the TT model are not compared, as there is no
TT hand-off SDC. 125 ports have no path in either timing (the inputs that
reach no cell and the two tied outputs), which the check counts. The
input paths come out up to 19.4 ps slower in the model than in the block
(``ext_data[32]`` hold, falling), which is safe and was not traced. No
sign-off run was made on the new views, and the views of release 1.2 were
not rebuilt.
