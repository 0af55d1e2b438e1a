.. ===========================================================================
.. eco_cpl_error_2_2.rst
.. Runs of the release 2.2 completion error ECO
.. ===========================================================================

============================================
Runs of the release 2.2 completion error ECO
============================================

Release 2.2 adds ``ERROR.CPL_ERROR`` (bit 3 of 0x00C) to release 2.1's
routed layout in metal and vias alone. The plan, its tapped signals and its
timing before the run are in ``doc/eco_cpl_error.rst``. The change list
``eco/cpl_error.changes`` rewires 22 spare cells on release 2.1's routed
database (``make metal-eco``), and the RTL, model and bench change is
``eco/cpl_error.patch``, applied to a copy by ``make metal-eco-source``.
Release 2.1's database was rebuilt first, and its final DEF had MD5 prefix
3c128f59bfdeb910, the same as run H-L6.

1 Plan against result
=====================

The ECO stage (run I-L1, 13 s) resolved every name of the change list,
rewired the 22 spare cells that the plan names and routed the changed nets
again. Its log ends::

    eco: after the changes: all 126506 cells in place
    eco: detailed route leaves 0 markers
    eco: route check finds no marker
    eco: after routing: all 126506 cells in place
    eco: 53 nets rerouted, 53 changed and 0 neighbours

The table compares the plan with the layout of run I-L1.

=============================  =================================  =================================
Figure                         Plan                               Result (run I-L1)
=============================  =================================  =================================
spare cells used               22 (table of the plan, section     22, the same cells by class and
                               2.2)                               island (``spares.txt`` of the
                                                                  stage)
islands used                   00, 01, 02, 07, 11                 00, 01, 02, 07, 11
spare flops used               2 (error[3], write_data[3])        2
cells added, removed, resized  0                                  0 (sign-off ``frozen``, run I-S1)
or moved
nets rerouted                  53 (20 new, 18 extended, 15 cut)   53, with no neighbour moved
wire length                    no figure                          370,483 um against 370,166 um,
                                                                  +317 um (sign-off, run I-S1)
masks                          metal and via only                 M2 to M6 and V1 to V5 (section 3)
=============================  =================================  =================================

2 Slack of the new paths
========================

The paths of ``eco/cpl_error.paths`` were timed before the run on wires
estimated from the placement (run I-P1) and after it on the final ECO
layout with the parasitics that sign-off extracted in run I-S1 (``make
metal-eco-paths``, run I-W1), at SS for setup and FF for hold. The table
gives the 1.0 GHz grade, and the 900 MHz grade's setup slack is 111 ps
higher on each path, since only the period differs. Hold is the same at
both grades.

=========================  ============  ============  ============  ============
Path                       Setup before  Setup after   Hold before   Hold after
=========================  ============  ============  ============  ============
accept to error[3]         +228.4 ps     +252.3 ps     +49.1 ps      +43.4 ps
code bits to error[3]      +384.5 ps     +457.2 ps     +93.1 ps      +82.3 ps
write clear to error[3]    +291.8 ps     +340.8 ps     +38.3 ps      +41.6 ps
error[3] loop              +770.2 ps     +769.0 ps     +49.2 ps      +49.7 ps
wdata[3] to write_data[3]  +740.6 ps     +757.8 ps     +34.5 ps      +32.7 ps
wfire to write_data[3]     +768.5 ps     +775.3 ps     +19.5 ps      +21.8 ps
read to read_data[3]       +189.3 ps     +209.4 ps     +23.2 ps      +36.3 ps
read_data[3] to rdata[3]   +595.4 ps     +617.7 ps     +51.0 ps      +39.3 ps
rdata[3] to its port       +807.5 ps     +809.6 ps     +54.9 ps      +54.2 ps
=========================  ============  ============  ============  ============

At 900 MHz run I-W1 gives +313.3 ps for the accept path and +320.4 ps for
the read path, the worst two. Every new path keeps more than the block's
worst slack, and the worst new hold path (``wfire``, +21.8 ps) is above the
flow's 10 ps repair margin. Sign-off's whole-block figures did not move:
setup +88.5 ps at 1.0 GHz and +152.3 ps at 900 MHz, hold +9.5 ps at FF
(run I-S1), against +88.5 ps, +152.6 ps and +9.5 ps of release 2.1.

