.. ===========================================================================
.. runs.rst
.. Table of the implementation runs
.. ===========================================================================

=========
Run table
=========

1 Runs
======

The table lists every run that decided something, in order. Runs A were
made on the first netlists, runs B on the netlist at return skid depth 8,
and runs C and D on the netlist with a generation per identifier. Runs V
build the hand-off views, H build and check them for release 1.1, W times
the final layout again, and P probes the static drop. Runs E made release
1.1's supply grid: B splits the drop, T tries grids, L lays the block out,
P and N probe the drop, V builds the views, D samples the DRC, S
and R are the clean-checkout sign-off and release runs, and W times the
released layout again. Runs F made release 1.2's channel pause ECO on
release 1.1's layout: E tries the ECO script, S signs it off, R is the
release run, D samples the DRC over the ECO's windows and M draws further
mutants (``eco_channel_pause.rst``). Runs G made release 2.0, the 1.0 GHz
grade with the channel pause in the RTL: W times a placement again, P
synthesizes and places at 1.0 GHz (``timing_study_1ghz.rst``), V checks
the hand-off Liberty against the block's port timing (V1 to V4 on release
1.1's layout), S signs off, R is the release run, D samples the DRC and N
estimates the drop by rail. Runs H made release 2.1, the layout with
spare cells and decap (``spare_layout_2_1.rst``): L lays the block out, X
runs release 2.0's flow at another thread count, V checks the hand-off
views (``handoff_2_1.rst``), E tries the metal-only ECO
(``spare_eco_trial.rst``), B answers the bench's mutant survivors
(``mutant_survivors.rst``, sections 8 to 10), W times the released layout again,
C is CI, S signs off, R is the release run, D samples the DRC and N
estimates the drop by rail. Setup is at
SS and hold at FF, with 5% OCV and the specification's uncertainty. Flow
figures come from the layout tool's own estimate or extraction, and runs
named S from sign-off. Area is the standard-cell and macro area of the
layout tool, or the standard-cell area of sign-off where marked with an
asterisk. Sign-off figures are recorded by the sign-off command in
``runs/signoff.csv``.

======  ========================  ========  ========  ========  ========  ======  =========  ==========================================
Run     Stage reached             WNS (ps)  TNS (ps)  Hold      Overflow  DRC     Area um2   Change and outcome
======  ========================  ========  ========  ========  ========  ======  =========  ==========================================
A-t1    detailed placement        +29.1     0                                                bank registers held by regions; centre
                                                                                             of the strip left empty
A-t2    detailed placement        -250.0    -5,762                                           inclusive regions act as fences; dropped
A-t3    detailed placement        +68.7     0                                                no regions, soft blockages in the pin
                                                                                             channels (``place_regions.rst``)
A-p6    detailed placement        +47.2     0                                                depth-4 netlist, 30,596 cells; floorplan
                                                                                             check passes
B-P2    detailed placement        +55.3     0                                     8,201      depth 8, 31,668 cells
B-C1    clock tree and repair     +34.7     0         +10.0                       8,474      828 hold buffers
B-R1    detailed route                                          0         2                  2 markers at QM1's pin edge
B-R2    detailed route and fill   +37.3     0         +9.2      0         0       8,551
B-S1    sign-off                  +42.9     0         +8.5                20      5,569 *    88 unbuffered ports, V1.S.2 at full adder
                                                                                             pins (``route_first_signoff.rst``)
B-S2    sign-off                  +29.1     0         +10.1               0       5,591 *    port buffers, V1 fences; every layout
                                                                                             and timing check passes
B-S3    sign-off                  +29.1     0         +10.1               0       5,591 *    open on function and structure
                                                                                             (``signoff_open_items.rst``)
C-F0    detailed route            +22.8     0         +10.0     0         449     11,331     48,089 cells; markers at QM0's pin edge
                                                                                             (``route_macro_tracks.rst``)
C-F1    detailed route and fill   +28.5     0         +10.3     0         0       11,342     macro pairs clear of the via tracks
C-S1    sign-off                  +32.6     0         +9.7                0       8,350 *    every check passes; fails on pending
                                                                                             rows that no longer apply
