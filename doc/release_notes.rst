.. ===========================================================================
.. release_notes.rst
.. Release notes of Winch-CSA
.. ===========================================================================

=======================
Winch-CSA release notes
=======================

1 Release 3.0
=============

1.1 Why
-------

With every command in flight on one counter bank and some pages failing,
release 2.2 retired 2.688 returns a cycle against the specification's 2.9
(the bench's third retire window). The mend changes the return crossbar's
RTL, so release 3.0 is a new layout, which also carries release 2.2's
completion error flag in its RTL.

1.2 Changes from 2.2
--------------------

* Return crossbar: each lookup lane is two halves of three entries, a
  counter bank takes the oldest entry of the chosen tag from each half (up
  to eight an update), and one wide bank at a time merges entries of any
  status by a comparison tree in the update cycle. The other banks merge
  by OR and AND, holding back failing entries but the chosen lane's oldest
  (specification, section 6.2). The lane release counts two entries a bank
  and the decrement is four bits.
* ``ERROR.CPL_ERROR`` is in the RTL, reference model and bench, which were
  release 2.2's patch. The register map and its behaviour are release
  2.2's.
* Bench: a third retire window (one counter bank, long one-extent
  commands, a page in four failing) and a fourth (two counter banks, every
  page failing), and one-bank phases that fill the lookup lanes. The retire
  figure is the lowest of four windows. ``make retire-probes`` runs the
  third window with other commands.
* Layout: a new run of the release 2.1 flow on the new netlist, with the
  same outline, pins, grid and macro places. 47 spare islands with 1,316
  cells. The starting utilization is 52.3% and listed open.
* Views: new Liberty and SDC files; the LEF is release 2.1's. The model
  allowances grow to 8 ps on ``rtn_data`` setup and 9 ps on ``scan_in``
  hold (integration notes, section 6).
* Build: ``make signoff`` signs off the new layout at both grades. Release
  2.2's ECO targets and CI steps are gone from the build, and its scripts
  and configurations run at commit b4f0647. ``tb/pending`` is gone, and
  ``signoff/pending`` lists the project's open items.
* Documents: reset pulse widths, reset edge counts and the completion
  handshake rule in the interface datasheet and integration notes.

1.3 Sign-off
------------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
9e4b6fb beside the locked limits rebuilt the layout byte for byte and
signed it off. Both grades passed with 31 checks (runs J-S3, J-R1 and
J-R2), and the project's own checks passed, with the starting utilization
open. CI passed in a fresh clone (run J-C1).

1.4 Known limits
----------------

* Starting utilization 52.3% against 50% within 1%, listed open.
* Commands of 128 pages or fewer on one counter bank retire below 2.9 a
  cycle (2.695 and 2.045 at 128 and 64 pages).
* The design review of the merge ran beside the RTL change.
* Timing model optimism up to 7.1 ps (``rtn_data`` setup) and 8.8 ps
  (``scan_in`` hold), with margins of 8, 8 and 9 ps at the chip.
* Seven DRC draws checked 161 of the 240 windows (run J-D1).

2 Release 2.2
=============

2.1 Why
-------

The base layers of the controller are held at release 2.1, and firmware
asks for one sticky flag that reports a completion error since it last
looked. Release 2.2 adds it to release 2.1's layout in metal and vias
alone.

2.2 Changes from 2.1
--------------------

* ``ERROR`` bit 3, ``CPL_ERROR``: set at the core clock edge that accepts
  a completion with a non-zero code, RW1C (interface datasheet, sections
  5.2 and 5.4). The RTL, model and bench change is ``eco/cpl_error.patch``,
  applied to a copy by ``make metal-eco-source``, so that ``rtl/`` stays
  release 2.1's.
* Layout: ``eco/cpl_error.changes`` rewires 22 spare cells of islands 00,
  01, 02, 07 and 11, two spare flops among them, and routes 53 nets again.
  No cell is added, removed, resized or moved. Ten masks change: M2 to M6
  and V1 to V5 (``runs/mask_list_2_2.rst``).
* Views: the LEF equals release 2.1's; the Liberty gains setup and hold
  arcs on ``s_axil_wdata[3]``, which release 2.1 left unread, and its
  other values follow the new extraction (integration notes, section 13).
* Sign-off: release and ECO configurations share
  ``signoff/winch_csa.block.toml``; the ECO configurations add a
  ``[frozen]`` table from release 2.1's final layout and the ECO's goals.

2.3 Sign-off
------------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
9008d8c beside the locked limits rebuilt release 2.1's final DEF byte for
byte, applied the ECO and signed it off. Both ECO configurations passed
with 32 checks (runs I-S4, I-R3 and I-R4), and the project's own checks
passed on the ECO layout. The four-state bench of the ECO reads ``ERROR``
as a known 0 after reset, 8 after a failing completion and 0 after the
clear. Release 2.1's own sign-off, run again after the configurations
were split, passed at both grades with its earlier figures (run I-B1).

The ECO stage checks each tap named by a synthesis number against its
recorded driver and fan-in cone, and reports how much of each extended
net's start wire the route kept. The first release run of 2.2 (runs I-S3,
I-R1 and I-R2 at commit 52f04b6) came before these checks and the
extended benches.