3 Mask list
===========

``make metal-eco-masks`` (run I-M1) compared release 2.1's GDS with the
ECO's layer by layer (``runs/mask_list_2_2.rst``). Ten masks differ: M2,
M3, M4, M5 and M6, and V1, V2, V3, V4 and V5. No base layer, M1, V0, V6 or
M7 changed, and no pin or label layer. M1 holds 21 more shapes after the
ECO, all inside existing M1 shapes, so its merged XOR is empty. The list
is a record beside sign-off's frozen check, which holds the base layers,
pins and outline.

4 Runs
======

The table lists the runs of the release.

======  ================================  =========================================================
Run     Step                              Result
======  ================================  =========================================================
I-P1    plan timing                       ``make metal-eco-plan``: the stage in plan mode, paths on
                                          the placement estimate (``doc/eco_cpl_error.rst``)
I-E1    equivalence, first change list    the ECO netlist against the patched RTL could not close
                                          ``read_data[3]``, whose port reset the list left out
I-E2    equivalence, second list          ``make metal-eco-equiv``: equivalent, 16 s, with the two
                                          spare flops named as their RTL registers
I-L1    ECO stage                         53 nets, 0 markers, 0 neighbours, every cell in place
I-S1    sign-off in the build folder,     both ECO configurations: 30 checks pass, ``rebuilt``
        with ``--record``                 fails, since ``views/metal_eco`` was not yet committed;
                                          own checks of the ECO layout pass (layers, floorplan,
                                          scan check, shift simulation of 16 chains, four-state
                                          simulation)
I-S2    clean checkout, ``--release``     both ECO configurations: 29 pass, ``frozen`` and
        at aa84616                        ``goals`` fail, because make had not built release
                                          2.1's final layout that ``frozen`` starts from, and
                                          ``lock`` was not applicable in a folder without the
                                          lock; fixed in the Makefile at 52f04b6
I-S3    clean checkout to GDS,            ``make signoff SIGNOFF_ARGS=--release`` at 52f04b6 beside
        views, release runs               the lock, empty home folder: release 2.1's final DEF
                                          rebuilt byte for byte (MD5 prefix 3c128f59bfdeb910),
                                          ECO applied, own checks pass
I-R1    release sign-off, 1.0 GHz         ``SIGNOFF PASS``, 32 checks, lock and record compared
I-R2    release sign-off, 900 MHz         ``SIGNOFF PASS``, 32 checks, lock and record compared
I-D1    DRC of the rerouted nets          default draw and four seeds, no counted marker
                                          (``drc_coverage_2_2.rst``)
I-W1    new paths after the run           ``make metal-eco-paths`` on the parasitics of run I-S1
I-M1    mask list                         ``make metal-eco-masks``: ten masks
I-B1    release 2.1 after the split       ``make signoff-base SIGNOFF_ARGS=--release`` on a clean
                                          checkout of 2e910bb beside the lock, empty home folder,
                                          70 min: both grades ``SIGNOFF PASS``, 31 checks, with
                                          the figures of runs H-R5 and H-R6
I-U1    changed-line mutants              ``make metal-eco-mutants``, seed 1: 17 of 26 caught;
                                          the new length phase catches mutant 21
I-U2    survivor proofs                   ``make metal-eco-mutant-proofs``: seven survivors
                                          proved equal, mutant 21 left unproven as it must be;
                                          a per-bit proof of mutants 11 and 19 had not ended
                                          after 20 min and was stopped
I-U3    survivor netlists                 ``make metal-eco-mutant-netlists``: mutant 11's netlist
                                          equal to the patched RTL, mutant 21's different;
                                          mutant 19 inconclusive and left out
I-L2    ECO stage with tap lines          all six taps match, 53 nets, DEF equal to run I-L1's
                                          (MD5 prefix e67dba93f1c7202a); wire report of the 18
                                          extended nets (``reports/wires.txt``)
I-T1    tap faults                        ``make metal-eco-tap-faults``: the stage stops on both
I-X1    four-state bench with ``ERROR``   33 checks pass on the ECO's final netlist and on the
                                          patched RTL; 1 of 33 fails on release 2.1's netlist