C-S2    sign-off, recording       +32.6     0         +9.7                0       8,350 *    SIGNOFF PASS, figures recorded
C-S3    sign-off                  +32.6     0         +9.7                0       8,350 *    SIGNOFF PASS, 29 checks, record compared
C-S4    clean checkout to GDS     +32.6     0         +9.7                0       8,350 *    ``make signoff`` from a fresh clone:
        and sign-off                                                                         SIGNOFF PASS, 29 checks, same figures
C-V1    hand-off views            +30.3     0         +10.6                                  one SDC a mode; read-back at SS and FF
                                                                                             (``handoff_views.rst``)
C-V2    hand-off views            +30.3     0         +10.6                                  one SDC a mode and corner, LEF clipped;
                                                                                             every read-back passes
C-V3    hand-off views            +30.3     0         +10.6                                  derated mean in the SDC; hold at SS
                                                                                             +33.1 against sign-off's +29.8
C-W1    worst paths               +32.6               +9.7                                   timer on sign-off's parasitics equals
                                                                                             C-S3 (``worst_paths.rst``)
D-P1    static drop, strap ends                                                              3.97% VDD, 3.82% VSS with the M7 straps
                                                                                             fed at their ends (``ir_strap_ends.rst``)
D-S1    clean checkout to GDS,    +32.6     0         +9.7                0       8,350 *    ``make signoff`` at b44e11f: SIGNOFF
        views and sign-off                                                                   PASS, 30 checks, 11 faults caught
D-R1    clean checkout to GDS,    +32.6     0         +9.7                0       8,350 *    ``--release`` at b44e11f beside the lock:
        views, release sign-off                                                              SIGNOFF PASS, 31 checks; superseded by D-R2
D-S2    clean checkout to GDS,    +32.6     0         +9.7                0       8,350 *    ``make signoff`` at f957d09, derated SDC
        views and sign-off                                                                   arrival: SIGNOFF PASS, 30 checks, 12 faults
D-R2    clean checkout to GDS,    +32.6     0         +9.7                0       8,350 *    ``--release`` at f957d09 beside the lock:
        views, release sign-off                                                              SIGNOFF PASS, 31 checks (``release.rst``)
D-P2    static drop, strap ends                                                              M7 share 0.28 (26.7% of tracks): 3.37%
                                                                                             VDD, 3.22% VSS; not adopted
C-H1    hand-off views            +30.3     0         +10.6                                  M7 obstruction cut at the supply pins;
                                                                                             wrapper read-back within 21.6 ps of the
                                                                                             expected slacks (``handoff_1_1.rst``)
C-H2    faults check                                                                         all 15 faults caught, three of them new
E-B1    drop breakdown, 1.0                                                                  25.0 mV at CB2 fed at the strap ends: M7
                                                                                             12.1, M6 4.1, M5 3.1 (``ir_grid_1_1.rst``)
E-T0    grid trials on 1.0's                                                                 T0 to T18 rebuild the grid on the
to T18  placement                                                                            floorplan; T12 12.8 mV at 22.6% of M7
E-B2    drop breakdown, trial                                                                12.8 mV at CB1, M7 7.5; the plan that
        T14                                                                                  went to review (design review G1 to G5)
E-L1    detailed route and fill   +28.4     0         +10.1     1         0                  grid T14; drop 2.18% VDD at the strap
                                                                                             ends; sign-off ``--only`` checks
E-L2    detailed route and fill   +12.6     0         +9.1      0         0                  0.408 um M5 straps; drop 1.87%; flipped
                                                                                             macros lack one VSS strap
E-L3    detailed route and fill   +25.4     0         +10.9     2         0       8,334 *    M5 grid per orientation; drop 1.88% VDD,
                                                                                             1.75% VSS; release 1.1's layout
E-B3    drop breakdown, 1.1                                                                  11.9 mV at CB1: M7 7.1, M4 1.7, M6 1.1
E-P1    static drop probe                                                                    without the south joints over the macros:
                                                                                             7.67% VDD, 7.50% VSS
E-P2    static drop probe                                                                    pins fed over their whole length: 0.34%
E-N1    per-rail drop estimate                                                               on E-L2, each macro rail its own share:
                                                                                             15.1 mV worst (2.39%), under the aim
E-V1    hand-off views            +28.1     0         +10.0                                  views of E-L3; wrapper within 19.8 ps
E-S1    clean checkout to GDS,    +25.4     0         +10.9               0       8,334 *    ``make signoff`` at 25ec022: SIGNOFF FAIL,
        views and sign-off                                                                   ``rebuilt`` found no feed-point file
