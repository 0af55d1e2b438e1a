.. ===========================================================================
.. design_review.rst
.. Design review findings of Winch-CSA and their tests
.. ===========================================================================

=======================
Winch-CSA design review
=======================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. R1 to R12 come from the first review and S1
to S5 from a second review of the plan. A finding is high when it loses or
corrupts a command, stops the block, misses a goal or cannot be laid out,
medium when it needs a rare case or leaves a gap in a check, and low when
it only reports a wrong value. The table gives each failing case, its
severity, the fix and the test or run that covers it. The results of those
tests are given in section 2.

====  ======================================  ========  ======================================  ===============================
Case  Failing case                            Severity  Fix                                     Covered by
====  ======================================  ========  ======================================  ===============================
R1    Two lanes hold different tags for one   high      A bank grants a lookup only while its   ``+test=one_bank``
      counter bank. The second sees the                 lane has a free place, counting reads
      conflict a cycle late, after its bank             in flight. The two lane entries first
      has granted and freed the next lookup,            planned became six with R7.
      which is lost. Its command never
      completes.
R2    One-page commands all in counter bank   high      No close request. The walker marks      ``+test=one_bank``,
      0 at full rate. A close request and a             the last page, whose return adds the    ``+test=length``,
      return update share the bank's one                page total and sets done. Counts are    ``+test=workload``
      update a cycle, and issue falls to 0.5            coded minus one, and a command over
      a cycle.                                          65,536 pages ends with a length error.
R3    ``rst_n`` falls while ``cmd_valid``     medium    Staged core reset. Port handshake       ``+test=reset_core``,
      and ``cmd_ready`` are high. The port              registers enter reset two cycles        ``+test=reset_axi``
      takes a transfer into logic that is               before the rest and leave it two
      being reset.                                      cycles after.
R4    Inferred clock gates with the test      high      Every ICG has its test enable on        scan check, scan shift
      enable tied low stop their registers              ``scan_en``. The scan check fails on    simulation of every chain
      in shift when the functional enable is            any other.
      low.
R5    A duplicate return, or a return after   medium    A 4-bit generation goes out in the      ``+test=spurious``,
      its identifier was reused, counts down            page operation and must match the       ``+test=axi_regs``
      another command.                                  stored one. Mismatches are dropped and
                                                        counted.
R6    Removing only M8, M9, V7 and V8 leaves  medium    The stack script also removes V9, Pad   ``scripts/check_stack.py``
      V9 and the Pad layer in the RC rules              and each via and rule that uses them.
      and the KLayout technology.
R7    One long command returning on all       high      Lanes of six entries, which cover       ``+test=workload``
      eight ports. Two lane places let a                grant, read, lane register and          (``retire_rate``)
      bank grant two lookups in three                   registered release.
      cycles, and retirement falls to about
      2.0 a cycle.
R8    Two consecutive pages for one bank. A   high      The search runs every cycle from the    ``+test=workload``
      search after the allocating edge costs            next free identifier plus one with it   (``issue_rate``), busy
      a cycle, and a search a cycle early               masked. Channels stripe 0, 2, 4, 6, 1,  allocation assertion in
      finds the same identifier twice.                  3, 5, 7.                                ``+test=random``
R9    One-page commands on random tags with   high      A counter bank takes any lane entry     ``+test=workload``
      more than three returns offered a                 of its chosen tag and merges all such   (``retire_rate``),
      cycle. In-order lanes block behind a              entries, which the order-free merge     ``+test=split_tags``
      busy bank, and retirement falls to                allows.
      about 2.4 a cycle.
R10   A successful command on a cleared       low       The clear and the sweep write 0xFFFF    scoreboard of every run,
      entry reports failing offset 0, which             into the failing offset.                ``+test=reset_core``
      the minimum merge keeps.
R11   Counter bank pairs at 0.46 and 0.54     high      Macro positions derived from the pin    ``scripts/check_floorplan.py``,
      leave 3.7 um between facing pin edges             channel each needs, at least 10 um.     congestion map in the
      for 416 pins, with no room for rows or            The pair layout is replaced by S5.      floorplan run record
      hold buffers.
R12   Macro clock pins joined after the       medium    Macro clock pins are tree sinks         clock tree and FF hold
      tree. A leaf clocks its flops about               balanced with the registers. Hold       reports in ``runs/``
      80 ps late and the macro clock slew               buffer room comes from the FF hold
      leaves its table.                                 report.
S1    A return from before a core reset       high      The sequencers and the FTL lookup       ``+test=reset_core``,
      matches a new sub-operation, because              block share the core reset and drop     with operations
      identifiers and generations restart               all pre-reset work before any core      outstanding
      at 0.                                             ``ready`` rises.
S2    All 256 identifiers of one bank busy.   high      The register also loads while it is     ``+test=full``
      A next free register that loads only              empty, and the current identifier is
      at an allocating edge stays empty, and            masked only while valid. Allocation
      the bank never allocates again.                   resumes the cycle after the first
                                                        identifier is freed.