2.4 Known limits
----------------

Release 2.1's limits hold with the same figures. DRC windows 4,1 and
5,1, which hold rerouted wire under the edge of a macro, are drawn by no
screened seed (``runs/drc_coverage_2_2.rst``). One changed-line mutant
survivor rests on an argument, not a proof
(``tests/eco/cpl_error_mutants.rst``).

3 Release 2.1
=============

3.1 Why
-------

Once the controller's base layers are taped out, a logic fix in a block
without spare cells needs a new full mask set. The next tape-out carries
Winch-CSA with spare cells laid out for metal-only ECOs and with decap in
the free row area. Function, RTL, pins, pin order, outline and every
target are release 2.0's, and both grades sign off the new layout.

3.2 Changes from 2.0
--------------------

* Spare cells: 44 islands of 28 cells each (specification, sections 11.5
  to 11.9), planned at placement from where each unit group's registers
  stand, in order of ECO risk. Every register lies within 30 um of a full
  island, and the spares take 1.49% of the standard-cell area. The spare
  flops join the scan chains, and they and the spare clock gates are
  sinks of the clock tree. ``runs/spare_islands.rst`` lists the islands.
* Decap in every row gap that the smallest decap fits, before detailed
  routing, except beside the islands; plain fill elsewhere.
* The floorplan check measures the spares' mix, reach and area share, and
  a planted fault (an island removed) shows it failing.
* The global-route repair aims at 70 ps of setup slack. The flow's slack
  had varied by about 40 ps between runs with its old 5 ps aim
  (``runs/spare_layout_2_1.rst``).
* Metal-only ECO stage (``flow/eco_metal.tcl``, ``make eco-metal``), tried
  on a copy with one logic change and held by sign-off's frozen check with
  the base layers, pins and outline kept (``runs/spare_eco_trial.rst``).
  The released layout carries no trial change.
* Testbench: no longer locked. The survivors of release 2.0's default
  mutant draw, of six further draws and of draws in the channel pause
  logic got tests or checked reasons, and every check that release 1.2
  added was seen failing on a planted fault
  (``runs/mutant_survivors.rst``, section 8). The last ten survivors are
  caught by new checks (section 9 of that record): every run compares its
  port trace with the released RTL's, a window of 2,048 cycles at a time,
  and checks that data outputs and responses hold while their valid is
  low. A long counter bench sets bit 26 of ``ISSUED``, and the bench in the
  project's simulator, which starts registers unknown, runs on sign-off's
  mutated netlists. Two further draws left seven survivors: the length
  run gained a phase and the one-bank run nine, which catch four of them,
  and proofs show that the other three change no output (section 10).
* Interface datasheet, section 2.1: each data output and response keeps
  its value while its valid is low. The RTL did so before; the rule is
  new in the datasheet and checked by the bench.
