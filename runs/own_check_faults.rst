.. ===========================================================================
.. own_check_faults.rst
.. Own checks of the final layout on planted faults
.. ===========================================================================

===================================
Own checks on planted layout faults
===================================

``make own-checks`` runs the project's own checks on the final layout
after sign-off. They are the GDS layer check, the floorplan check of the
final DEF with 16 chains, the scan check and shift simulation of the routed
DEF before fill, and the four-state simulation of the final netlist. Each
of them now has a make target that runs it alone and builds nothing, with
the same recipe that ``own-checks`` runs.

Each check was made to fail once on a bad input through the sign-off
command's faults check. The ``[[fault]]`` entries at the end of the sign-off
configuration plant a fault in a copy of the project and its build, run the
check's make target on a clean copy and on the damaged one, and pass only
when the clean copy passes and the damaged one fails with the given line.
Each fault is a script in ``tests/faults/`` that rewrites one built file of
the copy.

The faults and the targets that must catch them are listed below.

==========================  ======================  ===================================  =========================
Fault                       Script                  Damage                               Target
==========================  ======================  ===================================  =========================
``counter_bank_mirrored``   ``flip_macro.py``       CB0 placed N in place of FN in the   ``check-floorplan-final``
                                                    final DEF, its pins facing west
``port_on_wrong_edge``      ``move_port.py``        ``chan_valid[0]`` moved from the     ``check-floorplan-final``
                                                    north edge to the south edge of the
                                                    final DEF
``shape_on_m8``             ``m8_shape.py``         a 20 x 0.5 um box on M8 (80/0) in    ``check_stack``
                                                    the final GDS
``scan_flop_skipped``       ``break_chain.py``      SI of the 101st flop of chain 3      ``scan-sim-routed``
                                                    moved to the net on the SI of the
                                                    100th in the routed DEF
``control_output_unreset``  ``unreset_output.py``   D of the register behind             ``xprop-final``
                                                    ``cmd_ready`` left undriven in the
                                                    final netlist
==========================  ======================  ===================================  =========================

1 Results
=========

The faults check of the sign-off command (``--only faults``) passed all
five entries in 66 s with four cores (60 s on the run before a small
change to one fault script).

::

    PASS  faults       5 of 5 items passed, 66 s
      scan_flop_skipped       the command exited with 2 and printed 'FAIL chain 3: 735 flops listed'
      control_output_unreset  the command exited with 2 and printed 'FAIL cmd_ready unknown after reset'
      port_on_wrong_edge      the command exited with 2 and printed '1 misplaced, 0 not in the order file: chan_valid[0]'
      counter_bank_mirrored   the command exited with 2 and printed 'FAIL  counter banks face in pairs'
      shape_on_m8             the command exited with 2 and printed '(M8): 1 shapes above M7'

The lines below are what each check printed on its damaged copy.

::

    counter_bank_mirrored
    FAIL  macro spacing                      facing pin edges at least 18.13 um apart; pins of
          g_counter_bank\[0\].u_counter_bank.u_counter.u_macro face g_subop_bank\[1\]... at 0.00 um
    FAIL  counter banks face in pairs        CB0 to CB1 and CB2 to CB3 ['do not face', 'face']
    FAIL  macro halos and pin channel blockages 1 of 10 macros without: g_counter_bank\[0\]...
    check_floorplan: 3 failed

    port_on_wrong_edge
    FAIL  pin sides and spans                1 misplaced, 0 not in the order file: chan_valid[0]
    check_floorplan: 1 failed

    shape_on_m8
    FAIL   80/0   M8         1 shapes
    FAIL  80/0 (M8): 1 shapes above M7
    check_stack: FAIL, layout winch_csa.gds, top cell winch_csa

    scan_flop_skipped
    FAIL chain 3: 735 flops listed, 1 bits known too early, 0 unknown and 251 wrong of 753,
         first wrong at shift 735
    15 passed, 1 failed

    control_output_unreset
    FAIL cmd_ready unknown after reset in 300 cycles, first at cycle 16, bits 0x0001
    FAIL cmd_ready unknown during traffic in 600 cycles, first at cycle 316, bits 0x0001
    FAIL ext_ready unknown during traffic in 597 cycles, first at cycle 319, bits 0x0001
    FAIL chan_valid unknown during traffic in 593 cycles, first at cycle 323, bits 0x00ff
    FAIL traffic: 0 of 4 commands completed, 0 pages issued, 0 returned
    24 passed, 5 failed