S3    Synchroniser outputs on the D inputs    medium    Two plain flops after each              ``+test=reset_core``,
      of synchronous-reset registers make               synchroniser. The staged resets come    ``+test=reset_axi``,
      reset assertion asynchronous to them.             from their output.                      sign-off timing of the
                                                                                                reset paths
S4    One-page commands cannot retire 2.9     medium    The second ``retire_rate`` window uses  ``+test=workload``
      returns a cycle. Each needs its own               interleaved commands of at least four
      completion, ``cpl_`` posts one a                  pages on random tags. The limit is
      cycle, and 256 tags cap the backlog.              specified, and the 2.9 goal stays.
S5    Abutted counter bank pairs have their   high      CB0 faces CB1 and CB2 faces CB3 across  ``scripts/check_floorplan.py``,
      pins on one edge each, and both                   18 um channels that hold each pair's    floorplan run record in
      macros of a pair cannot face the                  update logic. Lane lengths rechecked    ``runs/``
      centre channel.                                   at about 109 um.
====  ======================================  ========  ======================================  ===============================

2 Results
=========

The table gives the result of each covering test or run. Bench runs are
the twelve runs of the testbench on the RTL, in both simulators. Layout
results name the run in ``runs/`` that made them.

====  ==========================================================================
Case  Result
====  ==========================================================================
R1    ``one_bank`` passes: every command of the one-bank window completes
R2    ``one_bank`` issue rate 1.000, ``length`` passes (one completion, code
      0xFF), ``workload`` issue rate 1.000
R3    ``reset_core`` and ``reset_axi`` pass
R4    the scan check and the shift simulation of all 16 chains pass on the
      placed and the routed netlist of run C-F1; the scan check fails on a
      copy with one gate's test enable tied low
R5    ``spurious`` and ``axi_regs`` pass
R6    ``check_stack.py`` fails on the kit's views (V7 to Pad in the
      technology LEF, M8, M9 and Pad in the RC rules, V7 to V9 and Pad in the
      KLayout technology) and passes on all 48 derived views; the final GDS of run C-F1 has no shape above M7
R7    ``workload`` retire rate 2.997, against at least 2.9
R8    ``workload`` issue rate 1.000, against at least 0.99; ``random`` and
      every other run check that no identifier is allocated while busy
R9    ``workload`` retire rate 2.997; ``split_tags`` passes
R10   every completion's offset is checked in every run; ``reset_core``
      passes
R11   the floorplan check passes on run C-F1 (facing pin edges 18.1 um apart
      in both counter bank channels); global routing has no overflow
R12   after the tree of run C-F1 the macro clock pins lie -2.0 to +10.6 ps
      from the register mean at SS; 55 macro inputs missed hold at FF by at
      most 16.2 ps before repair and none after; sign-off hold +9.7 ps at FF
      (run C-S3)
S1    ``reset_core`` passes with operations outstanding at the reset
S2    ``full`` passes: allocation resumes after 256 operations in one bank
S3    ``reset_core`` and ``reset_axi`` pass; sign-off ``crossings`` passes on the final netlist (run C-S3)
S4    ``workload`` retire rate 2.997 on the four-page window
S5    the floorplan check passes on run C-F1: CB0 faces CB1 and CB2 faces
      CB3 across 18.1 um channels, the longest lanes are 120.0 um, and
      detailed routing leaves no marker at any macro edge
====  ==========================================================================

3 Faults found later
====================

The faults below were found by the testbench, by sign-off or by probes of
the layout and views after design work began. The table gives each with
its fix and the test that covers it.

====  ======================================  ========  ======================================  ===============================
Case  Failing case                            Severity  Fix                                     Covered by
====  ======================================  ========  ======================================  ===============================
L1    A full bank released in random order    high      Each identifier keeps its own           ``+test=full``, the
      wraps its search on almost every                  generation, counted per allocation      generation check of every
      allocation, so the bank's wrap count              and written one cycle after it.         run
      repeats on an identifier within a few
      reuses. A late duplicate then retires
      against the new use.
L2    The AXI reset synchroniser output       medium    The AXI reset passes two plain flops    sign-off ``crossings``,
      drove a flop that fed three ready                 before any register uses it, as the     ``+test=reset_axi``
      registers, so reset assertion was                 core reset does.
      asynchronous to them.
L3    Stitched scan chains drive the scan     low       Each chain ends in an AND gate with     scan check, four-state run
      outputs from data registers in                    ``scan_en``, so ``scan_out`` is low in  on the placed netlist,
      functional mode, where the RTL ties               functional mode.                        sign-off ``gatesim``
      them low.
L4    88 ports met logic with no buffer, and  medium    Every port gets its own buffer before   sign-off ``electrical``
      ``scan_out[6]`` had a 413 ps slew.                electrical repair.
L5    Router vias 18 nm from the V1 cuts of   medium    The full adders' pin cuts are fenced    sign-off ``drc``, a V1 rule
      full adder pins, where the DRC deck               on V1 during detailed routing.          run over the whole die
      asks 23 nm.