* Hand-off views rebuilt from the new layout, with hand-off SDC at TT too.
  The wrapper read-back compares the SS, TT and FF models, the scan ports
  and shift mode, for each grade.
* Design review of the spare plan (design review, section 7, SP1 to SP11).

3.3 Sign-off
------------

``make signoff`` on a clean checkout of commit 5c4fec9 beside the locked
limits, with an empty home folder, rebuilt the block to GDS at the 1.0 GHz
constraints, built and checked the views of both grades and signed the
layout off with ``signoff/winch_csa.toml`` and
``signoff/winch_csa_1ghz.toml`` in record mode, each with 30 checks passed
and 20 planted faults caught, and the project's own checks passed (run
H-S3, section 1 of ``runs/signoff_excerpt.rst``). Its final DEF is byte
for byte that of run H-L6. The release runs with each configuration in
that checkout passed with nothing open (runs H-R1 and H-R2,
``runs/release.rst``).

The bench's answers to the last mutant survivors (the port trace, the
held-output checks and the long counter bench) came after 5c4fec9 and
change no RTL, constraint, layout script or sign-off configuration. With
them in, ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
437cc1a rebuilt the same layout byte for byte and passed both grades
with record rows equal to the committed ones (run H-S4), and ``make
signoff SIGNOFF_ARGS=--release`` on a clean checkout of 61bc2a8 did the
same as release runs of both grades, each ``SIGNOFF PASS`` with 31
checks and nothing open, the own checks passing (runs H-S5, H-R3 and
H-R4). The bench then gained the length and one-bank phases and the
proofs that answer the survivors of two further draws, and ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of 8faf3f6 passed both
grades again on the same layout, with the own checks (runs H-S6, H-R5 and
H-R6). The tag ``v2.1`` marks 8faf3f6.

============================  ============  ============  ============  ============
Figure                        2.0, 900 MHz  2.1, 900 MHz  2.0, 1.0 GHz  2.1, 1.0 GHz
============================  ============  ============  ============  ============
setup slack at SS             +121.1 ps     +152.6 ps     +65.1 ps      +88.5 ps
hold slack at FF              +11.0 ps      +9.5 ps       +11.0 ps      +9.5 ps
hold slack at SS              +34.6 ps      +25.1 ps      +34.6 ps      +25.1 ps
static drop, per rail         2.43%         2.42%         2.63%         2.63%
power at SS (estimate)        64.88 mW      64.75 mW      70.48 mW      70.35 mW
standard-cell area            8,445.1 um2   8,582.5 um2   8,445.1 um2   8,582.5 um2
spare cells                   none          1,232         none          1,232
SLVT share                    8.4%          6.5%          8.4%          6.5%
============================  ============  ============  ============  ============

3.4 Known limits
----------------

* Hold at FF is +9.5 ps, on a scan link of the channel queues, where the
  flow's hold repair stops at its 10 ps margin, and hold at SS fell by
  9.5 ps to +25.1 ps. Both moved within the layout flow's run-to-run
  spread.
* The timing model is up to 7.3 ps optimistic on ``rtn_valid`` setup,
  6.3 ps on ``rtn_data`` setup and 5.5 ps on ``scan_in`` hold. The wrapper
  read-back allows 8, 7 and 6 ps there, and the chip must keep that margin
  (integration notes, section 6). The model writer leaves out cell arcs
  that start at an output pin, which the worst ``rtn_`` paths use, and the
  ``scan_in[1]`` port net grew in this layout (``runs/handoff_2_1.rst``,
  section 7).
* The per-rail drop estimate at 1.0 GHz is 2.63% (CB2 VDD, run H-N1),
  within the 3% limit but above the grid's 2.5% aim. The power and drop
  figures rest on the macros' typical-only views and are estimates.
