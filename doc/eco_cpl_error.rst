.. ===========================================================================
.. eco_cpl_error.rst
.. Completion error flag ECO of release 2.2
.. ===========================================================================

==========================================
Winch-CSA release 2.2 completion error ECO
==========================================

1 Change
========

Release 2.2 adds ``ERROR.CPL_ERROR`` (bit 3 of 0x00C), a sticky flag that
is set when a completion with a non-zero ``code`` is accepted on ``cpl_``
and cleared by software. The interface datasheet (sections 5.2 and 5.4)
gives its function and every cycle that verification checks. The chip's
base layers are held at release 2.1, so the change is made in metal and
via layers alone, by rewiring spare cells (sections 11.5 to 11.9) of the
routed release 2.1 database.

The RTL, model and testbench change is ``eco/cpl_error.patch``, which make
applies to a copy of the sources in ``build/metal_eco/source``. The change
list ``eco/cpl_error.changes`` rewires the spare cells, and the metal-only
ECO stage (``flow/eco_metal.tcl``) applies it to release 2.1's routed
database. Release 2.1's RTL, flow and scripts are unchanged, so make
rebuilds its database byte for byte before the ECO, and ``make
signoff-base`` still signs off release 2.1.

2 Logic
=======

The patched RTL widens the ``ERROR`` register and the captured write data
of ``csr_axil`` to four bits, sets bit 3 from
``cpl_valid && cpl_ready && cpl_data[15:8] != 0`` and returns it on a read
of ``ERROR``. The table gives each register whose next state changes and
the spare logic that makes it, with ``wfire`` the write data handshake and
``clear`` a write of ``ERROR`` with strobe 0 at the core edge that takes
it.

==========================  ===========================================  ==================================
Register                    Release 2.2 next state                       Spare logic
==========================  ===========================================  ==================================
``write_data[3]`` (AXI      ``s_axil_wdata[3]`` at ``wfire``, else held  spare flop of island 01, OAI22
clock)                                                                   multiplexer, port buffer
``error[3]`` (core clock)   0 in core reset, else set by an accepted     spare flop of island 00, one AO32
                            completion with ``code`` not zero, else      on ``!core_rst``, the flop, the
                            cleared by ``clear`` with ``write_data[3]``  keep term and the set term
``read_data[3]``            0 in port reset, else ``read_value[3]``, or  NOR2, NAND2 and AOI21 at the D
                            ``error[3]`` when the read address is        pin
                            ``ERROR``
==========================  ===========================================  ==================================

The spare flop holds its value inverted on QN, so the gates are chosen
for the polarity of each tapped signal. ``code != 0`` is built from the
true-polarity code bits where they run to the west edge, at the input of
each ``cpl_data`` port buffer, because the ``cpl_data`` registers stand 40
to 90 um east of the CSR logic and their QN nets are local to them.

2.1 Tapped signals
------------------

The change list names each tapped signal by the RTL's or the synthesis
netlist's own name, or by a query on one, never by a name that the
layout's repair gave (``net2602``, ``rebuffer3874``). The ECO stage
resolves each query on the database and stops on a name that finds
nothing or more than one object. The table gives the signals, with the
names that the queries find on release 2.1's layout.

===============================  ==========================================  ===============================
Signal                           Name in the change list                     Found on release 2.1
===============================  ==========================================  ===============================
write data bit 3                 ``port:s_axil_wdata[3]``                    port net, no load before
``wfire`` (``wvalid & wready``)  ``_021895_``                                AND2 ``_059646_``, enable of
                                                                             the write data clock gates
completion accept and            ``u_completion_queue.tag_free_valid/D``     ``net7620``, after the two
``!core_rst``                                                                hold buffers of that register
code bits 15:8                   ``driver(port:cpl_data[K])/A``              ``net5883`` ... ``net4798``,
                                                                             inputs of the port buffers
``!core_rst``                    ``_077829_/A``                              ``net2602``, the copy that
                                                                             feeds the accept gate