L6    The M7 straps are fed over their whole  medium    Release 1.1: the grid was redesigned    sign-off ``ir`` with the
      length at sign-off, but a chip with no            for the edge feed (section 4), and      strap-end feed points (run
      layer above M7 joins them only at the             sign-off feeds it at the strap ends.    E-S1); runs D-P1, E-B1
      block's edges. Fed at their ends, the
      drop is 3.97% on VDD.
L7    A hand-off SDC with one set of port     medium    One hand-off SDC for each mode and      read-back of each hand-off
      delays for both corners reads a false             corner, with that corner's mean clock   SDC (``make views``)
      hold miss of -54 ps at SS, since the              arrival written in.
      clock arrival differs by 127 ps.
L8    On release 2.0's placed netlist the     medium    The shift simulation ties every gate    shift simulation of the placed
      shift simulation failed chain 7. The              enable low in a copy of the netlist,    and the routed netlist (CI run
      placement repair had put a scan link              so nothing else on the net is held.     G-C2, sign-off run G-S5)
      and six clock gate enables on one
      net, and the bench's force on the
      enable pins also held the link.
L9    The hand-off Liberty's clock-to-output  medium    The view flow derates the model's       wrapper read-back of every
      arcs carried no derate, so output                 delay arcs as the block's own timing    functional port within 5 ps
      setup was up to 19.8 ps optimistic at             does (run G-V3).                        (``make views``); planted
      SS against the block's own timing.                                                        faults of 8 and 10 ps
====  ======================================  ========  ======================================  ===============================

4 Review of the release 1.1 grid
================================

The grid plan of release 1.1 (specification, section 12) was reviewed
before its layout against the statement of work and the plan alone, by
working its track shares, drop, routing demand, via rules and macro pin
access through the trial grid T14 and release 1.0's routed layout. G1 to
G5 are its findings.

====  ======================================  ========  ======================================  ===============================
Case  Failing case                            Severity  Fix                                     Covered by
====  ======================================  ========  ======================================  ===============================
G1    On the five flipped macros a VSS M5     medium    One macro grid for each orientation,    floorplan check ``M5 straps
      strap stood 0.152 um from the signal              with the offset taken from the pin      clear of macro pin edges``
      pin edge, not 0.9 um: the grid                    edge of each, and the pairs capped at   (planted fault), run E-L3
      generator takes offsets from the west             six
      edge whatever the orientation, and the
      1.2 um pitch left room for a seventh
      strap beside the pins.
G2    Unflipped macros got five VDD straps,   low       The last pair stands 1.2 um inside the  floorplan check ``M5 pairs
      not six: the last one fell in the                 back edge, clear of the neighbour's     over each macro``, run E-L3
      back-to-back neighbour's grid halo.               1.0 um halo
G3    The solver ties a macro's 18 supply     medium    The M5 straps over the macros were      ``make ir-rail-estimate`` on
      rails into one node, so the current               widened from 0.216 to 0.408 um, which   the release 1.1 layout (run
      enters by the rails nearest the south             carries the current up the macro        E-N2, 15.3 mV at worst,
      feed. With each rail drawing its own              within its height. The sign-off figure  ``ir_grid_1_1.rst``)
      share, a reduced network put CB1 at               still rests on the merged model; the
      about 18.2 mV on trial T14, against               per-rail estimate is recorded beside
      the 18.9 mV limit and the 15.8 mV aim.            it. E-N1 gave 15.1 mV at worst.
G4    The drop depends on the joints at the   medium    The integration notes give the          sign-off ``ir`` at the
      south ends of the straps over the                 position of every strap end, and ask    feed points; probe run
      macro columns, and the integration                for a joint at each; a probe gives the  E-P1
      notes still gave release 1.0's pitch:             drop without the south joints under
      a chip grid built to them would meet              the macro columns.
      7 of the 49 VDD straps and sit on 10
      with the other net.
G5    Read by region, the M7 straps take      medium    None. The statement of work limits the  floorplan check ``M7 strap
      48.3% of the tracks over each macro               share of the layer's tracks, which is   track share``; global route
      column for the full height, and 53.8%             22.6% counted by whole tracks. The      of run E-L3 (no overflow)
      in the worst 10 um window, against                regional figures are stated in the
      the 30% limit.                                    specification, and the routing over
                                                        the columns is judged at global route.
====  ======================================  ========  ======================================  ===============================

The review found no fault in: the M6 share under any reading (17.1% at
worst), the load figures (64.1 mW, 53.2 mW in the macros, 10.3 mA for a
counter bank), the reuse of release 1.0's instance powers in the trials,
the trials' resistances and feed squares against sign-off's, the vertical
routing capacity at every cut line (at least 2.5 times release 1.0's
demand), and the kit's DRC deck on the trial grid (the same rule classes
as release 1.0's grid, V6 cuts 48 nm apart against 45 nm).

5 Review of the release 1.2 channel pause
=========================================

The channel pause of release 1.2 changes the interface and the queue's
prefetch path, so its specification, RTL and ECO plan were reviewed before
the release layout by working concrete cases through them. P1 to P9 are
the faults found. The first two layouts named in the table are trial runs
of the ECO (``runs/eco_channel_pause.rst``).

