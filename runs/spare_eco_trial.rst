.. ===========================================================================
.. spare_eco_trial.rst
.. Runs of the spare cell ECO trial
.. ===========================================================================

==========================
Runs of the spare cell ECO
==========================

Release 2.1 places 44 spare islands in the layout for metal-only ECOs
(specification, sections 11.5 to 11.9, and ``runs/spare_islands.rst``).
The metal-only ECO stage (``flow/eco_metal.tcl``, ``make eco-metal
ECO_CHANGES=FILE``) rewires spare cells on the routed database, fill and
decap included, and routes only the changed nets. The trial below makes
one small logic change with it on the release layout (run H-L6) and
judges the result with the equivalence check and with sign-off's frozen,
slack and electrical checks. The released layout carries no trial change,
and every output of the trial stands in ``build/eco_metal``,
``build/signoff_trial`` and ``build/signoff_trial_start``.

1 Change
========

The change holds ``STATUS.IDLE`` (bit 1 of 0x008) low while the counter
sweep after a core reset runs, so that software which polls for an idle
block does not see it before the ports accept again. The RTL change is
one line of ``rtl/csr_axil.sv`` in ``eco/spare_trial.patch``, which make
applies to a copy (``make trial-source``)::

    -      ADDR_STATUS:         read_value = {30'd0, idle, sweep_busy};
    +      ADDR_STATUS:         read_value = {30'd0, idle && !sweep_busy, sweep_busy};

In the H-L6 netlist the idle register's QN (``_006365_``) enters the read
multiplexer of ``read_data[1]`` at pin B3 of ``_082802_`` (OA332x1). The
AND4 ``_081612_`` of the four banks' inverted ``sweep_q`` gives
``!sweep_busy``, and its repair buffer drives ``net3897`` to the SWEEP
term of bit 0 (``_082799_``) and to the accept gate. The change list
(``eco/spare_trial.changes``) gives pin B3 ``!idle | sweep_busy`` from two
cells of island 00, which lies nearest the read data registers (their
centre is at 29.1, 8.3 um). The table lists the cells.

=================  ====================  ===============  ===========================
Cell               Master                Place (um)       Connection
=================  ====================  ===============  ===========================
spare_i00_inv_0    INVx2_ASAP7_75t_R     32.778, 9.450    A from net3897, Y drives
                                                          eco_sweep_busy
spare_i00_or2_0    OR2x2_ASAP7_75t_R     32.616, 8.910    A from _006365_ (idle QN),
                                                          B from eco_sweep_busy, Y
                                                          drives eco_status_idle_n
_082802_           OA332x1_ASAP7_75t_R   30.888, 21.870   B3 from eco_status_idle_n
=================  ====================  ===============  ===========================

The six changed nets are ``_006365_``, ``net3897``, the tie nets
``spare_i00_tie_net_0`` and ``spare_i00_tie_net_1``, and the new
``eco_sweep_busy`` and ``eco_status_idle_n``. The scan link from the idle
register to ``count_completed[0]`` stays on ``_006365_``.

Every name was found again by query of the H-L6 routed database. They
are the names that the H-L5 list used, because both layouts come from
the same synthesis netlist and the repair numbered these buffers alike,
but every cell named in the list has another place on H-L6 (``_082802_``
was at 31.158, 22.680 um and ``rebuffer3897`` was a BUFx2 at 97.848,
4.320 um). The H-L5 list is kept in section 6.

2 Runs
======

Runs H-E1 and H-E2 ran on a scratch copy of the release 2.0 routed
database with two islands packed into freed filler sites and routed
again, H-E3 and H-E4 on the first release 2.1 candidate (run H-L3), whose
tie nets had the names of their tie cells, H-E5 on the candidate H-L5 and
H-E6 to H-E8 on the release layout H-L6. The table gives each run with
its commit.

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
H-E5   b92aa67   H5 start, the trial of section 6. Its layout is byte for byte that
                 of the same change list run on 4c05151
H-E6   1fb1463   H6 start, the trial of sections 3 and 4: ECO stage, equivalence
                 against the patched RTL, trial sign-off
H-E7   1fb1463   ECO netlist of H-E6 against the release RTL, not equivalent
H-E8   1fb1463   H6 start timed alone with the trial configuration
=====  ========  =======================================================================

Sign-off's netlist reader refused the H-E2 start, whose tie cells and tie
nets had one name each, as the spare rule then said::

    error run: yosys exited with 1: .../frozen/start.v:591022: ERROR: Cannot add
      cell `\spare_i00_tie_0' because a signal with the same name was already
      created at .../frozen/start.v:56293.7-56293.22!

The flow now names the tie nets ``spare_iNN_tie_net_K`` (main commit
86d14c1), which H-L5 and H-L6 were built with.

The scratch equivalence runs showed that the stages of the release
synthesis lead the check astray once the RTL changes, although the
unchanged release 2.0 netlist and the scratch start with its spares were
each proved equal to the release RTL in 12 to 13 s. ``make trial-equiv``
therefore synthesizes the patched copy first (``make trial-synth``) and
takes its stages as hints.

3 Trial on the release layout
=============================

Run H-E6 copied platform, synthesis, floorplan, place, CTS, route and
final of H-L6 into the build folder, marked them current with ``make -t
final`` and ran::

    make eco-metal ECO_CHANGES=eco/spare_trial.changes
    make trial-equiv
    signoff run signoff/winch_csa_spare_trial.toml --only frozen,slack,electrical \
      --out build/signoff_trial

The ECO stage reported::

    eco: 6 nets changed on 3 cells
    eco: after the changes: all 126506 cells in place
    eco: detailed route leaves 0 markers
    eco: after routing: all 126506 cells in place
    eco: wires of every net outside the change list as at the start
    eco: 6 nets rerouted

The router's first iteration ended with no violation, its wiring check
after the route found no open, dead end or ring, and the spare
report lists exactly ``spare_i00_inv_0`` and ``spare_i00_or2_0`` as used.
Sign-off's frozen check passed every kept item, and its figures equal the
ECO stage's::

    PASS  frozen       3 of 3 items passed, 91 s
            base_layers  0 changes
            pins         0 changes
            outline      0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

The equivalence check proved the ECO netlist (fill and decap left out,
``scan_out`` taken off both sides, ``scan_en`` held at 0) equal to the
patched RTL (H-E6). ``make equiv`` on the same netlist against the
release RTL (H-E7) found it different at ``s_axil_rdata[1]`` alone, as it
must, and exited with 1. The checker's verdict lines of both runs are
kept in ``tools/README.rst``.

4 Timing
========

The start was timed alone with the trial configuration (H-E8,
``-D layout=build/route/winch_csa_routed.def --only slack,electrical``).
The table compares it with the ECO layout of H-E6 at the 1.0 GHz limits.
Every figure is sign-off's.

=====================  ==========  ==========
Figure                 Start       ECO
=====================  ==========  ==========
setup slack, func SS   +88.5 ps    +88.5 ps
setup slack, func FF   +256.8 ps   +256.8 ps
hold slack, func SS    +25.1 ps    +25.1 ps
hold slack, func FF    +9.5 ps     +9.5 ps
setup slack, shift SS  +226.0 ps   +226.0 ps
electrical             pass        pass
worst slew, SS         226 ps      226 ps
=====================  ==========  ==========

The worst paths lie elsewhere, so no figure moved. The TT figures agree
as well, to within 1 fs.

At the ECO stage's own extraction the worst setup path through the
changed nets runs from ``sweep_q`` of counter bank 2 through the AND4,
``net3897`` and the two spares into ``read_data[1]`` with +136.3 ps, and
the worst hold path is the idle register's scan link with +21.7 ps. Paths
that touch the SRAMs are estimates, because their timing views are
typical only.

5 Checks seen failing
=====================

The ECO stage stops on a fault of any of three of its own checks. Each
fault was planted on the H5 start, and each stopped the run. They were
not planted again on H-L6. The table gives them.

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
rightly passed, and that fault was replaced. The router's wiring
check after the route was not seen failing.

6 Trial on the candidate H-L5
=============================

Run H-E5 ran the same steps on H-L5, with ``make eco-metal-gds`` after
the equivalence check. Its change list connected the same pins and nets
as the H-L6 list, to cells at other places (``spare_i00_inv_0`` at 32.184,
9.180 um, ``spare_i00_or2_0`` at 31.968, 8.640 um)::

    net eco_sweep_busy
    net eco_status_idle_n
    disconnect spare_i00_inv_0 A
    connect    spare_i00_inv_0 A net3897
    connect    spare_i00_inv_0 Y eco_sweep_busy
    disconnect spare_i00_or2_0 A
    disconnect spare_i00_or2_0 B
    connect    spare_i00_or2_0 A _006365_
    connect    spare_i00_or2_0 B eco_sweep_busy
    connect    spare_i00_or2_0 Y eco_status_idle_n
    disconnect _082802_ B3
    connect    _082802_ B3 eco_status_idle_n

The ECO stage kept all 125948 cells in place, rerouted 6 nets with no
marker and moved no other wire. The frozen check passed with
``nets_rerouted=6``, and a second run with ``--only frozen,goals`` passed
the trial's own goals (the four goals of the locked limits ended in
error there, because the checks that measure them were not run). The ECO
netlist was equivalent to the patched RTL and not to the release RTL,
with a witness of 95 cycles. The GDS passed the stack check. The chain
check, shift simulation and four-state simulation passed on the ECO
layout (16 chains, 11178 scan flops, 17 and 29 tests). Sign-off's figures
were the same for start and ECO: +78.3 ps setup at func SS, +10.1 ps hold
at func FF, +37.7 ps hold at func SS, +140.5 ps setup at shift SS and a
worst SS slew of 236 ps.

7 Times
=======

The table gives the wall time of each step of H-E6 to H-E8.

=========================================  ===========
Step                                       Time
=========================================  ===========
ECO stage (read, changes, route, checks,   9 s
extraction, outputs)
synthesis of the patched copy and          35 s
equivalence check (H-E6)
equivalence check against release RTL      1 min 19 s
(H-E7)
trial sign-off, frozen, slack, electrical  3 min 13 s
start timed alone (H-E8)                   5 min 16 s
=========================================  ===========

The ECO stage and the equivalence checks ran on four threads. The trial
sign-off ran with the command line of ``make trial-signoff``, which gives
no ``-j``, so it took the command's default core count. H-E8 ran with
``-j 4``.

8 Weaknesses and what was not run
=================================

Only frozen, slack and electrical of sign-off were run on the H-L6 trial.
Its goals, equivalence, routing, antenna, DRC, LVS, drop and gate-level
simulation were not run on the ECO layout, nor the checks behind the
locked goals. On H-L6 the GDS merge and stack check, the chain check, the
shift and four-state simulations and the planted faults of section 5
were not run either. The testbench did not read ``STATUS`` during a
sweep, so the new behaviour rests on the equivalence check alone. The
trial configuration cannot include ``signoff/winch_csa.block.toml``,
because that file sets ``[files]`` and an included value cannot be
overridden, so it repeats the block settings that its checks read and
must follow any change there.

The ECO stage does not hold other wires, it only detects a moved one. A
change whose route needs a neighbour moved therefore stops, and the hold
technique of special nets spliced into the DEF is not built. Nets that
only gain a pin keep their wires and are extended, which avoided the
moved neighbour of H-E3. The router's pin access error DRT-1231, met by
ECOs on other routed blocks, was not seen. The stage stops on it, since
its known cure reroutes unchanged nets, which section 11.9 of the
specification does not allow.

The stage reports the router's markers and hands any that are left to
the router's repair hook, but does not stop on them. H-E5 and H-E6 had
none, and sign-off's routing and DRC checks, which would see them, were
not run.

The change list names the database's own nets and cells, such as
``net3897`` of a repair buffer, so it holds for the H-L6 layout only and
was written by hand from queries of that database. Any rebuilt layout
needs the names checked again. The spare flop and the spare clock gate
were not used in the trial.