* The port trace catches seven mutant survivors by comparing with the
  released RTL's own cycle behaviour, including orders that the datasheet
  leaves free, so a change of the RTL that moves a defined output by a
  cycle must write new traces. Two survivors are caught only outside
  sign-off's runs: ``ISSUED`` bit 26 by the 11-minute long counter bench,
  and an unloaded done flag of counter bank 1 by the bench from unknown
  registers (``runs/mutant_survivors.rst``, section 9). The survivor of
  the crossbar's age flags from a further draw is reached only three times
  in the one-bank run (section 10).
* The metal-only ECO stage was tried on one change with two spare gates.
  It stops where the router would move a neighbour, and no trial used a
  spare flop or clock gate.
* The sign-off DRC runs on 48 of the die's 240 windows. Twenty-nine draws
  (run H-D1) checked 231 of them with no counted marker; nine windows were
  drawn by none of 87 screened seeds and stay unchecked. The stock-class
  markers, 27,000 to 31,500 a draw, were not examined.
* The layout flow's setup slack varied by about 40 ps between runs that
  differed only in the thread count, so the release rests on the
  global-route repair aim rather than on one placement.

4 Release 2.0
=============

4.1 Why
-------

The controller's next product needs a faster grade of the block: the core
clock at 1.0 GHz, with the AXI4-Lite clock still at half of it. The chip
floorplan keeps the block's slot, so the die, the pins and their order,
the M7 stack and every other target stay those of release 1.1. One layout
serves both grades. The next tape-out also carries the channel pause,
which moves from the ECO patch of release 1.2 into the RTL.

4.2 Changes from 1.2
--------------------

* RTL, model and testbench: the channel pause is part of the sources
  (``rtl/``, ``model/``, ``tests/``). The testbench is that of release 1.2,
  and its runs and case files are unchanged. ``eco/``, the ECO's make
  targets and its sign-off configuration are gone from the main line; the
  tag ``v1.2`` keeps them.
* Constraints: one template a mode and a table of the two grades
  (``constraints/grades.toml``), from which ``make sdc`` writes each grade's
  SDC; the budgets keep their share of the period (specification, section
  15.1).
* Sign-off: ``signoff/winch_csa.toml`` (900 MHz) and
  ``signoff/winch_csa_1ghz.toml`` (1.0 GHz) include their locked limits and
  share ``signoff/winch_csa.block.toml``. ``make signoff`` signs the layout
  off with both.
* Flow: the layout is built at the 1.0 GHz constraints. Placement repairs
  setup before the clock trees and stops if setup at detailed placement
  misses by more than 5% of the period. The floorplan holds the frozen
  outline instead of sizing the core from the netlist. The route's floor
  before detailed routing follows the period. The synthesis script edits
  the netlist in one pass.
* Hand-off views: the timing models carry the block's derates, and the
  wrapper read-back compares every functional port within 5 ps, for each
  grade. Hand-off SDC for each grade, mode and corner.
* Design review of the grade (design review, section 6, R1 to R9).
* Shift simulation: the clock gate enables are tied low in a copy of the
  netlist, since a force on the enable pins also held a scan link that
  the placement repair had put on the same net (design review, L8).

4.3 Sign-off
------------

``make signoff`` on a clean checkout of commit 57fa8f7 beside the locked
limits, with an empty home folder, rebuilt the block to GDS at the 1.0 GHz
constraints, built and checked the views of both grades and signed the
layout off with ``signoff/winch_csa_1ghz.toml`` and
``signoff/winch_csa.toml`` in record mode (run G-S5, section 1 of
``runs/signoff_excerpt.rst``). The release runs with each configuration
in that checkout passed with nothing open (runs G-R1 and G-R2,
``runs/release.rst``). The tag ``v2.0`` marks 57fa8f7.

============================  ============  ============  ============
Figure                        1.2, 900 MHz  2.0, 900 MHz  2.0, 1.0 GHz
============================  ============  ============  ============
setup slack at SS             +25.2 ps      +121.1 ps     +65.1 ps
hold slack at FF              +6.6 ps       +11.0 ps      +11.0 ps
static drop, strap-end feed   1.88% VDD     1.89% VDD     2.04% VDD
                              1.75% VSS     1.75% VSS     1.91% VSS