====  ======================================  ========  ======================================  ===============================
Case  Failing case                            Severity  Fix                                     Covered by
====  ======================================  ========  ======================================  ===============================
P1    The request gate of channel 4 was       high      The pause enters the request's root     sign-off slack of the ECO
      placed at the mean of its nets, 48 um             gate through its early ``chan_valid``   (run F-S1); the script checks
      from the request it gates. The read               and ``spare_valid`` inputs, with each   each substitution by truth
      address of queue macro 1 missed setup             gate beside the root gate, and the      table
      by 96 ps at SS (F-E2).                            pause bits sit beside the arbiters.
P2    New scan links and the AXI write        high      Hold repair of new nets at the fast     sign-off hold slack of the
      captures missed hold at FF by up to               corner with 20 ps margin, all existing  ECO (F-S1); scan shift
      30 ps: the ECO had no hold repair.                cells and nets held. Fixing P3 first.   simulation of all chains
P3    Ten of the 25 new flops were put on     medium    Only leaf nets that already clock       sign-off clock and hold checks
      clock nets that feed only clock gates             flops of the same clock are used.       of the ECO (F-S1)
      and buffers, two or three stages
      early in the tree.
P4    New flops named with bare brackets,     high      New registers keep the netlist's        sign-off parasitics check of
      unlike the netlist's escaped names:               escaped names.                          the ECO (F-S1), 0 nets without
      timing found no pins for them, and                                                        parasitics
      103 nets had no parasitics.
P5    A trial layout added 259 cells and      medium    The estimate was built up again from    sign-off goals ``cells_added``
      routed 421 nets against the plan's                its parts, with the repair that the     and ``nets_rerouted`` (F-S1)
      170 and 330.                                      long nets and new scan links need
                                                        (section 4 of the ECO document).
P6    New flops lengthened chains 2 and 3     medium    Each new flop joins a chain that has    scan check and shift simulation
      to 741 and chain 8 to 738, while the              not taken one yet: core chains of 736   of the ECO layout; integration
      documents still gave 735 and 736.                 or 737 flops, AXI chain 86; the         notes, scan section
                                                        integration notes give the ECO's
                                                        lengths.
P7    The change was committed to ``rtl/``    medium    The change is ``eco/channel_pause.      ``make signoff`` of release 1.1
      on a work branch, so ``make`` there               patch``, applied by make to a copy;     on a clean checkout
      built the patched design, not release             ``rtl/`` stays as released.
      1.1.
P8    One sentence of the change said that a  low       The datasheet states that the next      bench monitor and the
      transfer at the edge at which the                 operation can still be presented at E   ``+test=full`` sweep of a beat
      pause takes effect is not followed by             and nothing after E (interface          waiting at the write
      the next operation, which the RTL                 datasheet, section 5.3).
      allows at that edge E.
P9    The plan said that the script stops     low       The script stops when no clock gate     equivalence check of every ECO
      when a clock gate enable feeds other              reads an enable it must gate, follows   run; ECO document section 2
      logic; it went on, and missed a clock             buffer chains of any length, and the
      gate behind two buffers.                          document says what it does.
====  ======================================  ========  ======================================  ===============================

The review found no fault in: the prefetch under every pattern of set and
clear (no read lands under the hold, the spare register cannot overflow,
and no entry is lost, duplicated or reordered), the edge rule for both
phases of ``s_axil_aclk``, the missing reset of ``pause_hold`` (stale for
at most one cycle while the queues are empty), the AXI reset during a
``CONTROL`` write, the byte strobes and the read-back value, the net
choice of the edit script (proved by equivalence), the scan stitching of
the first trial, the free filler area (about 8,900 um2 before the ECO)
and the port paths from ``chan_ready``.

6 Review of the 1.0 GHz grade
=============================

Release 2.0 adds the 1.0 GHz grade to the same layout and moves the
channel pause into the RTL. The specification's timing sections, the
constraints of both grades, the flow and the trial layout of run G-P3
were reviewed before the release sign-off by working concrete cases
through them. R1 to R9 are the faults found.

====  ======================================  ========  ======================================  ===============================
Case  Failing case                            Severity  Fix                                     Covered by
====  ======================================  ========  ======================================  ===============================
R1    The shared sign-off settings allowed    medium    The allowance is release 1.2's:         sign-off ``structure`` of both
      ``s_axil_wdata[8]`` to ``[15]`` and               ``s_axil_wdata[3:7]``, ``[16:31]``      grades
      ``s_axil_wstrb[1]`` as unread, as in              and ``s_axil_wstrb[3:2]``.
      release 1.1, though ``CHANNEL_PAUSE``
      reads them. A netlist with
      ``s_axil_wdata[8]`` cut would pass.
R2    The views were written from the         medium    A hand-off SDC for each grade, mode     sign-off ``rebuilt`` of both
      1.0 GHz constraints, but the hand-off             and corner, each read back; the         grades; ``make views``
      SDC only from the 900 MHz ones, and               committed views rebuilt from the
      the committed views were release                  release layout.
      1.1's.
