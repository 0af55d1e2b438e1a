.. ===========================================================================
.. integration.rst
.. Integration notes for placing Winch-CSA in the controller
.. ===========================================================================

===========================
Winch-CSA integration notes
===========================

1 Block
=======

Winch-CSA is delivered as one hard block, ``winch_csa``, routed on M1 to M7
with no shape above M7. It is long and narrow, 291.60 x 72.90 um (4:1,
21,258 um2), and is placed between the flash channel sequencer row on the
north and the DRAM buffer manager on the south. The outline is fixed at
RTL freeze. One layout serves two speed grades, with the core clock at
1.0 GHz and at 900 MHz. Ports, fields, registers and reset behaviour are
given in the Winch-CSA interface datasheet. The figures quoted here come
from the release 3.0 layout and its hand-off views (run J-V1, built from
the sources of commit f2d953c), and its sign-off runs. Figures of earlier
layouts name their release.

2 Hand-off views
================

``make views`` builds the views from the final layout into
``build/views``, and ``make signoff`` builds and checks them before the
sign-off run. The small views are also committed in ``views/``, and the
sign-off run fails if they differ from the ones just built. The table
lists the views with their corners and modes.

===================================  =========  ============  =========  =========
View                                 File       Corners       Modes      Committed
===================================  =========  ============  =========  =========
layout, merged with the cell         ``.gds``   all           all        no
layouts, macros as empty cells
abstract with pins, M7 supply pins   ``.lef``   all           all        yes
and obstructions on M1 to M7, the
supply pins left open
timing model                         ``.lib``   SS, TT, FF    all        yes
routed netlist with scan             ``.v``     all           all        no
extracted parasitics                 ``.spef``  SS, TT, FF    all        no
constraints, one file per grade,     ``.sdc``   SS, TT, FF    ``func``,  yes
mode and corner                                               ``shift``
===================================  =========  ============  =========  =========

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C) of the ASAP7 libraries. Each timing model was written in a session
with only its own corner loaded, so the FF model carries FF clock-to-output
delays. The models were written from the functional constraints without a
driving cell on the ports, so no port driver is counted into their arcs,
and their delays carry the block's derates (section 6).
The hand-off SDC files stand alone. They hold only plain commands and
numbers, and need no script of this repository. Section 5 describes their
port delays.

``make views`` also checks the views. The LEF must carry every signal
port of the netlist on the edge that the pin order file gives, supply pin
shapes on M7 alone, no shape outside the outline and no layer above M7.
No obstruction may overlap a supply pin or come closer to it than the
spacing of the pin's width on that layer, and on M7 the obstructions and
the supply pins with that spacing must cover the whole outline. Each
Liberty file must carry every port with its arcs and both clock pins.
The GDS must hold no shape above M7. Each hand-off SDC is read back in a
fresh timer session with the routed netlist, the Liberty and the SPEF of
its own corner, and must match every object and leave no endpoint
unconstrained. The LEF and the Liberty are then read one level up, in a
wrapper, as section 6 describes.

3 Clocks
========

The block has two clock pins. The table gives their frequencies in each
grade and mode.

=================  ===========  ===========  =========  ==================================
Pin                1.0 GHz      900 MHz      ``shift``  Source
=================  ===========  ===========  =========  ==================================
``clk``            1,000 MHz    900 MHz      100 MHz    core clock
``s_axil_aclk``    500 MHz      450 MHz      100 MHz    ``clk`` divided by two outside
                                                        the block, in phase
=================  ===========  ===========  =========  ==================================

The rising edges of ``s_axil_aclk`` coincide with every second rising edge
of ``clk``. The block times paths between the two clocks as synchronous,
and the chip must keep the skew between the two clock pins within 40 ps,
early or late. The block's constraints add this skew to the clock
uncertainty of the paths between the two clocks. The AXI4-Lite ports are
timed against ``s_axil_aclk`` at the block's pin, and the chip must time
its side of that port against the same clock.

