.. ===========================================================================
.. release_notes.rst
.. Release notes of Winch-CSA 1.0
.. ===========================================================================

===========================
Winch-CSA 1.0 release notes
===========================

1 Release
=========

Release 1.0 is the first hand-off of the Winch-CSA block to chip
integration. It was built from commit f957d09 by ``make signoff`` on a
clean checkout (run D-S2), which ended in ``SIGNOFF PASS``, and
``signoff run signoff/winch_csa.toml --release`` passed on another clean
checkout of the same commit, beside the locked limits, with nothing open
(run D-R2). The check lines of the two runs are in
``runs/signoff_excerpt.rst`` and ``runs/release.rst``.

2 Contents
==========

The table lists what the release contains.

====================  ===============================================================  ==================
Item                  Content                                                          Where
====================  ===============================================================  ==================
design                SystemVerilog RTL, SRAM wrappers and macro models                ``rtl/``, ``models/``
verification          testbench of 12 runs, reference model, case files, four-state    ``tb/``, ``tests/``,
                      and scan shift benches                                           ``model/``
implementation        constraints, synthesis, floorplan, grid, scan, placement, clock  ``constraints/``,
                      tree, routing, ECO and view stages                               ``flow/``, ``tools/``
committed views       abstract LEF, Liberty at SS, TT and FF, hand-off SDC of          ``views/``
                      ``func`` and ``shift`` at SS and FF
built views           GDS, routed netlist with scan, SPEF at SS, TT and FF             ``make views``
documents             specification, interface datasheet, integration notes, design    ``doc/``
                      review, these notes
records               run table, run records, recorded sign-off figures                ``runs/``
sign-off              configuration, limits and open items                             ``signoff/``
====================  ===============================================================  ==================

3 Tools
=======

The table gives the versions of the tools that built the release, as
``tools/README.rst`` records them, and of the sign-off command.

=============================  ===============================================
Step                           Version
=============================  ===============================================
synthesis (gatesyn)            0.19.0 source=058d8684d804
place and route (laypnr)       0.25.0 source=a6fef608b6be
simulation (Poppy)             2026-12-14 3b6340a265dc
equivalence (eqcheck)          0.14.0 source=38f893b5e77d
sign-off                       ``signoff`` 1.6d
=============================  ===============================================

4 Known limits
==============

The SRAM macros have typical-only Liberty views. Timing through a macro
carries a 10% derate at every corner, and the power of 64.1 mW and the
static drop of 1.25% on VDD and 1.21% on VSS rest on the macros' typical
views and on the power that the specification assumes for them. These
figures are estimates.

The sign-off DRC runs the kit's deck on 48 of the 240 windows of the
die, so a fifth of the die was checked by the deck. In those windows it
also found 27,521 markers in 12 rules that stock blocks of the kit break
too, which sign-off does not judge. The router's own check covered the
whole die with no marker. The kit has no LVS deck, so sign-off's LVS
traces the metal and vias of the GDS to the cells' pins and extracts no
device.

Sign-off feeds the supply over the whole length of the M7 straps. Fed
only at their ends, the static drop is 3.97% on VDD and 3.82% on VSS,
over the specification's 3% (``runs/ir_strap_ends.rst``). The integration
notes give both figures.

The hold slack of +9.7 ps at FF is the thinnest margin of the block
(``runs/worst_paths.rst``). Of the 50 mutants of each draw, five of the
default draw and two each of the seed 2 and seed 3 draws survive the
testbench, each with a written reason (``runs/mutant_survivors.rst``).
Bit 26 of the ISSUED counter is among them, since no run is long enough
to reach it.
