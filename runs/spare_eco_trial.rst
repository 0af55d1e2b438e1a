.. ===========================================================================
.. spare_eco_trial.rst
.. Runs of the spare cell ECO trial
.. ===========================================================================

==========================
Runs of the spare cell ECO
==========================

Release 2.1 places 46 spare islands in the layout for metal-only ECOs
(specification, sections 11.5 to 11.9). The metal-only ECO stage
(``flow/eco_metal.tcl``, ``make eco-metal ECO_CHANGES=FILE``) rewires
spare cells on the routed database, fill and decap included, and routes
only the changed nets. The trial below makes one small logic change with
it on the release 2.1 candidate layout (run H-L5) and judges the result
with the equivalence check and with sign-off's frozen, slack and
electrical checks. The released layout carries no trial change: every
output of the trial stands in ``build/eco_metal`` and ``build/signoff_trial``.

1 Change
========

The change holds ``STATUS.IDLE`` (bit 1 of 0x008) low while the counter
sweep after a core reset runs, so that software which polls for an idle
block does not see it before the ports accept again. The RTL change is
one line of ``rtl/csr_axil.sv`` in ``eco/spare_trial.patch``, which make
applies to a copy (``make trial-source``)::

    -      ADDR_STATUS:         read_value = {30'd0, idle, sweep_busy};
    +      ADDR_STATUS:         read_value = {30'd0, idle && !sweep_busy, sweep_busy};

In the netlist the idle register's QN enters the read multiplexer of
``read_data[1]`` at pin B3 of ``_082802_`` (OA332x1), and ``net3897``
carries ``!sweep_busy`` from the four counter banks to the SWEEP term of
bit 0. The change list (``eco/spare_trial.changes``) gives pin B3
``!idle | sweep_busy`` from two cells of island 00, the island of the CSR
group (planned at 31.1, 9.1 um). The table lists the cells.

=================  ====================  ===============  ===========================
Cell               Master                Place (um)       Connection
=================  ====================  ===============  ===========================
spare_i00_inv_0    INVx2_ASAP7_75t_R     32.184, 9.180    A from net3897, Y drives
                                                          eco_sweep_busy
spare_i00_or2_0    OR2x2_ASAP7_75t_R     31.968, 8.640    A from _006365_ (idle QN),
                                                          B from eco_sweep_busy, Y
                                                          drives eco_status_idle_n
_082802_           OA332x1_ASAP7_75t_R   31.158, 22.680   B3 from eco_status_idle_n
=================  ====================  ===============  ===========================

The six changed nets are ``_006365_``, ``net3897``, the tie nets
``spare_i00_tie_net_0`` and ``spare_i00_tie_net_1``, and the new
``eco_sweep_busy`` and ``eco_status_idle_n``. The scan link from the idle
register to ``count_completed[0]`` stays on ``_006365_``.

2 Runs
======

Runs H-E1 and H-E2 ran on a scratch copy of the release 2.0 routed
database with two islands packed into freed filler sites and routed
again, H-E3 and H-E4 on the first release 2.1 candidate (run H-L3), whose
tie nets had the names of their tie cells, and H-E5 on the candidate H-L5.
The table gives each run with its commit.

=====  ========  =======================================================================
Run    Commit    Outcome
=====  ========  =======================================================================
H-E1   f0d797a   scratch start, spare clock gate with its clock open. ECO routed 6 nets
                 with no marker. Equivalence against the patched RTL undecided after
                 715 s (the trial targets were not yet committed)
H-E2   5f64354   scratch start with the clock gate's clock tied and a spare flop in a
                 chain per island. Equivalence undecided after 628 s with the release
                 synthesis stages as hints, equivalent in 13 s with those of a
                 synthesis of the patched copy, not equivalent to the release RTL.
                 Sign-off's frozen check could not read the start (below)
H-E3   after     H3 start, every changed net routed anew. The router pushed
       5f64354   ``_021577_`` aside by a 0.5 um jog on M7 to make way for ``net3897``,
                 and the new check of the other nets' wires stopped the run. Every
                 other net held under dont_touch during the route gave the same jog
H-E4   bf0974a   H3 start, nets that only gained pins keep their wires. 6 nets
                 rerouted, no other wire changed, no wiring fault, equivalent.
                 Slack and electrical passed (+78.3 ps setup, +10.1 ps hold)
H-E5   b92aa67   H5 start, the recorded trial (sections 3 and 4). Its layout is byte
                 for byte that of the same change list run on 4c05151
=====  ========  =======================================================================

Sign-off's netlist reader refused the H-E2 start, whose tie cells and tie
nets had one name each, as the spare rule then said::

    error run: yosys exited with 1: .../frozen/start.v:591022: ERROR: Cannot add
      cell `\spare_i00_tie_0' because a signal with the same name was already
      created at .../frozen/start.v:56293.7-56293.22!

The flow now names the tie nets ``spare_iNN_tie_net_K`` (main commit
86d14c1), which H-L5 was built with.

The scratch equivalence runs showed that the stages of the release
synthesis lead the check astray once the RTL changes, although the
unchanged release 2.0 netlist and the scratch start with its spares were
each proved equal to the release RTL in 12 to 13 s. ``make trial-equiv``
therefore synthesizes the patched copy first (``make trial-synth``, 25 s)
and takes its stages as hints.

3 Trial on the release 2.1 candidate
====================================

Run H-E5 copied platform, synthesis, route and final of H-L5 into the
build folder and ran::

    make eco-metal
    make trial-equiv
    make eco-metal-gds
    make trial-signoff

The ECO stage reported::

    eco: 6 nets changed on 3 cells
    eco: after the changes: all 125948 cells in place
    eco: detailed route leaves 0 markers
    eco: after routing: all 125948 cells in place
    eco: wires of every net outside the change list as at the start
    eco: check_wiring finds no wiring fault
    eco: 6 nets rerouted

The router's first iteration ended with no violation. Sign-off's frozen
check passed every kept item, and its figures equal the ECO stage's::

    PASS  frozen       3 of 3 items passed, 97 s
            base_layers  0 changes
            pins         0 changes
            outline      0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

A second run with ``--only frozen,goals`` passed the trial's own goals
(``cells_added`` 0, ``cells_moved`` 0, ``nets_rerouted`` exactly 6). The
four goals of the locked limits (bench rates, return latency, die area)
ended in error there, because the checks that measure them were not run.

The equivalence check proved the ECO netlist (fill and decap left out,
``scan_out`` taken off both sides, ``scan_en`` held at 0) equal to the
patched RTL, and found it different from the release RTL, as it must::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
      mode replace, with registers free ...
    Found difference for PO: s_axil_rdata[1] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The second line is from ``make equiv`` on the ECO netlist against the
release RTL, with a witness of 95 cycles. The GDS of the ECO layout
passed the stack check (no shape above M7).

Three of the project's own checks ran on the ECO layout with its DEF,
netlist and the chain list of H-L5 (``SCAN_DEF``, ``SCAN_CHAINS`` and
``XPROP_NETLIST`` given to ``make scan-check``, ``scan-sim`` and
``xprop-netlist``). Each passed::

    PASS 16 chains traced from scan_in to scan_out
    PASS 11178 scan flops on chains, 0 off every chain
    PASS scan_en high at all 1497 rising clock edges of the shift
    17 passed, 0 failed
    29 passed, 0 failed

The first two lines come from the chain check, the next two from the
shift simulation and the last from the four-state simulation.

4 Timing
========

The start was timed alone with the trial configuration
(``-D layout=build/route/winch_csa_routed.def --only slack,electrical``).
The table compares it with the ECO layout at the 1.0 GHz limits. Hold is
read at FF and setup at SS, as in the other records, and every figure is
sign-off's.

=====================  ==========  ==========
Figure                 Start       ECO
=====================  ==========  ==========
setup slack, func SS   +78.3 ps    +78.3 ps
hold slack, func FF    +10.1 ps    +10.1 ps
hold slack, func SS    +37.7 ps    +37.7 ps
setup slack, shift SS  +140.5 ps   +140.5 ps
electrical             pass        pass
worst slew, SS         236 ps      236 ps
=====================  ==========  ==========

The worst paths lie elsewhere, so no figure moved. At the ECO stage's own
extraction the worst setup path through the changed nets runs from
``sweep_q`` of counter bank 3 through the two spares into ``read_data[1]``
with +224.5 ps, and the worst hold path is the idle register's scan link
with +27.9 ps. Paths that touch the SRAMs are estimates, because their
timing views are typical only.

5 Checks seen failing
=====================

The ECO stage stops on a fault of any of three of its own checks. Each
fault was planted on the H5 start, and each stopped the run. The table
gives them.

==========================================  ==========================
Planted fault                               Check that stopped the run
==========================================  ==========================
a decap cell moved by one site              cells in place
(``eco/fault_moved_decap.tcl``)
two spare outputs on one new net            one driver a changed net
(``eco/fault_two_drivers.changes``)
every changed net routed anew               wires of the other nets
(``eco/fault_full_reroute.tcl``)
==========================================  ==========================

The three runs ended with these messages::

    eco: after the changes: 1 cells added, removed, moved or resized, first: FILLER_0_2
      changed from {DECAPx10_ASAP7_75t_R 108 0 R0 PLACED} to {DECAPx10_ASAP7_75t_R 162 0 R0 PLACED}
    eco: 1 changed nets badly driven, first: eco_fault has 2 drivers and 0 loads
    eco: 1 nets outside the change list have other wires, first: _021577_

A first fault for the wire check destroyed the wire of an unchanged
two-pin net. The router laid exactly the same wire again, so the check
rightly passed, and that fault was replaced. The wiring check
(``check_wiring`` after the route) was not seen failing.

6 Times
=======

The table gives the wall time of each step of H-E5 on four threads.

=========================================  ===========
Step                                       Time
=========================================  ===========
ECO stage (read, changes, route, checks,   11 s
extraction, outputs)
synthesis of the patched copy and          36 s
equivalence check
GDS merge and stack check                  58 s
trial sign-off, frozen, slack, electrical  5 min 46 s
start timed alone                          5 min 26 s
=========================================  ===========

7 Weaknesses and what was not run
=================================

Only frozen, slack and electrical of sign-off were run on the trial. Its
equivalence, routing, antenna, DRC, LVS, drop and gate-level simulation
were not run on the ECO layout, nor the checks behind the locked goals. The
testbench did not read ``STATUS`` during a sweep, so the new behaviour
rests on the equivalence check alone. The trial configuration cannot
include ``signoff/winch_csa.block.toml``, because that file sets
``[files]`` and an included value cannot be overridden, so it repeats the
block settings that its checks read and must follow any change there.

The ECO stage does not hold other wires, it only detects a moved one. A
change whose route needs a neighbour moved therefore stops, and the hold
technique of special nets spliced into the DEF is not built. Nets that
only gain a pin keep their wires and are extended, which avoided the
moved neighbour of H-E3. The router's pin access error DRT-1231, met by
ECOs on other routed blocks, was not seen. The stage stops on it, since
its known cure reroutes unchanged nets, which section 11.9 of the
specification does not allow.

The stage reports the router's markers and hands any that are left to
the router's repair hook, but does not stop on them. H-E5 had none, and
sign-off's routing and DRC checks, which would see them, were not run.

The change list names the database's own nets and cells, such as
``net3897`` of a repair buffer, so it holds for the H-L5 layout only and
was written by hand from queries of that database. The spare flop and
the spare clock gate were not used in the trial.