not ``clear`` of any bit         ``_023142_``                                OR4 ``_060893_``
(no ERROR write with strobe)
read address is not ``ERROR``    ``_045166_``                                OR4 ``_082794_``
``!read_value[3]``, high in      ``_045181_``                                OA332 ``_082809_``
port reset
port reset of ``read_data``      ``_082809_/A1``                             ``net645``
``read_data[3]`` D               ``u_csr_axil.read_data[3]`` pin ``D``       was ``_045182_``
===============================  ==========================================  ===============================

Each tap was matched by function before it was used: the cone of each
candidate net was evaluated over random states of its registers and ports
with the kit's cell functions and compared with the wanted signal or its
complement. ``_021895_`` is ``s_axil_wvalid & s_axil_wready``, ``_023142_``
is the complement of ``write_request & !write_ack & (write_address ==
ERROR) & write_strobe``, and ``net2602`` is the complement of
``core_stage[3]``, which is ``core_rst``.

Six of the names are synthesis numbers, which another synthesis may give
to other signals while each still finds exactly one object. The change
list therefore opens with a ``tap`` line for each: the master of the
net's driver and the registers, macros and input ports of its fan-in
cone on release 2.1's routed database. The ECO stage computes both
before it changes anything, and stops when they differ or when a change
names a synthesis number that no tap line checks. Both stops were seen
on planted lists (``make metal-eco-tap-faults``): with ``_021896_`` in
place of ``_021895_`` the cone reaches ``s_axil_arvalid`` and
``s_axil_arready`` instead of ``s_axil_wvalid`` and ``s_axil_wready``,
and with the tap line left out the stage stops at the first use.

2.2 Spare cells
---------------

The table gives every spare cell that the change uses, with its inputs and
output. Inputs that stay on their tie net are not listed.

==================  ========  ===========================================  ==========================
Cell                Function  Inputs                                       Output
==================  ========  ===========================================  ==========================
spare_i01_buf_0     BUFx4     ``s_axil_wdata[3]``                          ``eco_wdata3_port``
spare_i07_buf_0     BUFx4     ``eco_wdata3_port``                          ``eco_wdata3``
spare_i01_nor2_0    NOR2x1    A ``eco_wdata3``, B tied low                 ``eco_wdata3_n``
spare_i01_inv_1     INVx2     ``wfire``                                    ``eco_wfire_n``
spare_i01_oai22_0   OAI22x1   ``eco_wfire_n``, ``eco_wdata3_n``,           ``eco_wdata3_d``
                              ``wfire``, write_data[3] QN
spare_i01_sdff_0    SDFHx1    D ``eco_wdata3_d``                           write_data[3] QN
spare_i02_nor2_0    NOR2x1    code bits 8 and 15                           ``eco_code_zero_0``
spare_i07_nor2_0    NOR2x1    code bits 10 and 11                          ``eco_code_zero_1``
spare_i07_nor2_1    NOR2x1    code bits 12 and 14                          ``eco_code_zero_2``
spare_i00_nor2_0    NOR2x1    code bits 9 and 13                           ``eco_code_zero_3``
spare_i07_ao32_0    AO32x1    the three NOR2 of islands 02 and 07, B1 and  ``eco_code_zero``
                              B2 tied low
spare_i00_nand2_0   NAND2x1   ``eco_code_zero``, ``eco_code_zero_3``       ``eco_code_any``
spare_i00_inv_0     INVx2     error[3] QN                                  ``eco_cpl_error``
spare_i00_or2_0     OR2x2     not ``clear``, write_data[3] QN              ``eco_cpl_error_keep``
spare_i00_buf_0     BUFx4     ``eco_cpl_error_keep``                       ``eco_cpl_error_keep_1``
spare_i02_buf_0     BUFx4     ``eco_cpl_error_keep_1``                     ``eco_cpl_error_keep_2``
spare_i11_buf_0     BUFx4     ``eco_cpl_error_keep_2``                     ``eco_cpl_error_keep_3``
spare_i00_ao32_0    AO32x1    ``!core_rst``, ``eco_cpl_error``,            ``eco_cpl_error_d``
                              ``eco_cpl_error_keep_3``, accept,
                              ``eco_code_any``