E-S2    clean checkout to GDS,    +25.4     0         +10.9               0       8,334 *    ``make signoff`` at e594b7f beside the lock:
        views and sign-off                                                                   SIGNOFF PASS, 31 checks, 17 faults caught
E-R1    release sign-off          +25.4     0         +10.9               0       8,334 *    ``--release`` in E-S2's checkout: SIGNOFF
                                                                                             PASS, 31 checks (``release.rst``)
E-D1    DRC draws                                                         0                  default and 16 seeds: 194 of 240 windows
                                                                                             (``drc_coverage_1_1.rst``)
E-W1    worst paths               +25.4               +10.9                                  timer on E-S2's parasitics equals E-S2
                                                                                             (``worst_paths.rst``)
E-N2    per-rail drop estimate                                                               on E-L3 with E-S2's powers, each macro
                                                                                             rail its own share: 15.3 mV worst (2.42%,
                                                                                             CB2 VDD) (``ir_grid_1_1.rst``)
F-E1    ECO trial                                                                            117 cells; equivalence fails on 320 head
                                                                                             registers: enables folded into gates
F-E2    ECO trial                 -96.3     -431.0    -29.8                       0          152 cells; request gate 48 um from its
                                                                                             request, no hold repair, bare names
F-E3    ECO trial                 +25.8     0         -1.7                        0          259 cells, 452 nets; 103 nets without
                                                                                             parasitics (register names)
F-E4    ECO trial                 +27.0     0         +6.0                        0          268 cells, 460 nets; all timing passes
F-E5    ECO trial                 +25.2     0         +6.6                        0          235 cells, 419 nets, no setup repair;
                                                                                             the release layout
F-S1    ECO sign-off, record      +25.2     0         +6.6                0       8,362 *    ``signoff run signoff/winch_csa_eco.toml
                                                                                             --record``: SIGNOFF PASS, 30 checks
F-S2    clean checkout, 1.1 to    +25.2     0         +6.6                0       8,362 *    ``make eco-signoff`` at 56875c6 beside the
        GDS, ECO, views and                                                                  lock: SIGNOFF PASS, 31 checks, record
        sign-off                                                                             compared; own checks pass
F-R1    ECO release sign-off      +25.2     0         +6.6                0       8,362 *    ``--release`` in F-S2's checkout: SIGNOFF
                                                                                             PASS, 31 checks, faults not applicable
E-S3    clean checkout, release   +25.4     0         +10.9               0       8,334 *    ``make signoff`` after F-S2 in its
        1.1 sign-off                                                                         checkout: SIGNOFF PASS, 31 checks, 17
                                                                                             faults caught; release 1.1 unchanged
F-D1    DRC draws                                                         0                  default and 22 seeds on the ECO layout: 202
                                                                                             of 240 windows, 135 of the 149 that the ECO
                                                                                             touched, 48 of the 49 with added cells
F-S3    clean checkout, 1.1 to    +25.2     0         +6.6                0       8,362 *    ``make eco-signoff`` at 4438921 beside the
        GDS, ECO, views and                                                                  lock: SIGNOFF PASS, 32 checks, 4 ECO faults
        sign-off                                                                             caught, record compared; own checks pass
F-R2    ECO release sign-off      +25.2     0         +6.6                0       8,362 *    ``--release`` in F-S3's checkout: SIGNOFF
                                                                                             PASS, 32 checks, nothing open
E-S4    clean checkout, release   +25.4     0         +10.9               0       8,334 *    ``make signoff`` after F-R2 in its
        1.1 sign-off                                                                         checkout: SIGNOFF PASS, 31 checks, 17
                                                                                             faults caught; own checks pass
F-M1    mutant draws                                                                         seeds 1 to 6: 8 mutants in the changed
                                                                                             lines, 6 caught, 2 proved equivalent
G-V1    hand-off views, wrapper                                                              on E-V1's views, late derate never read:
                                                                                             output setup +19.8 ps at SS
G-V2    hand-off views, wrapper                                                              every port, E-V1's model: output setup
                                                                                             +27.0 ps, output hold +33.7 ps at SS