The table gives the mean insertion delay from each clock pin to the
registers that it clocks, on the parasitics of the hand-off views of the
release 3.0 layout (run J-V1). The delays are the same in both grades.
The chip's clock tree must balance the block's registers against its own
with these delays.

=================  ==========  ==========  ==========
Pin                SS          TT          FF
=================  ==========  ==========  ==========
``clk``            246.8 ps    178.7 ps    140.6 ps
``s_axil_aclk``    211.5 ps    151.3 ps    117.4 ps
=================  ==========  ==========  ==========

The ``s_axil_aclk`` delays are 26.6 ps (SS) and 15.1 ps (FF) longer than
release 2.1's (run H-V9), and those of ``clk`` 10.7 ps (SS) and 4.5 ps
(FF) shorter, so the chip's tree must be balanced again.

4 Resets
========

``rst_n`` resets the core and ``s_axil_aresetn`` the AXI4-Lite port. Both
are active low, asserted asynchronously and released inside the block at a
clock edge, after a two-flop synchroniser and two more flops. Each may be
asserted alone, at any time. While the logic behind a port is in reset,
the port shows no ``ready``. Section 6 of the interface datasheet gives
the edges at which each port stops and resumes.

``rst_n`` must stay low for at least three ``clk`` cycles, and
``s_axil_aresetn`` for at least four ``s_axil_aclk`` cycles. A port can
still transfer at the first three core edges or the first four AXI edges
of a reset, so the sequencers, the FTL lookup block and the AXI master
must still be in reset at those edges.

A core reset alone empties every queue, frees every sub-operation and tag,
drops every command in progress, and clears the control register and the
counters. No core port accepts a transfer until the 64-cycle sweep of the
counter banks after the release has ended. The AXI readies are low while
the core is in reset, and an AXI access that the core reset catches gets
SLVERR (interface datasheet, section 6.2).

An AXI reset alone resets only the AXI4-Lite handshake and response
registers. An access in progress is abandoned and gets no response. The
command path keeps running and the registers keep their values.

The sequencers and the FTL lookup block must share the core reset. A core
reset restarts sub-operation identifiers and generations at 0, so a return
from before the reset could match a new sub-operation. The sequencers must
therefore drop every page operation and return from before the reset, and
the FTL lookup block every descriptor and extent, before any core
``ready`` of the block rises again. Commands outstanding at a core reset
get no completion.

5 Port timing
=============

Budgets count from the mean clock arrival at the block's registers. Every
core port is registered at its edge, and every ``ready`` output comes
straight from a register.

``cpl_ready`` must not wait on ``cmd_ready`` or ``ext_ready``. A
descriptor whose tag is busy waits for the completion of that tag
(interface datasheet, section 4.1), so an FTL lookup block that takes
completions only after its descriptor has been taken would deadlock the
block.

The table gives the input and output delay that the chip may use on each
interface.

==================================  ===============  =========  ==========  ==========
Ports                               Clock            Mode       1.0 GHz     900 MHz
==================================  ===============  =========  ==========  ==========
``cmd_``, ``ext_``                  ``clk``          ``func``   400 ps      445 ps
``cpl_``                            ``clk``          ``func``   450 ps      500 ps
``chan_``, ``rtn_``                 ``clk``          ``func``   500 ps      555 ps
``s_axil_``                         ``s_axil_aclk``  ``func``   1,000 ps    1,110 ps
``scan_en``, ``scan_mode``,         ``clk``          ``func``   500 ps      555 ps
``scan_in``, ``scan_out``
all ports                           100 MHz          ``shift``  5 ns        5 ns
==================================  ===============  =========  ==========  ==========