R3    The interface datasheet and the         medium    Both documents give both grades and     integration notes, section 3,
      integration notes gave 900 MHz only,              the release 2.0 insertion delays.       from the views of the release
      and the notes' insertion delay of                                                         layout
      ``s_axil_aclk`` (223.6 ps at SS) is
      27 ps later than the layout's.
R4    The specification called slack-only     medium    The text says which checks each run     run table; sign-off runs of
      runs sign-off results, the study's                made; the runs are in the run table     both grades
      runs had no rows, and one placement               and the study record; the placement
      figure came from two sources (46.2                figures of the record are the
      and 47.1 ps).                                     worst-path script's.
R5    The static drop was not estimated at    medium    The drop is measured by sign-off at     sign-off ``ir`` of the 1.0 GHz
      1.0 GHz. With dynamic power scaled by             the 1.0 GHz workload power and by the   grade; per-rail estimate on
      1.111, the per-rail estimate rises                per-rail estimate on the release        the release layout
      from 2.42% to about 2.65%, under the              layout.
      3% limit but over the grid's 2.5% aim.
R6    The placement aim of -50 ps was not     medium    The placement script stops below 5%     placement run at a 900 ps clock
      enforced: run G-P1 went on from                   of the core period at detailed          stopped at -45.9 ps against
      -93.7 ps. Taken after the placement               placement. The aim now judges the       -45.0 ps; CI step ``place``
      repair, it judges what the repair                 placement with its repair, and the
      aims for.                                         global placement figure stays in the
                                                        placement report.
R7    The route's floor before detailed       low       The floor is 1% of the core period.     route stage of every flow run
      routing stayed at -11 ps, 1% of the
      900 MHz period.
R8    The reset bounds of ``rst_n`` and       low       None: the bound gives the reset         sign-off ``sdc`` and ``slack``
      ``s_axil_aresetn`` (period less                   pins the inside time of the table,      of both grades (+185 and
      budget) leave the recovery time of                the synchronisers' recovery checks      +842 ps at 1.0 GHz)
      the synchroniser inside them.                     take their part of it, and slack is
                                                        large.
R9    The AXI chain's ``scan_in[15]`` and     low       The specification gives the AXI         sign-off ``slack`` of both
      ``scan_out[15]`` are timed from                   chain's scan ports their time (427 ps   grades (+179.4 ps at 1.0 GHz)
      ``core_clk`` into ``axil_clk``                    at 1.0 GHz).
      registers, with 427 ps inside, not the
      467 ps of the scan row.
====  ======================================  ========  ======================================  ===============================

The review found no fault in: the RTL against release 1.2's patched
sources, the counter update loop (one cycle, 672 ps for logic and wire at
1.0 GHz, +93.6 ps on the trial layout), the budget tables, the workload
figures (issue 1.000, retire 2.997, latency 5 cycles), both resets with
traffic in flight, the pause edge rule at 500 MHz, the crossings between
the two clocks (+93.7 ps and +179.4 ps setup, +28.0 ps hold), the hold
margin (+11.0 ps at FF on a scan link), the SLVT share and the scan
chains. No full sign-off, drop solve, DRC or gate-level simulation was
run for the review.

7 Review of the release 2.1 spare cells
=======================================

Release 2.1 adds spare cells and decap to the layout for metal-only ECOs.
The spare plan of the specification (sections 11.5 to 11.9, first text)
was reviewed by working concrete cases through it on release 2.0's
layouts, before the flow was run to a routed layout. SP1 to SP11 are the
faults found.

====  ======================================  ========  ======================================  ===============================
Case  Failing case                            Severity  Fix                                     Covered by
====  ======================================  ========  ======================================  ===============================
SP1   The spare clock gate had its test       high      Its test enable is on ``scan_en``.      scan check of the placed and
      enable tied low. The scan check fails                                                     final netlists (seen failing
      every clock gate whose SE is not on                                                       on 46 tied gates)
      ``scan_en``.
SP2   A dont_touch clock gate on              medium    Spare logic becomes dont_touch after    placement log of every run
      ``scan_en`` before the placement                  the ports are buffered, clock gate      (no RSZ-0085 on ``scan_en``);
      repair keeps the port buffer off                  and flop after the tree.                sign-off ``electrical``
      ``scan_en``.
SP3   The plan, made before the stitch,       medium    The plan is made after the stitched     floorplan check at placement
      left 3 um for movement, while                     chains are placed in, where later       and on the final layout, which
      registers moved 3.3 um at the median              movement is 1.7 um at the 99th          stops the flow beyond 30 um;
      and 158 um at most from there. The                percentile, and the check stops the     planted fault (an island
      bar held only through other groups'               flow on any register beyond 30 um.      removed)
      islands.
SP4   By the written rule no spare flop       medium    The rule is the flow's (the clock of    island table of the final
      gets ``s_axil_aclk``, since every                 the registers an island first           layout
      island near the AXI logic reaches                 reaches), which gives two AXI
      more core registers.                              islands in the release layout.