power at SS (estimate)        63.89 mW      64.88 mW      70.48 mW
standard-cell area            8,362.3 um2   8,445.1 um2   8,445.1 um2
SLVT share                    1.4%          8.4%          8.4%
============================  ============  ============  ============

4.4 Known limits
----------------

* The per-rail drop estimate at 1.0 GHz is 2.63% (CB2 VDD, run G-N1),
  within the 3% limit but above the grid's 2.5% aim. The power and drop
  figures rest on the macros' typical-only views and are estimates.
* Hold at FF is +11.0 ps, on a scan link inside a return port, where the
  flow's hold repair stops at its 10 ps margin.
* The wrapper read-back compares the SS and FF models on every functional
  port. The TT model, the scan ports and shift mode are not compared. On
  release 1.1's layout three input path groups read 5.1 to 11.9 ps
  optimistic, from the model writer's ideal clock ramp; on release 2.0's
  none is over 5 ps.
* The default mutant draw changed with the RTL and left five survivors
  (``runs/mutant_survivors.rst``, section 7). The testbench is locked for
  this release, so none got a test.
* The sign-off DRC runs on 48 of the die's 240 windows. Thirty draws
  (runs G-D1 and G-D2) checked 237 of them with no counted marker; windows
  18,0, 26,0 and 29,6 were drawn by none of 204 screened seeds and stay
  unchecked. The stock-class markers, 26,000 to 30,000 a draw, were not
  examined.
* Releases 1.0 to 1.2 were not rebuilt whole for this release. Run G-T1
  rebuilt the synthesis of tags ``v1.1`` and ``v1.2`` (for 1.2 the patched
  copy), each byte for byte the signed-off netlist.
* The generation register of run G-P2 was not adopted, so the issue write
  into QM0 rests on the placement repair's sizing.

5 Release 1.2
=============

5.1 Why
-------

The controller's firmware must quiesce one flash channel while the other
seven keep running, for example while that channel's sequencer is reset.
``CONTROL.PAUSE`` stops all issue and cannot serve. The chip's floorplan
and the block's abstract are frozen around release 1.1, so release 1.2
adds the per-channel pause as an ECO on the routed release 1.1 database,
with its own sign-off. It is the release's one functional change.

5.2 Changes from 1.1
--------------------

* Function (interface datasheet, section 5.3): ``CONTROL`` bits 15:8 are
  ``CHANNEL_PAUSE``. Bit 8+n stops channel n from presenting new page
  operations from the core clock edge after the write's response, without
  losing, repeating or reordering any. The paused queue fills and issue
  then waits at its next page. Returns of a paused channel still retire.
  Byte strobe 1 writes the field, a core reset clears it and an AXI reset
  alone leaves it.
* RTL, reference model and testbench: ``eco/channel_pause.patch``, which
  ``make eco-source`` applies to a copy of the sources. The release 1.1
  sources are unchanged, so ``make`` and ``make signoff`` still build and
  sign off release 1.1. The bench has new pause phases in the
  ``axi_regs``, ``full``, ``reset_core``, ``reset_axi`` and random runs,
  and a monitor of the edge rule on every pause.
* ECO (``doc/eco_channel_pause.rst``, ``eco/``): 168 cells placed in free
  sites beside the logic that they serve (25 scan flops on existing clock
  leaf nets, stitched into the nearest chains), 67 repair buffers on new
  nets, 419 nets routed again, no existing cell moved or resized. The
  gate edits are found by function in the release 1.1 netlist and proved
  by the equivalence check against the synthesised patched RTL.
* Design review of the change: faults P1 to P9 (design review, section 5),
  each fixed before the release layout.
* Hand-off views of release 1.2 in ``views/release_1_2``. The LEF equals
  release 1.1's. The scan chains hold up to 737 flops.

5.3 Sign-off
------------