Each budget applies to input and output delay alike. The block is timed
with each input driven by ``BUFx4_ASAP7_75t_R`` and each output loaded with
4 fF. The hand-off SDC comes as one file per grade, mode and corner. The
1.0 GHz grade's files are ``winch_csa_1ghz_func_SS.sdc``,
``winch_csa_1ghz_func_TT.sdc``, ``winch_csa_1ghz_func_FF.sdc``,
``winch_csa_1ghz_shift_SS.sdc``, ``winch_csa_1ghz_shift_TT.sdc`` and
``winch_csa_1ghz_shift_FF.sdc``, and the 900 MHz grade's are the same
without ``_1ghz``. The two grades' files differ only in the periods and
budgets, and the shift files only in the bounds on the reset pins. Each file
writes a budget as a delay from the clock edge at the pin, with the mean
insertion delay of section 3 at its own corner added to input delays and
subtracted from output delays. The insertion delay carries the block's
derate of the side that each check reads, 1.05 for maximum input and
minimum output delays and 0.95 for the others. A file is therefore exact
at its own corner only, and the chip must time each corner with that
corner's file.

The shift files leave ``scan_en`` free, because a timer that holds the
test enable of the clock gates at 1 drops their clock arc and leaves the
registers behind them untimed. In shift mode ``scan_en`` stays at 1, so
its path to ``scan_out`` through the gates at the chain ends is a false
path there, and the files take it out with the reason beside it. The
shift simulation asserts that ``scan_en`` is high at every rising clock
edge of the shift (section 9).

6 Timing model at the chip level
================================

The Liberty models are read with ideal clocks until the chip's clock tree
is built. The timer then moves the block's clock pin ahead of the edge by
the clock tree delay of the model (the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the pin), so that the block's registers
are clocked at the edge together with the chip's own. The timer takes the
minimum delay on the capture side of setup and the launch side of hold,
and the maximum on the other two. It takes both at zero transition,
whatever the transition of the clock. The table gives them.

=================  ==========  ==========  ==========  ==========  ==========  ==========
Pin                SS min      SS max      TT min      TT max      FF min      FF max
=================  ==========  ==========  ==========  ==========  ==========  ==========
``clk``            207.7 ps    238.6 ps    151.8 ps    176.9 ps    119.6 ps    142.2 ps
``s_axil_aclk``    164.3 ps    181.5 ps    120.7 ps    133.5 ps    95.8 ps     106.6 ps
=================  ==========  ==========  ==========  ==========  ==========  ==========

The models carry the block's own derates. The layout tool writes the
setup and hold checks of the inputs under the views constraints' derates,
but their clock-to-output and combinational delays without them, so
``make views`` multiplies those delays by the constraints' global derates,
the early (minimum) tables by 0.95 and the late ones by 1.05. No port path
of this layout passes a macro, so the macros' own derates do not apply to
the ports. The chip must time the models with no derate on the block's
cell, for example ``set_timing_derate -cell_delay -early 1.0`` and
``-late 1.0`` on ``winch_csa_SS/winch_csa``, and apply its own derates to
its own cells only.

The model was written with ``scan_en`` and ``scan_mode`` free, so it holds
the arcs of both modes, and its arcs carry no condition. In functional
mode the chip must hold ``scan_en`` and ``scan_mode`` at 0 by case
analysis on the block's pins, which removes their arcs. ``scan_out``
then keeps a clock-to-output arc from ``clk``, although the block holds
it low in that mode, so the chip sees a path that is not there. In shift
mode the chip must hold ``scan_mode`` at 1 on the block's pin and take
out the path from ``scan_en`` to ``scan_out``, as the shift files do.

``make views`` reads the LEF and Liberty of SS, TT and FF in a wrapper
that ``scripts/readback_wrapper.py`` writes. The wrapper holds the block
and a ``DFFHQNx1_ASAP7_75t_R`` register of the kit on every port that has
a port delay in the hand-off SDC, 1,106 of the 1,110, the scan ports
included. Each input register drives its port through
``BUFx4_ASAP7_75t_R``, and each port net carries the SDC's 4 fF together
with the pins of the wrapper's registers. A fresh timer session for each
grade, mode and corner reads the kit's cells, the block's LEF and Liberty
of that corner, and the clocks, uncertainties and global derates of the
hand-off SDC of that mode and corner, with the block's cell exempt from
the derates. The SDC's case analysis and false paths are set on the
block's pins, as the chip would set them. The clock pins take the
transition that the SDC's driver gives them, 36.6 ps early and 37.7 ps
late on ``clk`` at SS.
The session fails if a pin of the LEF and of the Liberty differ in name
or direction.