G-V3    hand-off views            +28.1     0         +10.0                                  derated delay arcs: outputs -5.1 to +3.5
                                                                                             ps; 10 input paths over 5 ps
                                                                                             (``handoff_1_1.rst``)
G-V4    planted faults                                                                       both 8 ps wrapper faults caught; 12 of
                                                                                             18 judged, 6 lack the floorplan stage
G-W0    placement, timed again                                                               release 1.1's placement at 900 MHz on the
                                                                                             placement estimate: -31.3 ps
G-P0    detailed placement        -7.2      -7.2                                             1.0 GHz synthesis, 1.1 flow; the core grew
                                                                                             to 292.68 x 73.17 um; discarded
G-P1    detailed placement        -93.7     -130.2                                           frozen outline; issue write into QM0 fails
                                                                                             (``timing_study_1ghz.rst``)
G-S0    sign-off slack, clocks    +29.2     0         +10.6                                  G-P1 routed: ``--only slack,electrical,
                                                                                             clocks``, port registers within 19.9 ps
G-P2    synthesis, floorplan                                                                 generation registered: 51,066 cells,
                                                                                             starting utilization 51.4%; dropped
G-P3    detailed placement        +47.1     0                                                setup repair at placement; the release
                                                                                             flow
G-S1    sign-off slack            +65.1     0         +11.0                                  G-P3 routed: ``--only slack,electrical``;
                                                                                             the release 2.0 layout
G-V5    hand-off views            +65.1     0         +11.0                                  views of G-P3, both grades: every port
                                                                                             path within 5 ps (worst +4.2 ps)
G-S2    sign-off, record          +65.1     0         +11.0               0                  1.0 GHz: power fails, the workload ran at
                                                                                             1.112 ns; stopped; its parasitics serve G-W1
G-S3    sign-off, record          +121.1    0         +11.0               0       8,445 *    900 MHz: 29 passed, faults fail on the chain
                                                                                             fault's message (735, now 736 flops)
G-S4    sign-off power and ir                                                                1.0 GHz workload at 1.0 ns: 70.48 mW, 2.04%
                                                                                             VDD, 1.91% VSS
G-N1    per-rail drop estimate                                                               G-S4's powers: 16.6 mV (2.63%, CB2 VDD)
G-N2    per-rail drop estimate                                                               G-S3's powers: 15.3 mV (2.43%, CB2 VDD)
G-W1    worst paths               +65.1               +11.0                                  timer on G-S2's parasitics equals G-S1
                                                                                             (``worst_paths.rst``)
G-C1    CI                                                                                   ``.ci/run`` at d3ff184: shift simulation of
                                                                                             the placed netlist fails chain 7 (L8)
G-C2    CI                                                                                   ``.ci/run`` at 57fa8f7: 12 steps pass in
                                                                                             9.2 min
G-T1    tag builds                                                                           synthesis of ``v1.1`` and of ``v1.2``'s
                                                                                             patched copy equal the signed-off netlists
G-S5    clean checkout to GDS,    +65.1     0         +11.0               0       8,445 *    ``make signoff`` at 57fa8f7 beside the lock:
        views and sign-off                                                                   SIGNOFF PASS winch_csa_1ghz, 30 checks, 18
                                                                                             faults; own checks pass; 900 MHz run again
                                                                                             in that checkout: SIGNOFF PASS winch_csa, 30
                                                                                             checks, 18 faults (``signoff_excerpt.rst``)
G-R1    release sign-off          +65.1     0         +11.0               0       8,445 *    ``--release`` of the 1.0 GHz grade in G-S5's
                                                                                             checkout: SIGNOFF PASS, 31 checks, record
                                                                                             compared (``release.rst``)
G-R2    release sign-off          +121.1    0         +11.0               0       8,445 *    ``--release`` of the 900 MHz grade in the same
                                                                                             checkout: SIGNOFF PASS, 31 checks, record
                                                                                             compared
G-D1    DRC draws                                                         0                  default and 16 seeds: 221 of 240 windows, no
                                                                                             counted marker (``drc_coverage_2_0.rst``)
G-D2    DRC draws                                                         0                  13 more seeds: 237 of 240 windows, no counted
                                                                                             marker; 18,0, 26,0 and 29,6 never drawn