spare_i00_sdff_0    SDFHx1    D ``eco_cpl_error_d``                        error[3] QN
spare_i00_nor2_1    NOR2x1    ``_045166_``, port reset                     ``eco_read_error_n``
spare_i00_nand2_1   NAND2x1   ``eco_read_error_n``, ``eco_cpl_error``      ``eco_read_cpl_n``
spare_i00_aoi21_0   AOI21x1   ``_045181_``, ``eco_read_cpl_n``, B tied     ``eco_read_data3``
                              low
==================  ========  ===========================================  ==========================

The AO32 of island 00 gives ``D = !core_rst & error[3] & keep | accept &
code_any``, where ``keep`` is ``!clear | !write_data[3]`` and ``accept``
already holds ``!core_rst``, as the tapped register's reset does. It is
the RTL's ``core_rst ? 0 : (error & ~error_clear) | error_set`` for bit 3.

The read path keeps the port reset of ``read_data``: ``_045181_`` is
forced high by it, and the new term is taken off by it too, so that
``read_data[3]`` is 0 in port reset as in the RTL. The first change list
left the port reset out of the new term, and the equivalence check of its
layout against the patched RTL could not close ``read_data[3]`` (run
I-E1); the second list adds the NOR2 input (run I-E2).

The table counts the cells by class and island. The change uses 22 of the
1,232 spare cells, two of the 44 spare flops and none of the clock gates.

========  ===  ====  =====  =====  ====  =====  =====  ====  =====  =====
Island    INV  BUF   NOR2   NAND2  OR2   OAI22  AOI21  AO32  SDFH   Total
========  ===  ====  =====  =====  ====  =====  =====  ====  =====  =====
00        1    1     2      2      1     0      1      1     1      10
01        1    1     1      0      0     1      0      0     1      5
02        0    1     1      0      0     0      0      0     0      2
07        0    1     2      0      0     0      0      1     0      4
11        0    1     0      0      0     0      0      0     0      1
Total     2    5     6      2      1     1      1      2     2      22
========  ===  ====  =====  =====  ====  =====  =====  ====  =====  =====

Islands 00 and 07 stand within 2 um of the wires of six of the eight code
bits, island 01 beside the write data port and the AXI clock gates, and
island 00 between the CSR read multiplexer, the ``ERROR`` registers and the
accept gate. Two needs go beyond them. Island 02's NOR2 takes code bits 8
and 15, whose wires pass 0.7 and 1.4 um from it, where island 07 has no
third NOR2. The keep term and the write data path need more minimum delay
at FF than the islands' own cells give (section 4), and the only delay that
a metal-only change can add is a spare buffer and wire, so the keep term
runs through the buffers of islands 00, 02 and 11 (about 92 um of wire)
and the write data through island 07's buffer (about 34 um).

3 Nets routed again
===================

The change list creates 20 nets, adds pins to 18 existing nets, and takes
pins off 15 nets: 14 tie nets of the used spare inputs and ``_045182_``,
the old D net of ``read_data[3]``, which keeps only its driver. The ECO
stage routes exactly these 53 nets, and sign-off's frozen check must count
53 rerouted nets. A net that only gains pins keeps its wire as the route
starts, so the router need not push its neighbours aside. The router may
still rip such a net up, so the stage marks these 18 nets ``extended`` in
its net list and reports how much of each start wire was kept
(``reports/wires.txt``). In the ECO layout one keeps its whole start
wire and 15 keep all of its start shapes but one, while ``_021895_`` keeps
1 of its 30 start shapes and the scan net of ``spare_i00_sdff_0`` keeps 2
of 7. Both were timed with the rest by sign-off. No other net
may move: the stage stops if another net's wire differs from the start
(section 5), so the count stays at 53 unless a later run states a
neighbour that the route had to move.

New wire is estimated as the half perimeter of each new net and the
distance from each new pin to the nearest point of its tapped net's wire:
about 330 um in all, of which 92 um is the hold detour of the keep term and
34 um that of the write data. Routed wire runs longer than this bound.

4 Timing before the run
=======================