I-D3    DRC seed screen                   seeds 34 to 90 (``drc_coverage_2_2.rst``)
I-D4    DRC of the open windows           seeds 36, 72, 35, 41, 50 and 18: no counted marker,
                                          31 of 33 windows checked with run I-D1
I-C1    CI                                ``.ci/run`` at 6daeb3b in a fresh clone, environment
                                          cleared but the search path: 16 steps pass in 9 min
I-C2    CI                                ``.ci/run`` at bc7a5f0 in a fresh clone, environment
                                          cleared but the search path: 16 steps pass in 10 min
I-S4    clean checkout to GDS,            ``make signoff SIGNOFF_ARGS=--release`` at 9008d8c beside
        views, release runs               the lock, empty home folder, 80 min: both DEFs equal
                                          to runs I-S3 and I-L2, own checks pass, the four-state
                                          bench with its three ``ERROR`` reads among them
I-R3    release sign-off, 1.0 GHz         ``SIGNOFF PASS``, 32 checks, lock and record compared
I-R4    release sign-off, 900 MHz         ``SIGNOFF PASS``, 32 checks, lock and record compared
I-W2    clock arrivals                    ``make worst-paths`` on the ECO layout and the
                                          parasitics of run I-R3
I-W3    port register spread              ``make worst-paths`` with the port registers' spread,
                                          on release 2.1 (parasitics of run I-B1) and on the
                                          ECO layout (run I-R3): 9.7 ps on ``clk`` in both,
                                          2.3 ps on ``s_axil_aclk``
I-N1    drop per rail                     ``make ir-rail-estimate`` on the ECO layout with the
                                          powers of runs I-R3 and I-R4
======  ================================  =========================================================

5 Checks seen failing
=====================

Each stop of the ECO stage was seen on a planted fault: a name that the
database lacks (``eco/fault_missing_name.changes``), a name that finds two
objects (``eco/fault_ambiguous_name.changes``), a router marker left
after the repair (``eco/fault_route_marker.tcl``), a moved neighbour
(``eco/fault_moved_neighbour.tcl``) and held neighbours
(``eco/fault_held_neighbours.tcl``). The tap check stopped the stage on a
shifted synthesis number and on a number with no tap line (run I-T1),
the wire report on a net that the DEF lacks and on an unknown kind, and
the corrected DRC window script's test on the script of run I-D1. The
four-state bench's read after the failing completion failed on release
2.1's netlist (run I-X1), and the survivor proof left mutant 21 unproven.
The mask list was seen failing on a
poly shape, an unknown layer and a missing top cell. The equivalence check
failed on the first change list (run I-E1), and sign-off failed in runs
I-S1 and I-S2 for the reasons in section 4.

6 Not run
=========

The equivalence check of the ECO netlist runs only with the two used spare
flops renamed to their RTL registers (``eco/cpl_error.registers``),
because the checker pairs registers by name and was undecided without it.
Mutant 19 widens ``error`` by a bit that reads back in ``ERROR`` and
may power up at 1, so neither proof decides it, and it rests on the
argument in ``tests/eco/cpl_error_mutants.rst``. DRC
windows 4,1 and 5,1 are drawn by no screened seed and stay unchecked. The
stock-class DRC markers were not examined.

7 Release run
=============

Run I-S4 printed these lines for the 1.0 GHz configuration (run I-R3),
and the 900 MHz configuration ended the same way (run I-R4)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      17 of 17 items passed, 2 s
    PASS  frozen       3 of 3 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  drc          3 of 3 items passed, 559 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       20 of 20 items passed, 588 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS winch_csa_1ghz_metal_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS winch_csa_metal_eco: 32 passed; not applicable: antenna, levels

The own checks on the ECO layout ended with the four-state bench's new
reads::

    PASS ERROR after reset: read 0x00000000, expected 0x00000000 under mask 0x0000000f
    PASS ERROR after a completion with a non-zero code: read 0x00000008, expected 0x00000008 under mask 0x0000000f
    PASS ERROR after the clear: read 0x00000000, expected 0x00000000 under mask 0x0000000f
    33 passed, 0 failed

Runs I-R1 and I-R2 of commit 52f04b6 ended the same way, before the
fixes of the review's findings.