SP5   Moving registers behind the spare       medium    The figure is corrected. The gate's     spec section 11.7; clock-tree
      clock gate delays their clock by 32               clock pin is on the tree, balanced as   stage report; ECO trial
      to 61 ps at SS and 13 to 25 ps at FF,             a sink. A gated spare flop needs the
      not 20 ps, and no delay cell can be               gate's delay in minimum delay at FF on
      added in metal.                                   its inputs; other registers behind it
                                                        are not a metal-only change. The flop
                                                        is not pre-wired behind the gate: with
                                                        the enable tied low it would be
                                                        unclocked and fail the constraint
                                                        check (seen in run H-L2).
SP6   Routing only the changed nets was       medium    The ECO stage routes only the changed   ECO trial record, sign-off's
      neither ensured nor checked.                      nets, and sign-off's count of           rerouted-net figure
                                                        rerouted nets must equal them.
SP7   dont_touch on the spares stops the      low       The ECO stage clears dont_touch on      ECO trial
      ECO's own reconnections.                          what it changes and sets it again.
SP8   The mix was not derived from the        medium    The rule from the shares is stated,     spec section 11.5; island
      netlist's classes, had no OR-AND                  with the reasons for the inverting      table (pitch)
      gate, and gave no pitch.                          gates and XOR, OA21 is added, and the
                                                        table gives the pitch.
SP9   Decap would fill 95% of the free row    medium    Each island's rows keep plain fill      route log (decap cleared
      area, next to spare pins that the                 for one decap width beyond the          beside the islands); ECO trial
      base route never reaches.                         island.                                 route without markers
SP10  Nothing kept a chain from ending on a   low       A spare flop is joined after a chain    chain list; shift simulation
      spare flop, which an ECO would make               flop, never after the last.
      unknown after reset.
SP11  Wording: M1 lies in the cells, the      low       Corrected.                              spec sections 11.5 to 11.9
      buffer is x4, the flop's QN is 1,
      cells are locked, not FIXED.
====  ======================================  ========  ======================================  ===============================

The review found no fault in the arithmetic of the mix and the area share,
the packing of islands near their planned points, congestion at the west
end, the four-state and equivalence behaviour of a flop with a tied input,
the drop with decap (which has no current in the static solve), or the
chain inversion after a flop is added.

8 Review of the release 2.2 completion error ECO
================================================

Release 2.2 adds ``ERROR.CPL_ERROR`` to release 2.1's routed layout by
rewiring 22 spare cells. The review read the statement of work, the
specification (sections 3.2, 7 and 11.5 to 11.9), the interface datasheet
(sections 5.2, 5.4 and 6), the ECO plan, its change list, patch, path
and register lists, the metal-only ECO stage and the ECO's sign-off
configuration. Cases were worked cycle by cycle through the ECO netlist
of run I-L1: set and clear at one edge, each reset alone with the flag
set, the first access after each reset, the clock of each spare flop and
the crossings of the clear and read paths, the scan chain of each spare
flop in shift and at hold, the four-state start of the two flops,
equivalence with ``scan_en`` at 0, the change list on a rebuilt layout,
the DRC windows of the rerouted nets and the layers, cells and pins that
the change must keep. The netlist and the DEF files of release 2.1 and of
the ECO were read with Python, the DRC window script was run on the ECO
layout with the draws of run I-S1, and the reports of runs I-S1 and I-W1
and the records of runs I-D1 and I-M1 were read. No simulation and no
sign-off check was run for the review. CE1 to CE5 are the faults found.

====  ======================================  ========  ======================================  ===============================
Case  Failing case                            Severity  Fix                                     Covered by
====  ======================================  ========  ======================================  ===============================
CE1   Sign-off's DRC draws the same 48 of     medium    Run I-D1 added seeds 9, 10, 32 and 4,   DRC draws over the ECO layout
      the 240 windows at both grades, and               which check 23 of the 33. Open:         until all 33 windows pass
      they hold 3 of the 33 windows that the            windows 0,0 0,1 3,3 4,1 4,2 4,4 5,1     (record of run I-D1)
      53 rerouted nets cross. The plan names            5,3 5,4 and 6,1 are still to be drawn
      no DRC of the new wire beyond the                 (3,3 holds 11 rerouted nets), and the
      router's own check.                               plan should state the coverage.
CE2   The DRC window script takes only the    low       Proposed, open: walk each segment,      the script on the ECO layout
      points written out in each DEF path.              resolve ``*`` from the point before,    lists 33 windows and 53 nets
      It misses ends written with ``*`` and             and skip comment lines.
      the windows that a segment crosses
      between points, so it lists 29 windows
      of the 33, without 0,2 5,1 7,2 and
      7,3. It also reads the words of the
      comment line of the net list as nets
      (60, not 53).
CE3   The four-state simulation sees only     medium    Proposed, open: the ECO's four-state    four-state simulation of the
      the handshake outputs, responses and              bench reads ``ERROR`` after reset and   ECO's final netlist (own checks
      ``scan_out``, and never writes or                 expects a known 0 on                    of the ECO)
      reads ``ERROR``. The two spare flops,             ``s_axil_rdata[3:0]``, posts a
      whose QN was 1 in release 2.1, now                completion with a non-zero code, reads
      start unknown, and no run shows that              8, clears with 8 and reads 0. The own
      the flag reads as a known 0 after                 checks take the bench from the
      reset. By the netlist it does (AO32               checkout, not from the patched copy,
      inputs A1 and B1 are both low in core             so the ECO needs its own bench file or
      reset), and write_data[3] stays                   a switch.
      unknown until the first write, as in
      the RTL.
