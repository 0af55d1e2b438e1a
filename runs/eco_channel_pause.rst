.. ===========================================================================
.. eco_channel_pause.rst
.. Runs of the release 1.2 channel pause ECO
.. ===========================================================================

==========================================
Runs of the release 1.2 channel pause ECO
==========================================

Release 1.2 adds ``CONTROL.CHANNEL_PAUSE`` as an ECO on the routed release
1.1 database (``doc/eco_channel_pause.rst``). Every run below started from
the release 1.1 final layout of run E-L3 (geometry equal to that of the
signed-off run E-S2), with the patched RTL synthesised again for the
equivalence check. Runs F-E1 to F-E5 are layout trials of the ECO script,
judged with ``signoff run signoff/winch_csa_eco.toml --only`` for the
equivalence, frozen, timing and goal checks. Run F-S1 is the first whole
sign-off of the ECO configuration.

1 Trials
========

F-E1 moved every reader of ``load_head`` but ``chan_valid``'s own logic to
a gated copy. Equivalence failed on 320 registers, the head registers of
channels 3 to 7::

    fail registers: 320 of 11136 registers' next states differ from the
    synthesised netlist: u_channel_queues.chan_data[192], ...

In those channels synthesis had folded ``load_head`` into the clock gate
enable gate (``(chan_ready | !chan_valid) & ...``), so no net carried it.
The script since gates each clock gate enable at its root (AND with the
inverted hold for the head register, OR with ``fill & hold`` for the
spare register) and the two valid flags at their D pins, whatever the
structure before them.

F-E2 passed equivalence (11,136 register next states) and the frozen
check, and missed timing::

    fail setup/func/SS: -0.09627 ns, u_channel_queues.g_macro[1].read_channel[1]$_DFF_P_/QN
         to u_channel_queues.g_macro[1].u_queue_ram.u_macro/raddr_in[3]
    fail hold/func/FF: -0.029795 ns, u_csr_axil.channel_pause[5]$_DFFE_PP_/QN
         to u_cmd_intake.busy[102]$_DFFE_PP_/SI; 22 of 23324 endpoints miss
    fail SS: 99 of 55716 loaded nets have no or partial parasitics

The request gate of channel 4 sat 48 um from the request it gates (93 ps
in the gate alone), the new scan links and AXI captures had no hold
repair, and the new registers' names had bare brackets, so the timer found
no pins for them. The design review of the change (section 5, P1 to P4)
reached the same causes and added two: ten new flops sat on clock nets
that drive only clock gates, and the chains grew unevenly.

F-E3 put the pause into each request's root gate through its early
``chan_valid`` and ``spare_valid`` inputs, placed the pause bits beside
the read arbiters and added repair of the new nets: setup passed
(+82 ps on the path above), hold missed by 1.7 ps at FF on one new scan
link, and 103 nets still had no parasitics. F-E4 named the registers as
the netlist does, used only leaf nets that clock flops, spread the new
flops over the chains and raised the hold margin to 20 ps: every timing
check passed, with 268 cells added (33 of them setup repair on placement
estimates). F-E5 dropped that setup repair.

=====  =========  =========  =======  =====  ======  ======================================
Run    Setup SS   Hold FF    Cells    Nets   Paras.  Outcome
=====  =========  =========  =======  =====  ======  ======================================
F-E1                         117      222            equivalence fails, 320 registers
F-E2   -96.3 ps   -29.8 ps   152      302    99      request gate far from its request
F-E3   +25.8 ps   -1.7 ps    259      452    103     one scan link short of hold
F-E4   +27.0 ps   +6.0 ps    268      460    0       all timing passes
F-E5   +25.2 ps   +6.6 ps    235      419    0       all timing passes, no setup repair
=====  =========  =========  =======  =====  ======  ======================================

Cells are those added. Nets are those that the ECO script routed again
for F-E1 and F-E2, and sign-off's ``nets_rerouted`` from F-E3 on, which
also counts nets whose wires the router moved. Paras. is the count of
nets without parasitics. F-E5 is the release layout.

