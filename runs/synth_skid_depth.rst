.. ===========================================================================
.. synth_skid_depth.rst
.. First synthesis and the return skid depth
.. ===========================================================================

==============================
First synthesis and skid depth
==============================

The first synthesis of the full RTL ran at the SS corner with LVT and RVT
cells, kept registers, inferred clock gates and the functional constraints.
The return skid depth was then swept over its allowed range to come nearest
the planned 48,000 cells. The table gives the counts of that sweep.

=====  =========  =========  ===========  ===========  =====================
Depth  All cells  Registers  Clock gates  Ideal WNS    Synthesis estimate
=====  =========  =========  ===========  ===========  =====================
2      29,769     5,970      478          -67.4 ps     met, 2 ps spare
4      30,596     6,314      494          -33.8 ps     met, 0 ps spare
8      31,668     6,978      526          -51.5 ps     met, 2 ps spare
=====  =========  =========  ===========  ===========  =====================

One entry of depth adds about 268 cells, not the 650 of the plan, because
each skid entry holds the 20 bits that the lookup needs (identifier,
generation and status) once the channel echo has been checked at the port.
Depth 8 comes nearest 48,000 and is the default from this run on.

The design stays about 16,000 cells under the estimate at every depth. The
unit estimates of the plan were high for the walker (581 cells against
4,500), the issue stage (637 against 4,000) and the counter banks (2,632
against 7,000), and low for the sub-operation banks (11,796 against 4,500),
whose 256-bit bitmaps and free search dominate. No logic was added to reach
the estimate. The core is sized from the synthesized area, so the outline
follows the smaller design.

The ideal-clock worst paths were the free identifier search in the
sub-operation banks, the 32-bit event counters of the register file and the
40-bit page address adder of the walker. All met after placement (run
A-t3, +68.7 ps).

Count against the estimate
==========================

Each sub-operation identifier later got its own 4-bit generation
(``signoff_open_items.rst``), which added about 16,000 cells. The frozen
netlist has 48,079 standard cells and ten macros at depth 8, within 0.2%
of the specification's estimate of 48,000. The table gives the count against the estimate and
against the ceiling of the sign-off size check, which is 1.5 times its
``cells`` setting of 96,000 (twice the estimate, because synthesis
settings alone move the count by about half).

================================  ========  ==============================
Figure                            Cells     Source
================================  ========  ==============================
specification's estimate          48,000    specification, section 2
frozen netlist, depth 8           48,079    sign-off size check, run D-S2
same, with the ten macros         48,089    synthesis report
ceiling of the size check         144,000   sign-off limits
================================  ========  ==============================