Run F-S1 signed off the ECO configuration ``signoff/winch_csa_eco.toml``,
which includes the same locked limits and feed points and freezes ports,
pins, pin order, outline, placement and clock trees against the release
1.1 final layout, with ``SIGNOFF PASS winch_csa_eco: 30 passed``.
``make eco-signoff`` on a clean checkout of commit 4438921 beside the
locked limits then ended in ``SIGNOFF PASS winch_csa_eco: 32 passed``,
with the record compared and the four planted faults of the ECO's own
checks caught (run F-S3), and ``--release`` passed on the same checkout
with nothing open (run F-R2). ``make signoff`` there signed off release
1.1 again (run E-S4). The check lines are in ``runs/signoff_excerpt.rst``
and ``runs/release.rst``; the tag ``v1.2`` marks 4438921.

============================  ===========  ===========
Figure                        Release 1.1  Release 1.2
============================  ===========  ===========
setup slack at SS             +25.4 ps     +25.2 ps
hold slack at FF              +10.9 ps     +6.6 ps
static drop, strap-end feed   1.88% VDD    1.88% VDD
                              1.75% VSS    1.75% VSS
power at SS (estimate)        63.86 mW     63.89 mW
standard-cell area            8,334.2 um2  8,362.3 um2
cells added by the ECO                     235
nets rerouted by the ECO                   419
============================  ===========  ===========

5.4 Known limits
----------------

* Hold at FF fell to +6.6 ps, on an AXI write data port into its existing
  capture register, because the new capture registers load the same clock
  leaf net.
* The ECO's edits rest on the equivalence check, run with ``scan_en`` at
  0; the scan paths of the new flops rest on the scan check and the shift
  simulation of the ECO layout.
* The sign-off mutant draw did not reach the changed RTL lines; hand-made
  breaks of the changed logic each failed the bench
  (``runs/eco_channel_pause.rst``).
* Over the ECO's windows, 23 DRC draws checked 135 of the 149 windows
  that the ECO touched and 48 of the 49 with added cells, with no counted
  marker; one window with added cells and 13 with rerouted wires, most
  among the macros, were never drawn (run F-D1).
* The records of release 1.1 now describe its released layout: worst
  paths (run E-W1), clock trees (specification, section 13) and the
  per-rail drop estimate, 2.42% at worst (run E-N2). Release 1.2's worst
  setup path is release 1.1's, 0.2 ps smaller, and was not analysed
  again.
* The other limits of release 1.1 below stand unchanged.

6 Release 1.1
=============

6.1 Why
-------

Release 1.0 met the 3% static drop limit only with its M7 supply pins held
at the supply over their whole length, as sign-off fed them. A chip whose
stack ends at M7 joins the block's straps only at its north and south
edges, and fed there release 1.0 dropped 3.97% on VDD. Release 1.1 changes
the supply grid so that the block meets 3% fed at the strap ends, and
sign-off now judges the drop with that feed. The RTL, the netlist, the
floorplan and the macro placement are those of release 1.0.

6.2 Changes from 1.0
--------------------

* Grid (specification, section 12): M7 strap pairs 2.752 um apart over
  the five macro columns and 8.704 um apart elsewhere, all full height
  (49 pairs, 22.6% of the M7 tracks, was 42 and 20.3%); six pairs of
  0.408 um M5 straps over each macro, 0.9 um clear of its pin edge (were
  two or three pairs of 0.12 um). M6 is unchanged (14.8%).
* Sign-off feeds the grid at the 98 M7 strap ends of each net on the north
  and south edges (``signoff/winch_csa.feeds.toml``, written by
  ``make feeds`` and held to the layout by sign-off).
* Drop analysis: ``make ir-breakdown`` splits the drop by layer and gives
  a drop map; ``make ir-grid-trial`` tries a grid on the placed design;
  ``make ir-pins-fed`` and ``make ir-south-missing`` are probes
  (``runs/ir_grid_1_1.rst``).
* Floorplan check: the strap track share counts every strap, however
  short; new items for the six M5 pairs over each macro and their
  clearance from the pin edge.
