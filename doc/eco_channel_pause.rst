.. ===========================================================================
.. eco_channel_pause.rst
.. Channel pause ECO of release 1.2
.. ===========================================================================

=======================================
Winch-CSA release 1.2 channel pause ECO
=======================================

1 Change
========

Release 1.2 adds ``CHANNEL_PAUSE`` (``CONTROL`` bits 15:8), which stops one
flash channel's page operations while the other seven keep running. The
interface datasheet (section 5 and the per-channel pause subsection) gives
its function. The chip's floorplan and the block's abstract are frozen
around release 1.1, so the change is made as an ECO on the routed release
1.1 database: new cells go into free sites beside the logic they serve,
existing cells keep their places and sizes, and only the nets whose pins
change are routed again.

The RTL and testbench change is ``eco/channel_pause.patch``, which make
applies to a copy of the sources in ``build/eco/source``. The release 1.1
sources, flow and scripts are unchanged, so ``make`` and ``make signoff``
still build and sign off release 1.1.

2 Logic
=======

The pause bit of channel n stops the channel's prefetch reads at once. A
hold register, one cycle behind the pause bit, stops the channel's head
register from loading. A read that was started before the bit rose lands
in the cycle before the hold starts, so the prefetch never has to accept
a read while its head is held, and no read lands while the hold lasts.

The table lists the registers and enables whose next state changes, with
the gate edit that makes it. ``hold`` is ``pause_hold[n]``, ``load`` is
``!chan_valid[n] | chan_ready[n]`` and ``fill`` marks the queue read that
lands for channel n.

======================================  ======================================  ==========================
Register or enable                      Release 1.2 next state                  Gate edit
======================================  ======================================  ==========================
``write_data_high``, ``write_strobe``   ``s_axil_wdata[15:8]``, ``wstrb[1]``   9 scan flops, each with
``_high`` (AXI clock)                   captured with the write data            an AOI22 hold multiplexer
``channel_pause[7:0]``                  written by a ``CONTROL`` write with     8 scan flops, AOI22 and
                                        byte strobe 1, cleared by core reset    AND2 a bit, shared decode
``read_data[15:8]``                     ``CHANNEL_PAUSE`` on a ``CONTROL``      AO21 at each D pin
                                        read
``pause_hold[n]``                       ``channel_pause[n]``                    8 scan flops
``chan_valid[n]``                       cleared when ``load & hold``            OA21 at the D pin
``spare_valid[n]``                      ``spare_valid | fill`` while ``hold``   AO22 multiplexer at the
                                                                                D pin
head register clock gate enable         old enable and not ``hold``             AND2 at the enable root
spare register clock gate enable        old enable or ``fill & hold``           NOR2 and OR2
``want_read[n]`` (read arbiter)         old request and not ``channel_pause``   OR2 on the root gate's
                                                                                ``chan_valid`` and
                                                                                ``spare_valid`` inputs
======================================  ======================================  ==========================

The read request is on the read address path of the queue macro, the
tightest path of the block. The pause therefore enters the request's root
gate through its ``chan_valid`` and ``spare_valid`` inputs, which come
straight from registers and arrive early, as ``chan_valid | pause`` and
``spare_valid | pause``. The script accepts that substitution only where
the truth table of the root gate then equals the new request, and
otherwise gates the root's output. A first layout that gated the output,
placed between the request and the pause bit, missed setup by 96 ps on
the read address of the second queue macro (run F-E2).
``eco/plan_edits.py`` finds each existing signal that an edit needs by its
function, not by its name. It takes the release 1.1 netlist, evaluates the
cone of each candidate net over the registers and ports that it must
depend on, with the cell functions of the kit's Liberty, and matches the
truth table of the wanted signal or its complement. It stops when a
signal is missing or when no clock gate reads an enable that it must gate.
Only the clock gates of an enable (through any buffers) move to the gated
enable, and any other reader keeps the old one. The edits are proved only
by sign-off's equivalence check against the synthesised patched RTL, so
that check is part of every ECO run.

3 Placement, clocks and scan
============================

Cells that go into existing logic are placed beside the cell that they
serve: the request gates at the request's root gate, the pause bit of
channel n and its write logic beside that channel's read arbiter, the hold
register and the ``chan_valid`` gate beside the channel's port register,
and the write capture registers beside the existing ones at the AXI ports.
Every other new cell is placed at the mean place of the cells on its nets,
repeated so that cells joined only to new cells settle between them.
The fillers are taken out, every existing cell is locked, the legalizer
moves the new cells into free sites, and each filler clear of the new
cells comes back with its name and place. Fill is then completed around
the new cells.

The 25 new flops are ASAP7 scan flops (``SDFHx1``). Each is clocked from
the nearest leaf net of its own clock tree (``clk`` or ``s_axil_aclk``)
that already clocks flops, so that it sees the insertion delay of its
neighbours, with no new clock buffer or clock gate. A leaf net that drives
only clock gates and buffers sits two or three stages higher in the tree.
Each new flop takes its scan enable from the net of the chain flop that it
joins. It joins the nearest chain of its clock that has not yet taken a
new flop, behind the nearest flop that does not end a chain, at the
follower's end of any hold buffers on that link. The core chains then hold
736 or 737 flops and the AXI chain 86. The chain file of the ECO layout
gives the lengths and inversions.

New nets are repaired for slew, capacitance and hold (20 ps margin at the
fast corner) on placement estimates, with every existing cell and every
unchanged net marked do-not-touch, so the repair can only add buffers on
new nets and size new cells.

4 Estimate
==========

The first estimate, made from the plan script before any layout run, was
152 cells (25 flops and 127 gates) and at most 170 cells added with up to
18 repair buffers, and at most 330 nets routed again. The review of the
plan (design review, section 6, P5) showed that this left too little for
repair. The pause bits sit beside the read arbiters, so the write enable,
the eight write data bits and the eight pause bits each cross up to 250 um
of the strip, and every new scan link and AXI port capture needs hold
buffers at the fast corner.

The estimate for the release layout is therefore built up as follows.

================================================  =====  ==========
Part                                              Cells  Nets
================================================  =====  ==========
Logic and flops from the plan script              168    168 new
Existing nets whose pins change                   0      95
Slew and capacitance buffers, about 2 for each    40     40
of the 20 nets that cross the strip
Hold buffers, about one for each of the 25 scan   40     40
links and 9 port captures, with some to spare
Clock leaf and scan enable nets that gain a flop  0      50
Ports read for the first time                     0      9
Nets that the router reroutes beside the edits    0      60
Total                                             248    462
================================================  =====  ==========

The ECO's sign-off configuration holds at most 250 cells added and 470
nets rerouted as goals, with no existing cell moved, resized or removed.

5 Sign-off
==========

``signoff/winch_csa_eco.toml`` signs off the ECO layout. It includes the
same specification limits and feed points as release 1.1. Its design is
the patched RTL, its synthesised netlist is the patched RTL synthesised
again (for the equivalence check), and its ``[frozen]`` table starts from
the release 1.1 final layout and keeps ports, pins, pin order, outline,
placement and clock tree. Only the new flops stand under ``except``,
because they join the clock tree's leaf nets.

The project's own checks run on the ECO layout as on release 1.1's
(``make eco-own-checks``): the layer check of the GDS, the floorplan, pin,
strap and chain check, the scan check, the shift simulation of all 16
chains and the four-state simulation of the final netlist. The ECO
configuration plants a fault for four of them in the ECO's own outputs.