2 Release layout
================

Run F-S1 rebuilt the ECO layout with ``make eco-final`` (its DEF is byte
for byte that of F-E5), built and checked the release 1.2 views with
``make eco-views``, and ran the whole sign-off of the ECO configuration in
record mode::

    PASS  frozen       7 of 7 items passed, 313 s
            note: clock_tree: frozen.except allows 25 changes
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  slack        42 of 42 items passed, 303 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS winch_csa_eco: 30 passed; not applicable: antenna, levels, faults, record

The table compares the release layout with release 1.1 (run E-S2) and
with the ECO plan. Timing and drop are sign-off's.

=============================  ===========  ===========  ============
Figure                         Release 1.1  Release 1.2  Plan
=============================  ===========  ===========  ============
setup slack, SS                +25.4 ps     +25.2 ps
hold slack, FF                 +10.9 ps     +6.6 ps
hold slack, SS                 +28.4 ps     +28.4 ps
shift setup, SS                +295.0 ps    +294.2 ps
static drop at the strap ends  1.883% VDD   1.883% VDD
                               1.750% VSS   1.750% VSS
port register skew, SS         14.6 ps      15.7 ps
power at SS (estimate)         63.86 mW     63.89 mW
standard-cell area             8,334.2 um2  8,362.3 um2
wire length                    367,838 um   374,533 um
cells added                                 235          250 at most
nets rerouted                               419          470 at most
cells moved, resized, removed               0            0
=============================  ===========  ===========  ============

The 235 cells are the plan script's 168 (25 scan flops and 143 gates),
33 slew and capacitance buffers and 34 hold buffers. The worst hold path
at FF is now the AXI write data port ``s_axil_wdata[2]`` into its existing
capture register (+6.6 ps): the nine new capture registers load the same
AXI clock leaf net, which arrives later at the register than before, so
the hold margin of a path from a port with no minimum input delay shrank
by about 4 ps. The setup path is release 1.1's (a return port's skid
count) and moved by 0.2 ps. The layout with the added cells marked is
``doc/winch_csa_eco_added.png``.

3 DRC over the ECO's windows
============================

Sign-off's drc check runs the kit's deck on 48 of the die's 240 windows
(30 columns by 8 rows of 9.72 by 9.12 um), weighted towards windows with
many signal wires; ``--seed`` draws others. ``scripts/drc_windows.py``
lists the windows that hold the ECO's added cells or the wires of its 394
rerouted nets, and which of them a set of draws checked. The long nets of
the ECO (write enable, write data and pause bits across the strip) touch
149 windows, 49 of them with added cells.

Run F-D1 ran the check on the ECO layout of F-S1 with seeds 1, 4 to 6 and
9 to 16, chosen because release 1.1's run E-D1 had drawn touched windows
with them (ten of the twelve drew exactly the same windows on the ECO
layout, seeds 1 and 15 a few others), then with seeds 17 to 26, each with
its own output folder::

    signoff run signoff/winch_csa_eco.toml --only drc --seed N -j 4 --out DIR

With F-S1's default draw, the 23 draws checked 202 of the 240 windows,
135 of the 149 touched windows and 48 of the 49 windows with added cells.
Every draw passed with no marker that sign-off counts; each left 26,175
to 30,914 markers in the rules that stock blocks also break, which were
not examined. The map shows the windows, north up: ``C`` added cells,
``W`` rerouted wires only, ``#`` other windows, each in capitals where a
draw checked it, and ``c``, ``w``, ``.`` where none did::

    col   000000000011111111112222222222
          012345678901234567890123456789
    row 7 WCCCCCWCWCCWWW###WWCCCWCWWCWW.
    row 6 #WWCCCCCCCWW#W####WCCCCCCWCW##
    row 5 #WWwWCCCWWCWw#WWWWWWWCCWWWW.##
    row 4 #W#C..WWC#W#WWWWWWWWwWWW######
    row 3 #W#WWWWCWWwwCCWWWW#wWW########
    row 2 #WWWWwWC##w.##.###.#####..####
    row 1 .CWWCwWC##..W#..#w.##W#...####
    row 0 CCCCWwCWWWWwcWWwWC.WWW##...#..