CE4   Six taps are synthesis numbers          low       Proposed, open: the stage checks each   planted fault with a shifted
      (``_021895_``, ``_023142_``,                      numbered tap against a recorded         number (``_021896_`` for
      ``_045166_``, ``_045181_``,                       fingerprint (driver cell and the        ``_021895_``), which the stage
      ``_077829_``, ``_082809_``). After a              registers and ports of its cone) and    must stop on
      synthesis that numbers nets otherwise,            stops on a mismatch, or the plan
      each still finds exactly one object               states that the taps hold only for a
      (``_021894_``, ``_021896_``,                      byte-identical synthesis.
      ``_045165_`` and ``_045167_`` are each
      one net today), so the stage wires the
      wrong signal and does not stop. Only
      the equivalence check finds it, after
      the route.
CE5   The plan says that a net that only      low       Proposed, open: the stage lists each    ECO stage report of extended
      gains pins keeps its wire. The stage              extended net whose start wire is not    nets; sign-off clock-gating and
      does not check this, since its                    kept, or the plan drops the claim.      shift hold
      moved-wire check skips every changed
      net. In the ECO DEF, ``_021895_``
      (``wfire``, also the enable of two
      write data clock gates) keeps 1 of its
      29 wire segments, and the scan net of
      spare_i00_sdff_0 keeps 2 of 6. Timing
      of both passed in run I-S1.
====  ======================================  ========  ======================================  ===============================

The review found no fault in the logic of the change, its clocks, its
resets, its scan chains or its metal-only rules. These cases are listed
for release 2.2 in section 9.

The five findings were then taken up on release 2.2's layout, which the
next session rebuilt byte for byte. The table gives what landed for each
and the run that shows it. Runs I are listed in the ECO record.

====  ==============================================  ==============================================
Case  Change                                          Cover and result
====  ==============================================  ==============================================
CE1   Six more draws chosen from 57 further           Run I-D4: every draw passes with no counted
      screened seeds (36, 72, 35, 41, 50 and 18)      marker, and 31 of the 33 windows are checked.
                                                      Windows 4,1 and 5,1, more than half under a
                                                      macro, are drawn by none of 90 seeds and stay
                                                      open.
CE2   The window script walks every segment,          The script lists 33 windows and 53 nets on the
      resolves ``*`` ends and RECT patches, and       ECO layout. Its test on a made-up layout runs
      skips comment lines                             in CI and failed on the old script.
CE3   The patch extends the four-state bench, and     33 checks pass on the ECO's final netlist
      the ECO's own checks take it from the           and on the patched RTL: ``ERROR`` reads a
      patched copy: one return carries a non-zero     known 0, then 8, then 0. On release 2.1's
      status, and ``ERROR`` is read after reset,      netlist the read after the completion fails.
      after the completion and after a write of 8
CE4   A ``tap`` line records the driver's master      ``make metal-eco-tap-faults``: the stage
      and the cone's registers, macros and ports      stops on ``_021896_`` (its cone reaches
      of each numbered tap, and the stage stops on    ``s_axil_arvalid``) and on the list without
      a mismatch or on a number with no tap line      the tap line. All six taps match on the
                                                      rebuilt layout.
CE5   The stage marks each changed net new, cut or    On the ECO layout one of the 18 extended nets
      extended, and ``scripts/eco_wires.py``          keeps its whole start wire and 15 keep all
      reports how much of each start wire was kept.   shapes but one. ``_021895_`` keeps 1 of 30 and
      The plan now says the router may rip such a     the scan net of ``spare_i00_sdff_0`` 2 of 7,
      net up.                                         as the review found. Timing passed in the
                                                      release runs.
====  ==============================================  ==============================================

9 Checked and found sound
=========================

The review also worked through the following and found them sound: the
counter range, full tables stalling without deadlock, a hot channel pair
limiting itself, the tag-busy wait and the reset sweep, the two clocks as
synchronous (with a related-clocks entry in the sign-off configuration),
the macro sizes with their 10% derate, the port budgets with edge
registers, the pin counts of each edge, the completion path across the
strip, the counter update loop, the five-cycle return latency, the table
and counter entry widths, and the static drop under the macros.