Each wrapper slack, at each check and edge, is compared with the slack of
the same port in the block's own read-back of the hand-off SDC. The two
differ only in where the outside end of the path lies. Call that point
the outside time: the arrival at an input pin, or the required time at an
output pin, measured from the clock edge at the block's clock pin. In the
block's read-back the edge reaches the clock pin through the SDC's
driver, 14.6 to 16.8 ps after the clock edge on ``clk`` at SS, and the port
delay of the budget lies inside the arrival or required time. In the
wrapper the clock pin is ahead of the ideal edge by the clock tree delay.
The expected wrapper slack is the block's slack plus the outside time in
the SDC less that in the wrapper, for input setup and output hold, where
a later outside time costs slack. For input hold and output setup it is
the block's slack plus the outside time in the wrapper less that in the
SDC.

For an input with budget *B* the outside time in the SDC at setup is *B*,
plus the derated mean arrival of section 5 and the driver delay, less
the driver delay on the clock pin. In the wrapper it is the outside
register's delay to the pin plus the clock tree delay. The wrapper's
setup slack thus exceeds the block's by the part of the budget that the
outside register leaves unused, plus the distance between the two
references, the SDC's derated mean arrival and the Liberty's clock tree
delay. For a rising ``cmd_valid`` at SS in the 900 MHz grade the wrapper
reads an outside time of 700.2 ps in the SDC and 336.9 ps in the wrapper,
with a clock tree delay of 207.7 ps.

The check fails on a wrapper slack more than 5 ps above the expected one
or more than 25 ps below it, on a path that only one of the two sessions
finds, and on a wrapper port that the read-back of a mode does not time.
The one exception is ``scan_out`` in functional mode, where the check
requires that the block has no path and only reports the wrapper's slack
(``WRAPPER_ONLY`` in the Makefile). It runs for each grade, with that
grade's hand-off SDC and limits. The table gives the wrapper slack less
the expected one, in ps, by kind of path over the 1,106 ports of the
release 3.0 views (run J-V1) in shift mode. Both grades give the same
figures. Functional mode gives the same or narrower ranges, since it does
not time ``scan_en`` and ``scan_out``.

=============  ===============  ===============  ===============
Paths          SS               TT               FF
=============  ===============  ===============  ===============
input setup    -10.3 to +7.1    -10.3 to +3.4    -9.7 to +3.4
input hold     -11.0 to +8.8    -7.7 to +8.8     -5.8 to +8.3
output setup   -4.7 to -1.1     -4.3 to -1.2     -4.3 to -1.2
output hold    +0.4 to +3.2     +0.6 to +3.1     +0.7 to +3.1
=============  ===============  ===============  ===============

A positive figure means that the wrapper, and so the chip, sees more
slack than the block's own timing. On the release 3.0 layout three groups
of paths are optimistic by more than 5 ps, and the check allows them the
bounds of the table (``WRAPPER_ALLOW`` in the Makefile). The chip must
keep that margin on those paths and 5 ps on every other path to and from
the block's ports.

==================  ==========  ====================  =================
Paths               Check       Worst, corner         Margin at the chip
==================  ==========  ====================  =================
``rtn_valid[*]``    setup       +6.9 ps, SS           8 ps
``rtn_data[*]``     setup       +7.1 ps, SS           8 ps
``scan_in[*]``      hold        +8.8 ps, SS and TT    9 ps
==================  ==========  ====================  =================