Each target was also run by hand on a copy with the clean build files and
on a copy with the damaged one. The table gives the outcome and the wall
time of each run.

=========================  ==========================  =============  =============
Target                     Fault                       Clean build    Damaged copy
=========================  ==========================  =============  =============
``check_stack``            ``shape_on_m8``             pass, 28.0 s   fail, 26.9 s
``check-floorplan-final``  ``counter_bank_mirrored``   pass, 13.2 s   fail, 11.8 s
``check-floorplan-final``  ``port_on_wrong_edge``      pass, 13.2 s   fail, 11.1 s
``scan-sim-routed``        ``scan_flop_skipped``       pass, 3.7 s    fail, 3.8 s
``xprop-final``            ``control_output_unreset``  pass, 1.2 s    fail, 1.1 s
=========================  ==========================  =============  =============

The GDS layer check is the slowest, because it reads the whole 96 MB GDS
and counts every shape on every layer. The fault scripts take under a
second each, except the GDS one, which rewrites the GDS in 4.4 s.

2 Faults of release 1.1
=======================

Three entries were added with the checks of release 1.1
(``handoff_1_1.rst``), two for hand-off view checks and one for the shift
simulation. The table lists them.

================================  ==========================  ===================================  =====================
Fault                             Script                      Damage                               Target
================================  ==========================  ===================================  =====================
``view_obstruction_over_supply``  ``view_lef_obs_supply.py``  the 43 M7 obstruction rectangles of  ``views-check-lef``
                                                              the LEF made one over the outline
``view_setup_arc_optimistic``     ``view_liberty_setup.py``   every value of the setup arc of      ``views-wrapper``
                                                              ``cmd_valid`` in the SS Liberty
                                                              50 ps smaller
``scan_en_dropped_in_shift``      ``scan_en_drop.py``         ``scan_en`` low for one cycle half   ``scan-sim-routed``
                                                              way through the shift in a copy of
                                                              the shift testbench
================================  ==========================  ===================================  =====================

Run C-H2, the faults check of the sign-off command on the build of run
C-H1, passed all 15 entries in 133 s with four cores. Each clean copy
passed, and the lines below are what each new check printed on its
damaged copy.

::

    view_obstruction_over_supply
    FAIL  1 obstruction shapes overlap 84 supply pin shapes on the same layer, first OBS M7
          0 0 291.6 72.9 over VDD M7 289.904 0 290.448 72.9
    check_views lef: FAIL, 1 failed

    view_setup_arc_optimistic
    FAIL  cmd_valid setup rise: wrapper slack 717.8 ps, 54.9 ps from the expected 662.9 ps
    FAIL  cmd_valid setup fall: wrapper slack 722.2 ps, 54.9 ps from the expected 667.3 ps
    readback_wrapper SS: FAIL, 2 failed
    readback_wrapper FF: PASS, 32 paths within 25.0 ps of the expected slack, worst 8.8 ps

    scan_en_dropped_in_shift
    ERROR: tests/scan/scan_shift_tb.sv:142: scan_en low at rising edge 736 of the shift
    FAIL scan_en low at 1 of 1487 rising clock edges of the shift, first at edge 736
    0 passed, 17 failed

The dropped ``scan_en`` also fails all 16 chains, because the cycle with
``scan_en`` low is a capture cycle. The assertion is what names the
cause. The LEF check of the first fault fails on that line alone. The
fault ``view_shape_outside_outline`` now stretches only the first M7
obstruction rectangle past the outline, so that it does not trip the new
supply pin rule as well. The slack fault is caught by the wrapper only,
since the Liberty check looks at which arcs exist, not at their values.

3 Not covered
=============

The scan check (``check_scan.py``) has no entry here, because it was
already seen to fail on a copy with one clock gate's test enable tied low.
Run by hand on the copy with the skipped flop, it failed as well (1 scan
flop off every chain, chain 3 listed at 735 flops and traced at 734), so
``scan_flop_skipped`` runs the shift simulation alone. The floorplan faults exercise the macro and pin items of
the floorplan check only. The GDS fault's build needs ``$PYTHON_EXE`` to
name a Python with the klayout module. No whole sign-off was run with these
entries.