H-L1    routed, 8 threads         +29.3     0         +10.7               0                  spares planned after the stitch, 46 islands,
                                                                                             worst reach 25.3 um; spare gates' tied test
                                                                                             enables failed the scan check
H-X1    routed, 8 threads         +23.8     0         +10.1               0                  release 2.0's flow alone from its global
                                                                                             placement: the flow varies by 40 ps
H-L2    routed                    +22.9     0         +10.8               0                  review's fixes; a flop behind its gate with a
                                                                                             tied enable was unclocked, so flop and gate
                                                                                             both went on the root net
H-L3    routed                    +84.5     0         +10.8               0                  global-route repair aims at 70 ps (kept)
H-L4    routed                    +77.3     0         +10.4               0                  tree repair 50 ps, global route 60 ps
H-S1    sign-off, stopped                                                                    tie nets shared their tie cells' names, which
                                                                                             sign-off's netlist reader refused
H-L5    routed                    +84.5     0         +10.8               0                  tie nets renamed; from release 2.0's global
                                                                                             placement
H-L6    routed                    +85.4     0         +9.8                0                  the whole flow from the floorplan: the release
                                                                                             layout, 44 islands, reach 25.5 um, 1.49%
H-V9    hand-off views                                                                       views of H-L6: three path groups 5.1 to 7.3
                                                                                             ps optimistic, allowed with their margins
H-S2    sign-off, 1.0 GHz         +88.5     0         +9.5                        8,582 *    on H-L6: 27 passed; drc and lvs read a stale
                                                                                             GDS, the chain fault named 736 flops; fixed
H-W1    worst paths               +88.5               +9.5                                   timer on H-S2's parasitics equals H-S2
H-C1    CI                                                                                   ``.ci/run`` at e9258d2: 12 steps pass in 8 min
H-E6    metal-only ECO trial                                                                 on H-L6's copy: STATUS.IDLE change on two
                                                                                             spares of island 00, 6 nets rerouted, frozen
                                                                                             check passed, equivalent to the patched RTL
H-B7    function checks                                                                      survivors answered: lock, design, bench,
                                                                                             coverage and mutants pass at 2151436
H-S3    clean checkout to GDS,    +88.5     0         +9.5                0       8,582 *    ``make signoff`` at 5c4fec9 beside the lock:
        views and sign-off                                                                   SIGNOFF PASS at both grades, 30 checks, 20
                                                                                             faults; own checks pass; DEF equal to H-L6
H-R1    release sign-off          +88.5     0         +9.5                0       8,582 *    ``--release`` of the 1.0 GHz grade in H-S3's
                                                                                             checkout: SIGNOFF PASS, 31 checks
H-R2    release sign-off          +152.6    0         +9.5                0       8,582 *    ``--release`` of the 900 MHz grade in the same
                                                                                             checkout: SIGNOFF PASS, 31 checks
H-N1    per-rail drop estimate                                                               H-S3's 1.0 GHz powers: 16.55 mV (2.63%, CB2
                                                                                             VDD)
H-N2    per-rail drop estimate                                                               H-S3's 900 MHz powers: 15.27 mV (2.42%, CB2
                                                                                             VDD)
H-C2    CI                                                                                   ``.ci/run`` at eea0ced: 12 steps pass in 6 min
H-D1    DRC draws                                                         0                  default and 28 seeds: 231 of 240 windows, no
                                                                                             counted marker (``drc_coverage_2_1.rst``)
H-B8    function checks                                                                      in a clean clone at 1714c22 with the port
                                                                                             trace and held-output checks: lock,
                                                                                             design, bench, coverage and mutants pass;
                                                                                             draws of seeds 1 to 6, 8 and 10
                                                                                             (``mutant_survivors.rst``, section 9)
H-B9    survivor runs                                                                        the bench on the mutated netlists of H-B8:
                                                                                             nine of the last ten survivors caught,
                                                                                             each netlist passes with no mutant
H-B10   long counter bench                                                                   1,025 commands of 65,536 pages: the RTL
                                                                                             passes (ISSUED 0x04010000, 11 min); seed 2
                                                                                             mutant 90 fails
H-B11   bench faults                                                                         37 planted bench faults, each seen failing
H-B12   gate simulation                                                                      sign-off gatesim on H-L6 with this bench:
                                                                                             24 of 24