The paths beyond 5 ps are the setup of ``rtn_data[40]``,
``rtn_data[41]``, ``rtn_data[54]`` to ``rtn_data[56]`` and ``rtn_valid[1]``
at SS, and the hold of ``scan_in[2]``, ``scan_in[6]`` and ``scan_in[7]`` at
every corner. The model writer leaves out cell arcs that start at an
output pin (a full adder's carry to its sum), and the block's own worst
path of each of the six setup paths runs through such an arc. The three
``scan_in`` ports have the long port nets of this layout, 90 to 104 um
from the pin to the first buffer and 11.1 to 16.0 fF at SS, where every
other scan input has at most 18 um and 2.1 fF. The same two causes were
traced on release 2.1's layout, whose views needed 8 ps on ``rtn_valid``
setup, 7 ps on ``rtn_data`` setup and 6 ps on ``scan_in[1]`` hold (run
H-V9, and section 7 of the run record "Wrapper read-back of every mode
and corner"). Release 2.0's views were within 5 ps on every path. On
release 1.1's layout six setup paths of ``rtn_data`` and
``rtn_valid[1]`` read 5.1 and 5.2 ps and the hold of
``s_axil_awaddr[0]`` 11.9 ps (run G-V3), because the layout tool's model
writer takes an ideal ramp at the clock pin where the block's timing has
the SDC's driver, and that pin net held 15.5 fF.

7 Pins
======

The pin order file ``flow/pin_order.cfg`` gives the edge, the span and the
order of every port, and the floorplan places the pins from it. The LEF
view gives their layers and positions. The table gives the edge of each
port group.

=====  =========================================================================
Edge   Ports
=====  =========================================================================
north  ``chan_`` and ``rtn_``, in the sequencers' order with channel 0 first
       from the west, each channel's pins within one eighth of the edge
west   ``cpl_``, ``ext_`` and ``cmd_``, from the south end
south  ``s_axil_`` towards the west end, ``clk`` and ``rst_n`` within 10% of
       the centre
east   ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
=====  =========================================================================

8 Power
=======

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, which run
north and south over its full height. The stack ends at M7, so the chip's
grid joins them only where they meet the block's north and south edges.
The table gives the straps of the block's grid (specification, section
12.3).

=======================  ===========  ========  ==========  ================
Straps                   Direction    Width     Pitch       Share of tracks
=======================  ===========  ========  ==========  ================
M7 over macro columns    north-south  0.544 um  2.752 um    22.6% of M7
M7 elsewhere             north-south  0.544 um  8.704 um    (both together)
M6                       east-west    0.288 um  5.696 um    14.8% of M6
M5 over each macro       north-south  0.408 um  1.074 um    six pairs
=======================  ===========  ========  ==========  ================

Each pitch holds one ``VSS`` and one ``VDD`` strap, 0.128 um apart on M7.
The macro columns are the five back-to-back macro pairs on the south edge,
16.72 um wide each; over them the M7 straps take about half of the tracks.
49 pairs of M7 straps span the full height. The x position of every strap
end is in ``signoff/winch_csa.feeds.toml``, which ``make feeds`` writes
from the final layout, and in the LEF's ``VDD`` and ``VSS`` pins.

**Feed.** The chip must join every M7 strap end, on the north and on the
south edge, with metal as wide as the strap. The macros on the south edge
draw 57.5 mW of the block's 70.7 mW at 1.0 GHz, and most of their current
comes in at the south ends of the straps over the macro columns, so those
joints matter most. The block's drop is signed off with the block fed at exactly these
points: one square of the strap's width at each strap end, 28 nm inside
the edge. No joint is assumed on the east and west edges.

The LEF obstructs M1 to M7 over the whole outline, except on M7 around
the supply pins. There the obstruction is cut back from each strap by
0.072 um, the spacing that a wire as wide as the strap needs on M7, so
the chip's router sees the straps as open pins. No other metal of the
block lies that close to a strap, and the gaps are too narrow for a wire,
so the chip cannot route signals over the block on M7.

**Drop.** The block takes 3% of the supply per rail of the chip's static
drop budget, at the slow corner (SS, 0.63 V, 100 C), measured from its M7
strap ends to the cells. The drops of the chip and the block add, so the
chip must budget its own drop to the strap ends from the rest. The macros
are assumed to draw 1.5 mW for each 1R1W macro and 1.0 mW for each
single-port macro, 13.0 mW in all, on top of their Liberty's internal
power. With the activity of the testbench's
workload run the release 3.0 layout draws 70.7 mW at SS at 1.0 GHz,
57.5 mW of it in the macros, and 65.1 mW at 900 MHz.

The table gives the static drop that sign-off measured fed at the strap
ends, and the worst rail of an estimate in which each macro rail draws its
own share (the solver ties each macro's supply rails into one node).

=================  ===============  ===============  ====================
Grade              VDD (sign-off)   VSS (sign-off)   Worst rail
=================  ===============  ===============  ====================
1.0 GHz            2.05%, 12.9 mV   1.93%, 12.2 mV   2.64%, CB2 VDD
900 MHz            1.89%, 11.9 mV   1.77%, 11.2 mV   2.44%, CB2 VDD
=================  ===============  ===============  ====================

The figures are those of runs J-S2, J-N1 and J-N2 on the release 3.0
layout. Decap has no current in the static solve, and the spares add only
their leakage. With the pins held over their whole length the drop of release
1.1's layout was 0.34%, and without the south joints over the macro
columns 7.67% (probes E-P2 and E-P1, ``runs/ir_grid_1_1.rst``). These
figures rest on the macros' typical-only views and the assumed macro
power, and are estimates.

9 Scan
======

The block has full scan with 16 chains. The table gives the scan ports.

=============  ===  =====  ==================================================
Port           Dir  Width  Function
=============  ===  =====  ==================================================
``scan_en``    in   1      shift enable, also the test enable of every clock
                           gate
``scan_mode``  in   1      test mode, passes both reset pins straight through
``scan_in``    in   16     chain inputs
``scan_out``   out  16     chain outputs
=============  ===  =====  ==================================================

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. The tester
holds ``scan_mode`` at 1 for the whole test and controls both resets
through their pins. To shift, it sets ``scan_en`` to 1 and clocks both
clock pins in phase at 100 MHz for as many cycles as the longest chain has
flops. It then sets ``scan_en`` to 0 for the capture cycles and to 1 again
to unload. Only shift is a timed mode of the block, so capture cycles must
be applied at a speed that the chip's own test timing covers.
``scan_out`` is gated by ``scan_en``, so it is low during capture.

Chains 0 to 14 hold 741 to 745 core registers each, and chain 15 holds
the 87 AXI registers and two spare flops, so no chain mixes clocks and the
tester shifts 745 cycles. The scan flops have only an inverted output, so each chain
inverts or not by the parity of its length. The layout flow writes the
chain list with every flop in order (``build/place/winch_csa_scan_chains.txt``).
``scan_out`` is low whenever ``scan_en`` is low.

The shift simulation shifts a pattern through all 16 chains of the routed
netlist and asserts that ``scan_en`` is high at every rising clock edge
of the shift. The false path of the shift SDC from ``scan_en`` to
``scan_out`` rests on this.

10 Estimates
============

The SRAM macros have typical-only Liberty views. The block's timing
through a macro therefore carries a 10% derate on the macro's delays and
checks at every corner, and the power and static drop figures of section 8
rest on the macros' typical views. These figures are estimates, and the
chip must check them against the memory compiler's own views once those
exist.

11 Release 2.0
==============

Release 2.0 adds the 1.0 GHz grade and builds the channel pause of release
1.2 from the RTL, on a new layout. The outline, pins, pin order and supply
straps are those of release 1.2, so the chip's floorplan stays as it is,
but placement, clock trees and routing are new. The table lists what
changes for integration.

=============================  ==============================================
Item                           Release 2.0 against release 1.2
=============================  ==============================================
Grades                         the core clock at 1.0 GHz or 900 MHz, with the
                               budgets of section 5 and each grade's SDC
Function                       unchanged; ``CONTROL.CHANNEL_PAUSE`` is built
                               from the RTL
Abstract (LEF)                 unchanged
Timing models                  new; delays carry the block's derates, so the
                               chip does not derate the block's cell, and
                               every port path is within 5 ps of the block's
                               own timing (section 6)
Clock insertion                ``s_axil_aclk`` 27.9 ps earlier at SS; the
                               chip's tree must be balanced again (section 3)
Scan                           chains of 736 or 737 core registers and 86 AXI
                               registers, as in release 1.2
Supply feed                    unchanged: a joint at every M7 strap end
=============================  ==============================================

Releases 1.0, 1.1 and 1.2 are built from their commits (README).

12 Release 2.1
==============

Release 2.1 lays out release 2.0's netlist again with 44 islands of spare
cells for metal-only ECOs and with decap in the free row area. Function,
RTL, pins, pin order, outline, supply straps and every target are release
2.0's. The table lists what changes for integration.

=============================  ==============================================
Item                           Release 2.1 against release 2.0
=============================  ==============================================
Grades, function, ports        unchanged; the interface datasheet now
                               states, in section 2.1, that each data output
                               and response keeps its value while its valid
                               is low, as the RTL of release 2.0 already did
Abstract (LEF)                 unchanged
Timing models and SDC          rebuilt from the new layout, with SDC at TT
                               too; three path groups need more than 5 ps of
                               margin (section 6)
Clock insertion                within 1.4 ps on ``clk``, ``s_axil_aclk``
                               10.8 ps earlier at SS (section 3)
Scan                           up to 741 flops a chain, spare flops included
                               (section 9)
Supply feed                    unchanged: a joint at every M7 strap end
Metal-only ECOs                possible with the spare islands of the
                               specification (sections 11.5 to 11.9); a
                               change in metal gives new views
=============================  ==============================================


13 Release 2.2
==============

Release 2.2 adds ``ERROR.CPL_ERROR`` to release 2.1's layout in metal and
vias alone (interface datasheet, sections 5.2 and 5.4). Its views are
those of its commit (README). The table lists what changes for
integration.

=============================  ==============================================
Item                           Release 2.2 against release 2.1
=============================  ==============================================
Function                       ``ERROR`` bit 3 is ``CPL_ERROR``; software
                               that wrote 1 to bit 3 of ``ERROR`` now clears
                               it, and nothing else changes
Ports, pins, outline           unchanged; its LEF equals release 2.1's byte
                               for byte
Base layers                    unchanged; M2 to M6 and V1 to V5 change
                               (``runs/mask_list_2_2.rst``)
Timing models                  ``s_axil_wdata[3]`` gains setup and hold arcs
                               to ``s_axil_aclk``, since release 2.1 left
                               that input unread; the values of 542 to 685
                               pins of the three corners change with the new
                               extraction
Hand-off SDC                   rewritten from the ECO layout; clock
                               arrivals and the AXI port delays that
                               follow them move by up to 0.1 ps
Scan                           chains unchanged; the two used spare flops
                               keep their places
Supply feed                    unchanged: a joint at every M7 strap end
=============================  ==============================================

14 Release 3.0
==============

Release 3.0 lays out a new netlist in release 2.1's floorplan. Its return
crossbar merges more returns a counter bank update (specification, section
6.2), and it carries release 2.2's ``ERROR.CPL_ERROR`` in its RTL. The
table lists what changes for integration.

=============================  ==============================================
Item                           Release 3.0 against release 2.2
=============================  ==============================================
Function                       unchanged at the ports and registers; one
                               counter bank now retires about three returns
                               a cycle with failing pages, so completions
                               may leave in other cycles than before
Ports, pins, outline           unchanged; the LEF equals release 2.1's byte
                               for byte
Base layers                    all new: placement, clock trees and routing
                               are a new run
Timing models and SDC          rebuilt from the new layout; three path groups
                               need up to 8, 8 and 9 ps of margin (section 6)
Clock insertion                ``clk`` 10.7 ps earlier and ``s_axil_aclk``
                               26.6 ps later at SS than release 2.1's; the
                               chip's tree must be balanced again (section 3)
Scan                           up to 745 flops a chain, spare flops included
                               (section 9)
Supply feed                    unchanged: a joint at every M7 strap end
=============================  ==============================================