The window of column 12, row 0 (x 116.6 to 126.4 um, y 0 to 9.1 um, on
the south edge between the macros) holds added cells and was never
drawn, and 13 more windows hold rerouted wires only. Most lie among the
macros, where few signal wires run, as in release 1.1's record.

4 Mutants of the changed code
=============================

The sign-off's default draw of the patched design (30 and 20 mutants)
held no mutant in the changed lines. Run F-M1 drew six more samples
(``signoff run signoff/winch_csa_eco.toml --only mutants --seed N`` for N
1 to 6), each of which passed both bars. Eight of their mutants lay in
changed lines, all in the channel queues; the bench caught six, and the
sign-off proved two equivalent (the spare register loading on every fill,
which no output sees while ``spare_valid`` is low). No mutant of the
changed control register lines was drawn; those lines rest on the hand
breaks of section 6.

The six draws also left 22 survivors in release 1.1's code, for example
``write_request`` inverted in the AXI write sequence and a queue macro's
read enable stuck at 1 as the condition of ``last_grant``. They were not
analysed, and no test was added for them.

5 Own checks seen failing on the ECO layout
==========================================

Runs F-S1, F-S2 and F-R1 (commit 56875c6) had no planted fault in the ECO
configuration, so its faults check was not applicable there. Commit
4438921 added four: each damages a copy of the ECO's own output and runs
one own check of the ECO layout, which must print the given line. A
``--only faults`` run passed all four (67 s), and so did the whole
sign-offs F-S3 and F-R2 on a clean checkout of that commit.

==============================  ================================  ==============================
Fault                           Damaged file                      Check and line
==============================  ================================  ==============================
counter bank 0 turned to N      ``build/eco/final`` DEF           floorplan check: counter banks
                                                                  face in pairs
one box on M8                   ``build/eco/final`` GDS           layer check: M8 shapes above M7
one flop cut out of chain 3     ECO routed DEF before fill        shift simulation: chain 3,
                                                                  736 flops listed
``cmd_ready`` register's D      ``build/eco/final`` netlist       four-state simulation:
left undriven                                                     ``cmd_ready`` unknown after reset
==============================  ================================  ==============================

6 What was not run or not met
=============================

The sign-off's mutant draw (30 and 20 mutants
over the whole RTL) did not hit the changed lines. Before the RTL was
frozen for the ECO, the changed logic was broken by hand in copies of the
RTL outside the repository, and each break failed at least one bench run:

======================================  ======================================================
Break                                   Failing runs and check
======================================  ======================================================
``pause_hold`` held at 0                ``full``: a new operation after a transfer under pause
hold one cycle late                     ``full``, ``random`` seed 2: monitor, lost operation
hold at the register's own edge         ``full``, ``axi_regs``, both ``random``: rise at E'
``want_read`` not gated                 ``full``, ``axi_regs``: stall point 36 against 35
``wstrb[1]`` ignored                    ``axi_regs``, both ``random``: ``CONTROL`` read-back
``CHANNEL_PAUSE`` kept at core reset    ``reset_core``: read in the first cycle after release
``CHANNEL_PAUSE`` cleared by AXI reset  ``reset_axi``: rise under pause
read-back without bits 15:8             six runs: ``CONTROL`` read-back
returns blocked while paused            ``full``: the paused channel's returns never drain
======================================  ======================================================

Some of the new bench checks were never seen to fail on a break: the
return counts of the stall phase, the 32 operations with ``ISSUED``
unchanged under ``PAUSE``, the waiting beat in ``reset_core``, traffic
through the AXI reset, and the sweep's check that each meeting case
occurs. The exact resume edge is checked only as "not before E'+1".
Release 2.1 saw each of these checks fail on a planted fault, except the
one of ``chan_valid`` at the stall point with the channel paused from an
empty queue (Mutants that survive the bench, section 8.7).