* Hand-off views: the LEF's M7 obstruction is cut around every supply pin
  and its check fails on an obstruction over a supply pin; the LEF and
  Liberty are read one level up in a wrapper (``make views``); the scan
  shift simulation asserts ``scan_en`` high through every shift cycle,
  which the shift SDC's false path from ``scan_en`` to ``scan_out`` rests
  on (``runs/handoff_1_1.rst``).
* Design review of the grid (design review, section 4, G1 to G5).

6.3 Sign-off
------------

Release 1.1 was built from commit e594b7f by ``make signoff`` on a clean
checkout beside the locked limits (run E-S2), which ended in
``SIGNOFF PASS winch_csa: 31 passed`` with the lock compared, 17 of 17
planted faults caught and the project's own checks passing.
``signoff run signoff/winch_csa.toml --release`` then passed on the same
checkout with nothing open (run E-R1). Later commits change only
documents and records. The check lines are in ``runs/signoff_excerpt.rst``
and ``runs/release.rst``; the tag ``v1.1`` marks e594b7f.

============================  ===========  ===========
Figure                        Release 1.0  Release 1.1
============================  ===========  ===========
static drop, strap-end feed   3.97% VDD    1.88% VDD
                              3.82% VSS    1.75% VSS
static drop, sign-off's feed  1.25% VDD    1.88% VDD
                              (pins)       (strap ends)
setup slack at SS             +32.6 ps     +25.4 ps
hold slack at FF              +9.7 ps      +10.9 ps
port register skew            6.8 ps       14.6 ps
power at SS (estimate)        64.1 mW      63.9 mW
M6 and M7 strap shares        14.8, 20.3%  14.8, 22.6%
standard-cell area            8,350.2 um2  8,334.2 um2
============================  ===========  ===========

6.4 Known limits
----------------

* The drop figures rest on the macros' typical-only views and the assumed
  macro power, and on the drop solver's model of a macro, which ties its
  supply rails into one node. With each rail drawing its own share, a
  calibrated estimate gave 2.39% at worst (run E-N1, made on run E-L2,
  whose three flipped macros had one VSS strap less).
* The drop holds only if the chip joins every M7 strap end, on both
  edges. Without the 30 south joints over the macro columns it would be
  7.67% (run E-P1).
* The M7 straps take 22.6% of the layer's tracks, but 48.3% over the
  macro columns (53.8% in the worst 10 um window): the limit is met as a
  share of the layer (design review, G5).
* The Liberty's clock-to-output arcs are optimistic by up to 20 ps on
  output setup at SS against the block's own timing; the wrapper check
  that shows it allows 25 ps, a margin set from measurement.
* Setup slack fell by 7.2 ps, on the same path as in release 1.0; hold at
  FF (+10.9 ps) stays the thinnest margin.
* The sign-off DRC checks 48 of the 240 windows of the die. Run E-D1
  drew 16 more samples: together 194 windows (80.8%), with no marker that
  sign-off counts and 111,399 in 14 rules that stock blocks also break,
  which are not judged; 46 windows, most among the macros, were never
  checked (``runs/drc_coverage_1_1.rst``).
* LVS stays a trace of metal and vias to the cells' pins. The mutant
  survivors and their reasons are those of release 1.0, not analysed
  again. The worst-path record (``runs/worst_paths.rst``) analyses release
  1.0's layout.

7 Release 1.0
=============

Release 1.0 is the first hand-off of the Winch-CSA block to chip
integration. It was built from commit f957d09 by ``make signoff`` on a
clean checkout (run D-S2), which ended in ``SIGNOFF PASS``, and
``signoff run signoff/winch_csa.toml --release`` passed on another clean
checkout of the same commit, beside the locked limits, with nothing open
(run D-R2). The check lines of the two runs are in
``runs/signoff_excerpt.rst`` and ``runs/release.rst``.

7.1 Contents
------------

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

7.2 Tools
---------

``tools/README.rst`` gives the names and versions of the synthesis,
layout, simulation and equivalence tools that built the release; release
1.1 was built with the same versions. The sign-off command was
``signoff`` 1.6d for both releases.

7.3 Known limits
----------------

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