For release 2.2 the review worked through the following and found them
sound. The AO32 of island 00 gives the RTL's next state of ``error[3]``,
and a completion with a non-zero code at the edge of a clear leaves the
flag set. A core reset clears the flag at its first edge, because the AO32
input A1 and the accept input B1 both carry ``!core_rst``, and ``read_data[3]``
keeps its port reset. An AXI reset alone reaches neither the flag nor
``write_data[3]``, which has no reset, as in the RTL. A read or write in
the first cycle after either reset uses the same taps as bits 0 to 2, so
the clear falls one core edge before ``s_axil_bvalid`` rises and a read
returns the flag as it stood three edges before ``s_axil_rvalid``. The
flag's flop is on ``clk`` and the write data flop on ``s_axil_aclk``, as
in the RTL, and the clear and read paths cross the two clocks at the
registers that bits 0 to 2 use. Both spare flops keep their clock, SI and
SE, so chain order and inversion are unchanged (``write_data[3]`` before
``write_data[0]`` in the AXI chain, ``error[3]`` between
``count_retired[26]`` and ``count_completed[17]``), and in shift the reset
term in the D logic has no effect. Sign-off's equivalence with
``scan_en`` at 0 proved every register and output equal to the patched RTL
(run I-S1), and the patched bench passed on the ECO netlist. The frozen
check found no cell, fill, decap, tie cell, pin or base layer changed,
and the mask list gives M2 to M6 and V1 to V5 only (run I-M1). Every new
path keeps positive slack after the route (run I-W1).

9 Review of the release 3.0 return crossbar merge
=================================================

Release 3.0 changes how a counter bank takes and merges the entries of the
lookup lanes (specification, section 6.2), so that one counter bank can
retire about three returns a cycle with any page statuses. The review read
the statement of work and the specification with the changed sections 2,
5, 6.2 and 6.3, and worked cases cycle by cycle through them. A cycle model
of section 6.2 (four lanes of two halves, the credits, the registered
release and the wide role) was written for the review and run on one-bank
and two-bank cases. No RTL, simulation or layout was read for the review,
which ran beside the RTL change rather than before it. RX1 to RX6 are the
faults found.

====  ======================================  ========  ======================================  ===============================
Case  Failing case                            Severity  Fix                                     Covered by
====  ======================================  ========  ======================================  ===============================
RX1   With 64- or 128-page commands on one    high      The long-command window is now          the workload's third and
      counter bank and returns in random                bounded at 256 pages or more            fourth retire windows; the
      order, the lanes hold entries of many             (section 16). Lanes of twelve entries   one-bank probes of run J-P1
      commands, and the model gave 2.09 to              would cure the short commands, at       (64 pages 2.045, 128 pages
      2.85 returns a cycle. A lane fed by               about a thousand more flops in an       2.695, 256 pages 2.980); the
      two tags in turn sorts them into its              outline that the merge already fills    limit is listed in the README
      halves, so it gives one entry of each             past its starting utilization, and
      tag per update.                                   were not taken.
RX2   The cycle 4 path of the wide bank has   high      None to the structure. On the layout    sign-off slack at both grades
      a select and three levels of 16-bit               the path from the registered take to    (run J-S1, J-S2); worst-path
      comparisons before the comparison with            the counter macro's write data keeps    record of run J-W1
      the entry read. At the plan's figures             +103.5 ps at 1.0 GHz, beside +103.4 ps
      for the update loop that was estimated            of the update loop itself.
      to miss by up to 500 ps.
RX3   The plan did not say whether each       medium    One tree serves whichever bank is       floorplan check, starting
      bank has a tree. Four trees would add             wide (section 6.2). Synthesis gives     utilization listed open in
      about 3,200 cells to a netlist that               53,416 cells and 52.3% starting         signoff/pending
      starts at 50.3% in the frozen outline.            utilization, against 50.6% for release
                                                        2.2's RTL.
RX4   If the choice between the narrow and    low       The wide bit is registered with the     the fourth retire window and
      the wide merge followed the live role,            take in the request register and        the two-bank phases of the
      a role that moves at the edge of a                selects the merge in cycle 4            one-bank run, whose completions
      wide update would merge its two                   (section 6.2).                          the model checks
      failing entries by OR and AND.
RX5   "Taking the lanes in round-robin        low       The lanes are taken from the one after  workload run, return latency
      order" could be read as a strict                  the last chosen, and a lane without an  of 5 cycles
      rotation, under which a single return             entry of the bank is skipped (section
      waits up to three cycles and the                  6.2).
      latency becomes 8.
RX6   The wide bank takes every status, so    low       A bank wants the role when its take,    the fourth retire window (two
      "while that bank holds back entries"              judged as a narrow bank's, holds back   banks, every page failing,
      can never hold for it, or must mean               a failing entry, in a cycle in which    2.998 returns a cycle)
      entries that a narrow bank would hold             it takes an update (section 6.2).
      back.
====  ======================================  ========  ======================================  ===============================

The review worked through the following and found them sound. One return
on an idle block is taken in cycle 3 in either role and posts at cycle 5.
Two banks that hold back entries take the role in turn, and each still
takes its head. Four banks with failing entries rotate the role. The narrow
merge holds at most one failing entry, so its OR and AND equal the maximum
and minimum. A held-back last page keeps ``done`` clear. A length error
gives code 0xFF and offset 0xFFFF, the identities of OR and AND. A place
taken by the wide bank is refilled at the end of cycle 4 at the earliest,
after the tree has read it. A completion from a wide update posts at cycle
5. The credit loop with two releases a lane never overflows a lane, and
the half with more free entries always has a place. The next update of the
same tag takes the tree's result from the forward register, and the core
reset clears the lanes, takes, role and pointers.