H-V10   hand-off views                                                                       cause of the model's optimism: the model
                                                                                             writer leaves out cell arcs from an output
                                                                                             pin (``handoff_2_1.rst``, section 7); no
                                                                                             view changed
H-S4    clean checkout to GDS,    +88.5     0         +9.5                0       8,582 *    ``make signoff`` at 437cc1a beside the
        views and sign-off                                                                   lock: SIGNOFF PASS at both grades, 30
                                                                                             checks, 20 faults, record rows equal; DEF
                                                                                             equal to H-L6
H-S5    clean checkout to GDS,    +88.5     0         +9.5                0       8,582 *    ``make signoff SIGNOFF_ARGS=--release`` at
        views, release runs                                                                  61bc2a8 beside the lock, 70 min: runs H-R3
                                                                                             and H-R4, own checks pass; DEF equal to
                                                                                             H-L6
H-R3    release sign-off          +88.5     0         +9.5                0       8,582 *    ``--release`` of the 1.0 GHz grade in
                                                                                             H-S5: SIGNOFF PASS, 31 checks, record
                                                                                             compared
H-R4    release sign-off          +152.6    0         +9.5                0       8,582 *    ``--release`` of the 900 MHz grade in
                                                                                             H-S5: SIGNOFF PASS, 31 checks, record
                                                                                             compared
H-C3    CI                                                                                   ``.ci/run`` at 0545f21 in a fresh clone,
                                                                                             environment cleared but the search path:
                                                                                             13 steps pass in 7 min
H-B13   survivor runs                                                                        seed 2 drawn again at 61bc2a8; the long
                                                                                             counter bench on its mutated netlist
                                                                                             passes with no mutant (78 min) and fails
                                                                                             with mutant 90 (ISSUED 0x00010000, 65 min)
H-B14   survivor analysis                                                                    draws of seeds 8 and 10 at 61bc2a8: seven
                                                                                             survivors, none caught by the twelve runs;
                                                                                             four can show at the ports, three proved
                                                                                             unable to
H-B15   function checks                                                                      new length and one-bank phases catch 8/2,
                                                                                             8/21, 8/94 and 10/20; sign-off draws 8 and
                                                                                             10 leave only the proved 102, 16 and 17;
                                                                                             six new proofs pass
H-C4    CI                                                                                   ``.ci/run`` at 8faf3f6 in a fresh clone,
                                                                                             environment cleared but the search path:
                                                                                             13 steps pass in 7 min
H-S6    clean checkout to GDS,    +88.5     0         +9.5                0       8,582 *    ``make signoff SIGNOFF_ARGS=--release`` at
        views, release runs                                                                  8faf3f6 beside the lock, with the new
                                                                                             bench phases and proofs, 71 min: runs H-R5
                                                                                             and H-R6, own checks pass; DEF equal to
                                                                                             H-L6
H-R5    release sign-off          +88.5     0         +9.5                0       8,582 *    ``--release`` of the 1.0 GHz grade in
                                                                                             H-S6: SIGNOFF PASS, 31 checks, record
                                                                                             compared
H-R6    release sign-off          +152.6    0         +9.5                0       8,582 *    ``--release`` of the 900 MHz grade in
                                                                                             H-S6: SIGNOFF PASS, 31 checks, record
                                                                                             compared
======  ========================  ========  ========  ========  ========  ======  =========  ==========================================

2 Release 2.2 against release 2.1
=================================

The table gives the figures of release 2.1 (runs H-S3, H-N1 and H-N2) and
of release 2.2, the metal-only ECO layout, from the release runs I-R3 and
I-R4 of run I-S4 and the rail estimate I-N1 (``eco_cpl_error_2_2.rst``).
Timing is at SS for setup and shift, hold at FF and SS. The spread of the
port registers about the mean clock arrival comes from run I-W3, which
timed release 2.1's layout on the parasitics of run I-B1 and the ECO
layout on those of run I-R3 with the same script. The ECO reroutes no
clock net, and the register and macro clock arrivals are those of
release 2.1 (``clk`` registers 259.4 ps on average, 252.7 to 272.9 ps).
The two used spare flops count as port registers in 2.2, one more on
each clock.

