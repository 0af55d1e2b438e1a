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
RTL freeze. Ports, fields, registers and
reset behaviour are given in the Winch-CSA interface datasheet.

2 Clocks
========

The block has two clock pins. The table gives their frequencies in each
mode.

=================  =========  =========  ==============================================
Pin                ``func``   ``shift``  Source
=================  =========  =========  ==============================================
``clk``            900 MHz    100 MHz    core clock
``s_axil_aclk``    450 MHz    100 MHz    ``clk`` divided by two outside the block,
                                         in phase
=================  =========  =========  ==============================================

The rising edges of ``s_axil_aclk`` coincide with every second rising edge
of ``clk``. The block times paths between the two clocks as synchronous,
and the chip must keep the skew between the two clock pins within 40 ps,
early or late. The block's constraints add this skew to the clock
uncertainty of the paths between the two clocks. The AXI4-Lite ports are
timed against ``s_axil_aclk`` at the block's pin, and the chip must time
its side of that port against the same clock.

3 Resets
========

``rst_n`` resets the core and ``s_axil_aresetn`` the AXI4-Lite port. Both
are active low, asserted asynchronously and released inside the block at a
clock edge. Each may be asserted alone, at any time, and the interface
datasheet (section 6) states what each does alone. While the logic behind a
port is in reset, the port shows no ``ready``.

The sequencers and the FTL lookup block must share the core reset. A core
reset restarts sub-operation identifiers and generations at 0, and a
return from before the reset could match a new sub-operation. The
sequencers must therefore drop every page operation and return from before
the reset, and the FTL lookup block every descriptor and extent, before any
core ``ready`` of the block rises again. Commands outstanding at a core
reset get no completion.

4 Port timing
=============

Budgets count from the mean clock arrival at the block's port registers.
Every core port is registered at its edge, and every ``ready`` output
comes straight from a register. The table gives the input and output
delay that the chip may use on each interface.

==================================  ===============  =========  ==========
Ports                               Clock            Mode       Budget
==================================  ===============  =========  ==========
``cmd_``, ``ext_``                  ``clk``          ``func``   445 ps
``cpl_``                            ``clk``          ``func``   500 ps
``chan_``, ``rtn_``                 ``clk``          ``func``   555 ps
``s_axil_``                         ``s_axil_aclk``  ``func``   1,110 ps
``scan_en``, ``scan_mode``,         ``clk``          ``func``   555 ps
``scan_in``, ``scan_out``
all ports                           100 MHz          ``shift``  5 ns
==================================  ===============  =========  ==========

Each budget applies to input and output delay alike. The block is timed
with each input driven by ``BUFx4_ASAP7_75t_R`` and each output loaded with
4 fF. The mean clock insertion delay to the registers is 302 ps from
``clk`` and 186 ps from ``s_axil_aclk`` at SS, as extracted at sign-off,
and the chip's clock tree must balance it. The Liberty view of the block
carries these delays in its arcs.

5 Pins
======

The pins are placed on the edges as the table gives. The LEF view gives
their layers and positions.

=====  =========================================================================
Edge   Ports
=====  =========================================================================
north  ``chan_`` and ``rtn_``, in the sequencers' order with channel 0 first
       from the west, each channel's pins within one eighth of the edge
west   ``cmd_``, ``ext_``, ``cpl_``
south  ``s_axil_`` towards the west end, ``clk`` and ``rst_n`` within 10% of
       the centre
east   ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
=====  =========================================================================

6 Power
=======

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, which run
north and south over its full height. The chip's grid connects to them.
The straps take at most 30% of the M7 tracks over the block and its M6
straps at most 20% of the M6 tracks, and the rest is left to signal
routing.

The block's own static IR drop is at most 3% of the supply per rail at the
slow corner (SS, 0.63 V, 100 C), measured from its M7 supply pins to the
cells, and the block's grid aims at 2.5%. The drops of the chip and the
block add, so the chip must budget its own drop to the block's pins on top
of this share. The macros draw 1.5 mW for each 1R1W macro and 1.0 mW for
each single-port macro, 13.0 mW in all. With the activity of the
testbench's workload run the block draws 64.1 mW at SS, and its static
drop is 1.25% on VDD and 1.21% on VSS. These figures rest on the macros'
typical-only models and are estimates.

7 Scan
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

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. In shift
both are 1, and both clock pins are driven at 100 MHz. The tester
controls both resets through their pins while ``scan_mode`` is high. The
AXI domain's registers form one chain by themselves, so no chain mixes
clocks. Chains 0 to 14 hold 735 or 736 core registers each, and chain 15
holds the 77 AXI registers. Each chain inverts or not by the parity of its
length, which the chain list of the layout flow gives. ``scan_out`` is low
whenever ``scan_en`` is low.

8 Hand-off views
================

The block's Makefile builds the views from a clean checkout. The table
lists them.

=========  =====================================================================
View       Content
=========  =====================================================================
GDS        the routed block merged with the cell and macro layouts, no shape
           above M7
LEF        abstract with the pins, the M7 supply pins and the routing
           obstructions on M1 to M7
Liberty    timing at SS (0.63 V, 100 C) and at FF, in the functional mode
netlist    the routed Verilog netlist with scan
SPEF       the extracted parasitics of the routed block
SDC        the constraints of the modes ``func`` and ``shift``
=========  =====================================================================

The macros' Liberty views are typical only and carry a 10% derate, so any
block timing through a macro is an estimate.