Each new path was timed before the ECO run, with the change applied to
release 2.1's database and every wire estimated from the placement, at SS
for setup and FF for hold, one corner a session (``make metal-eco-plan``,
run I-P1). At the same estimate, the unchanged hold path into
``tag_free_valid`` read 35.5 ps against 32.1 ps from sign-off's extracted
parasitics of release 2.1, so the estimate is within a few ps.

.. Figures of build/metal_eco/plan/paths_*.tsv, run I-P1.

============================================  ==========  ==========  ========
Path                                          Setup SS    Setup SS    Hold FF
                                              1.0 GHz     900 MHz
============================================  ==========  ==========  ========
``cpl_ready`` (450 ps budget at 1.0 GHz) to   +228.4 ps   +289.4 ps   +49.1 ps
the error[3] flop
code bits to the error[3] flop                +384.5 ps   +495.5 ps   +93.1 ps
write clear: AXI registers through the keep   +291.8 ps   +402.8 ps   +38.3 ps
term to the error[3] flop
error[3] through its own inverter             +770.2 ps   +881.2 ps   +49.2 ps
``s_axil_wdata[3]`` to the write_data[3]      +740.6 ps   +852.6 ps   +34.5 ps
flop
``wfire`` to the write_data[3] flop           +768.5 ps   +880.5 ps   +19.5 ps
read address and error[3] to                  +189.3 ps   +300.3 ps   +23.2 ps
``read_data[3]``
``read_data[3]`` to the ``s_axil_rdata[3]``   +595.4 ps   +706.4 ps   +51.0 ps
register
``s_axil_rdata[3]`` register to its port      +807.5 ps   +919.5 ps   +54.9 ps
============================================  ==========  ==========  ========

The setup figures of the two grades differ by the period alone, and the
hold figures are the same. The worst new setup path, the read path at
+189.3 ps, lies well above the block's worst (+88.5 ps at 1.0 GHz), and
the worst new hold path, ``wfire`` at +19.5 ps, above the flow's 10 ps
margin.

Hold at FF is the hard part. Paths from AXI registers into core registers
carry 48 ps of hold uncertainty between the two clocks, and the core clock
reaches island 00's flop about 80 ps after the AXI clock reaches island 01's,
so the keep term needs about 135 ps from the AXI clock edge. The flow
mends such paths with delay cells, which a metal-only change cannot add.
With the keep term straight into the AO32 the estimate read -40.1 ps, with
two island buffers +6.8 ps, and with three +38.3 ps, which the change list
uses. The write data flop's worst hold read +4.1 ps with an inverter on the
port data, +8.2 ps with the NOR2 and +15.8 ps with island 07's buffer added.
The read path read +1.8 ps with one OAI21 in place of the old inverter, and
its three gates now give +23.2 ps. These trials were made with a scratch
timing script on the same estimate, before the change list was written, and
that script is not kept.

5 Rules of the metal-only change
================================

The change keeps every cell, fill and decap cell with its master, place,
orientation and status, every pin shape and the outline, and every wire of
a net outside the change list. The ECO stage checks each of these on the
written database and stops on any difference, and sign-off's frozen check
holds the layout to release 2.1's final layout with ``base_layers``,
``pins`` and ``outline`` kept. Only metal layers M2 to M7 and vias V1 to V6
change. No cell is resized or swapped, since a threshold-voltage swap
changes an implant layer.

A neighbour net that the route must move is not allowed by default: the
stage stops, and the change list is revised instead (another island, a
spare buffer or another tap). A later change that cannot be routed
otherwise may allow a stated number of plain signal neighbours
(``ECO_NEIGHBOURS``); each keeps its pins, is listed, and counts in the
rerouted nets that the goal bounds. Clock, supply, scan enable and reset
nets may never move.

Both spare flops stay in their scan chains. Their clock, scan input and
scan enable pins are unchanged, so the chains keep their order and
inversions, and in capture each flop now loads its new D. The scan check,
the shift simulation of all 16 chains and the four-state simulation run on
the ECO layout, and the equivalence checks compare it with ``scan_en``
held at 0.