=================================  ============  ============  ============  ============
Figure                             2.1, 1.0 GHz  2.2, 1.0 GHz  2.1, 900 MHz  2.2, 900 MHz
=================================  ============  ============  ============  ============
setup slack at SS                  +88.5 ps      +88.5 ps      +152.6 ps     +152.3 ps
hold slack at FF                   +9.5 ps       +9.5 ps       +9.5 ps       +9.5 ps
hold slack at SS                   +25.1 ps      +24.8 ps      +25.1 ps      +24.8 ps
shift setup slack at SS            +226.0 ps     +226.0 ps     +281.0 ps     +281.0 ps
port registers from the mean       9.7 ps        9.7 ps        9.7 ps        9.7 ps
static drop, sign-off, VDD         2.04%         2.04%         1.88%         1.88%
static drop, per rail, worst       2.63%         2.63%         2.42%         2.42%
power at SS (estimate)             70.35 mW      70.35 mW      64.75 mW      64.75 mW
cells in the layout                57,605        57,605        57,605        57,605
spare cells free                   1,232         1,210         1,232         1,210
nets rerouted                      none          53            none          53
standard-cell area (sign-off)      8,582.5 um2   8,582.5 um2   8,582.5 um2   8,582.5 um2
wire length                        370,166 um    370,483 um    370,166 um    370,483 um
=================================  ============  ============  ============  ============

Run I-B1, release 2.1's own sign-off after the configurations were
split, gave its sign-off figures of the table again. The ECO adds 317 um
of wire and moves no whole-block figure by more than 0.3 ps. Its new paths are timed one by one in ``eco_cpl_error_2_2.rst``.
Runs I are those of release 2.2, listed in that record.

3 Release 2.1 against release 2.0
=================================

The table gives the figures of release 2.0 (runs G-S3, G-S4, G-S5, G-N1
and G-N2) and of release 2.1 (runs H-S3, H-N1 and H-N2) at each grade.
Timing is at SS for setup and shift, hold at FF and SS. Release 2.1's
cells in the layout count the spare cells and leave decap and fill out.

=================================  ============  ============  ============  ============
Figure                             2.0, 1.0 GHz  2.1, 1.0 GHz  2.0, 900 MHz  2.1, 900 MHz
=================================  ============  ============  ============  ============
setup slack at SS                  +65.1 ps      +88.5 ps      +121.1 ps     +152.6 ps
hold slack at FF                   +11.0 ps      +9.5 ps       +11.0 ps      +9.5 ps
hold slack at SS                   +34.6 ps      +25.1 ps      +34.6 ps      +25.1 ps
shift setup slack at SS            +185.2 ps     +226.0 ps     +240.2 ps     +281.0 ps
port registers from the mean       8.9 ps        9.7 ps        8.9 ps        9.7 ps
static drop, sign-off, VDD         2.04%         2.04%         1.89%         1.88%
static drop, sign-off, VSS         1.91%         1.90%         1.75%         1.75%
static drop, per rail, worst       2.63%         2.63%         2.43%         2.42%
power at SS (estimate)             70.48 mW      70.35 mW      64.88 mW      64.75 mW
SLVT share of the cells            8.4%          6.5%          8.4%          6.5%
standard cells from synthesis      49,314        49,314        49,314        49,314
cells in the layout                56,140        57,605        56,140        57,605
spare cells                        none          1,232         none          1,232
decap cells                        none          38,062        none          38,062
starting utilization               50.3%         50.3%         50.3%         50.3%
standard-cell area (sign-off)      8,445.1 um2   8,582.5 um2   8,445.1 um2   8,582.5 um2
wire length                        365,849 um    370,166 um    365,849 um    370,166 um
=================================  ============  ============  ============  ============

Hold at SS fell by 9.5 ps and hold at FF by 1.5 ps, within the 10 ps that
the layout flow varies by between runs (``spare_layout_2_1.rst``), and
both stay above the flow's 10 ps repair margin less its extraction
difference. Setup rose by 23 and 32 ps, because the global-route repair
now aims at 70 ps. The spare cells add 127.7 um2 of the 137.4 um2 of
extra standard-cell area. Decap takes 93.3% of the free row area.

4 Release 2.0 against release 1.2
=================================

The table gives the figures of release 1.2 at 900 MHz (its ECO layout,
runs F-S1 and F-S3) and of the release 2.0 layout at each grade. Release
2.0's sign-off figures come from run G-S3 at 900 MHz and runs G-S1 and
G-S4 at 1.0 GHz, which the clean-checkout run G-S5 repeated; the per-rail
drop estimates from runs G-N1 and G-N2 on those runs' powers, and release
1.2's from run E-N2 on release 1.1's layout, since the ECO was not
estimated again. Timing is at SS for setup and shift, hold at FF and SS.

=================================  ==============  ==============  ==============
Figure                             1.2, 900 MHz    2.0, 900 MHz    2.0, 1.0 GHz
=================================  ==============  ==============  ==============
setup slack at SS                  +25.2 ps        +121.1 ps       +65.1 ps
hold slack at FF                   +6.6 ps         +11.0 ps        +11.0 ps
hold slack at SS                   +28.4 ps        +34.6 ps        +34.6 ps
shift setup slack at SS            +294.2 ps       +240.2 ps       +185.2 ps
port registers from the mean       15.7 ps         8.9 ps          8.9 ps
static drop, sign-off, VDD         1.88%           1.89%           2.04%
static drop, sign-off, VSS         1.75%           1.75%           1.91%
static drop, per rail, worst       2.42% (1.1)     2.43%           2.63%
power at SS (estimate)             63.89 mW        64.88 mW        70.48 mW
SLVT share of the cells            1.4% (1.1)      8.4%            8.4%
standard cells from synthesis      48,754          49,314          49,314
cells in the layout                54,839          56,140          56,140
starting utilization               50.0% (1.1)     50.3%           50.3%
standard-cell area (sign-off)      8,362.3 um2     8,445.1 um2     8,445.1 um2
wire length                        374,533 um      365,849 um      365,849 um
=================================  ==============  ==============  ==============

Release 1.2's cells in the layout are release 1.1's 54,604 and the ECO's
235; its SLVT share and starting utilization are release 1.1's, which the
ECO hardly moved. Release 2.0's cell counts, SLVT share and utilization
are the floorplan check's and synthesis's. The two grades of release 2.0
differ only in the period, the budgets and the workload's power.

5 Records
=========

The records below give the cause and the fix of each run that changed the
design or the flow.

=============================  ==============================================================
Record                         Subject
=============================  ==============================================================
``synth_skid_depth.rst``       first synthesis, cell counts by skid depth, depth 8 chosen
``place_regions.rst``          placement regions for the counter bank logic, dropped
``route_first_signoff.rst``    port buffers and V1 spacing at the first sign-off
``signoff_open_items.rst``     generation reuse, AXI reset staging, scan outputs
``route_macro_tracks.rst``     router markers at a macro pin edge after the core grew
``mutant_survivors.rst``       mutants that survive the testbench, and why
``signoff_excerpt.rst``        check lines and figures of the final sign-off
``worst_paths.rst``            worst setup paths at SS and hold paths at FF of release 1.1
``own_check_faults.rst``       own checks of the final layout failing on planted faults
``handoff_views.rst``          hand-off views, stand-alone SDC and their read-back
``ir_strap_ends.rst``          static drop with the M7 straps fed only at their ends
``release.rst``                check lines of the release runs of 1.1 and 1.0
``handoff_1_1.rst``            supply pins open in the LEF, wrapper read-back, derated model arcs
``ir_grid_1_1.rst``            release 1.1's grid: drop breakdown, trials, layouts, probes
``drc_coverage_1_1.rst``       DRC of release 1.1 over 194 of the 240 windows
``eco_channel_pause.rst``      release 1.2's channel pause ECO: trials, sign-off, DRC, mutants
``timing_study_1ghz.rst``      paths of the 1.0 GHz grade by family, and their fixes
``spare_layout_2_1.rst``       release 2.1's layout runs with spares and decap, and the repair aim
``spare_islands.rst``          the spare islands of the final layout (generated)
``spare_eco_trial.rst``        the metal-only ECO stage tried on one logic change
``handoff_2_1.rst``            wrapper read-back of every mode and corner, with the scan ports
``drc_coverage_2_1.rst``       DRC of release 2.1 over the die
``eco_cpl_error_2_2.rst``      release 2.2's completion error ECO: plan, result, paths, runs
``mask_list_2_2.rst``          masks that differ between release 2.1 and 2.2 (generated)
=============================  ==============================================================
