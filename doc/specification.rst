.. ===========================================================================
.. specification.rst
.. Design, floorplan and clocking of Winch-CSA
.. ===========================================================================

=======================
Winch-CSA specification
=======================

1 Design
========

Winch-CSA sits between the FTL lookup block and the eight flash channel
sequencers of an SSD controller. It accepts a host command as a 64-bit
descriptor followed by its physical extents, splits each extent into page
operations and issues one page operation per cycle into eight per-channel
queues. Each page operation holds an entry of a 1,024-entry sub-operation
table until its sequencer returns a status. Returns are looked up in that
table, merged per command and counted in four counter banks. When the last
page of a command has returned, one 32-bit completion is posted.

The ports, fields, registers, ordering rules and reset behaviour seen from
outside are given in the Winch-CSA interface datasheet. This specification
gives the design behind them.

The block is implemented flat as one level, ``winch_csa``, on ASAP7 with
the metal stack cut to M7. One layout serves two speed grades, with the
core clock at 900 MHz and at 1.0 GHz (section 15). It holds about 48,000 standard cells
and ten SRAM macros. A partition boundary would cut the return crossbar,
whose latency is fixed at nine cycles at most, and a flat block of this
size fits one synthesis, one layout and one sign-off run.

1.1 Data flow
-------------

On the issue path, ``cmd_intake`` buffers descriptors and extents and holds
back a descriptor whose tag is still busy. ``range_walker`` expands each
extent into pages, one per cycle, with no bubble between extents or
commands. ``issue_stage`` allocates a sub-operation identifier in the bank
that serves the page's channel, and at one edge writes the table entry and
the page operation into ``channel_queues``. Each channel's queue drains to
its sequencer over ``chan_``.

On the return path, each ``return_port`` takes returns into a skid.
``subop_bank`` reads the table entry of the return's identifier and frees
the identifier. ``return_xbar`` carries the entry through four lookup lanes
to the counter banks, where ``counter_bank`` merges the returns of one tag
and updates its count. ``completion_queue`` posts a completion when a count
reaches zero and frees the tag when ``cpl_`` accepts it. ``csr_axil``
gives access to the registers over AXI4-Lite.

The issue path sustains one page operation per cycle. The return path
retires up to three returns per cycle beside the issue write, because each
of the four single-port table banks gives one access per cycle and the
issue write takes one of them.

2 Units
=======

The RTL holds one module per file. The table lists the units with their
memories and a first estimate of their size in cells.

====================  ===================================================  ============  ======
Unit                  Function                                             Memories      Cells
====================  ===================================================  ============  ======
``cmd_intake``        descriptor and extent skids, tag-busy bitmap                       2,500
                      (256 bits)
``range_walker``      page address walk, last-page mark, length limit                    4,500
``issue_stage``       identifier allocation request, table and queue                     4,000
                      write
``channel_queues``    queue pointers, two read arbiters, two-entry         QM0, QM1      6,000
                      prefetch per channel, ``chan_`` ports
``return_port`` x8    return skid of ``RTN_SKID_DEPTH`` entries,                         6,500
                      registered ``rtn_ready``
``subop_bank`` x4     busy bitmap (256 bits), next free identifier, slot   SB0 to SB3    4,500
                      arbiter, lookup, generation per identifier and
                      its check, free
``return_xbar``       four lookup lanes of six entries, out-of-order                     7,000
                      selection, merge per tag, wide merge
``counter_bank`` x4   read-modify-write with one-cycle forward, zero       CB0 to CB3    7,000
                      test, reset sweep
``completion_queue``  four bank queues, round-robin to ``cpl_``                          1,500
``csr_axil``          AXI4-Lite slave, control, status, error capture,                   4,000
                      event counters
wrappers              reset staging, clock gates, scan                                   2,500
Total                                                                                    50,000
====================  ===================================================  ============  ======

The estimate is taken at ``RTN_SKID_DEPTH`` of 4 and counts no hold
buffers. It predates the generation per identifier, which adds about
4,000 cells to each sub-operation bank. Section 10 gives the synthesized
count.

3 Page walk and issue
=====================

Pages of an extent stripe across channels first, then planes, then dies,
with the channel order 0, 2, 4, 6, 1, 3, 5, 7. Consecutive pages therefore
go to the four sub-operation banks in turn. The descriptor's extent count
and the extent's page count are coded as the count minus one. Neither can
be zero, and no command is empty. The walker marks the last page of
each command. A command longer than 65,536 pages ends at offset 65,535,
which is marked last with a length error, and the extents that remain are
accepted and dropped.

A page waits in the issue stage for space in its channel queue, a free
identifier in its bank and its bank's table port, and while
``CONTROL.PAUSE`` is set.

Each queue macro (1R1W, 128 x 64) holds the 32-entry queues of four
channels at address ``{channel[1:0], pointer[4:0]}``. A round-robin arbiter
gives each macro one read per cycle, and a two-entry prefetch per channel
drives ``chan_data`` straight from registers.

3.1 Channel pause
-----------------

``CONTROL.CHANNEL_PAUSE`` (release 1.2) is a core-domain register in
``csr_axil``, written at the core edge that takes the AXI write request.
That edge comes one core cycle before ``s_axil_bvalid`` rises at edge E.
``channel_queues`` acts on the register in two steps:

1. From the cycle after the register is written, a paused channel raises
   no read request to its macro's arbiter, so no new queue read starts.
2. ``pause_hold``, a copy of the register one cycle later, blocks the head
   register from loading from the spare register or from a read that
   lands. It takes effect from edge E+1.

At most one read can be in flight when the register is written, the one
granted in the cycle before. It lands at edge E, while the head can still
load, and goes to the head or the spare register as any read does. No
read is granted after that, so none lands while the hold lasts, and the
hold never has to steer a landing read. A presented operation is still
popped by its transfer, and the head then stays empty.

Resuming runs in the same order. Read requests return in the cycle after
the register is cleared, and the hold ends one cycle later, at edge E'.
The first read granted then lands at E'+1, after the hold has ended, and
the head loads from it or from the spare at that edge at the earliest. A
hold that ended later would still block the head when that read lands.
The queue pointers and ``chan_space`` are not changed by the pause, so the
issue stage sees a paused queue fill and waits at it as at any full queue.

3.2 Completion error flag
-------------------------

``ERROR.CPL_ERROR`` (release 2.2) is bit 3 of the ``ERROR`` register in
``csr_axil``. It is set at the core edge that accepts a completion with a
non-zero ``code`` (``cpl_valid`` and ``cpl_ready`` high, ``cpl_data`` bits
15:8 not zero) and cleared as the other bits are. Write data bit 3 is
captured with bits 2:0 at the AXI edge that takes the write data.

4 Sub-operation identifiers
===========================

4.1 Allocation
--------------

Sub-operation bank ``k`` serves channels ``2k`` and ``2k+1``, and the two
top bits of the 10-bit identifier give the bank. Each bank keeps a 256-bit
busy bitmap and a registered next free identifier with a valid bit. The
issue stage does not have to search 1,024 bits in one cycle.

The search runs every cycle, starting from the next free identifier plus
one. The current identifier is masked while the register is valid. The
register loads the result at an edge that allocates, and also at any edge
while it is empty. Issues to one bank in consecutive cycles therefore take
different identifiers at full rate. When all 256 identifiers are busy, the
register empties and the bank stops allocating. The next search finds the
first identifier freed, and allocation resumes in the cycle after it is
freed.

4.2 Generation
--------------

Each bank keeps a 4-bit generation register for each of its 256
identifiers. It gives the generation of the identifier's next use and
increments, modulo 16, at each allocation of that identifier. A core reset
clears it. Any 16 consecutive uses of one identifier therefore carry
different generations, and a late return from any of the 15 uses before
the current one is dropped. A single count for the whole bank would not
do, because the search wraps on almost every allocation once a full bank
is freed in random order, and the count then repeats within a few uses of
one identifier. The generation goes out in the page operation, is stored
in the table entry and must come back in the return. A return whose
identifier is not busy, or whose generation differs, is dropped as
spurious and counted. The bank frees an identifier only when the table
read shows a matching generation.

A table entry holds the parent tag (8 bits), the page offset (16), the
generation (4), the last flag and the length error flag. The two spare bits
are written 0. A return never writes the table.

4.3 Table port
--------------

A single-port bank gives one access per cycle. The issue write takes the
slot first. A lookup that has waited four cycles takes the slot instead,
and the issue to that bank stalls for that cycle. Each bank grants at most
one lookup per cycle, chosen between its two return ports, and only while
its lookup lane has a free place, counting the reads in flight.

5 Return pipeline
=================

The return path has a fixed depth. The table gives the cycle in which each
stage registers its result, counted from the edge that accepts the return.

=====  ====================================================================
Cycle  Stage
=====  ====================================================================
0      return written into its port skid
1      table slot granted, table address taken by the sub-operation bank
2      parent tag, page offset and status registered in the lookup lane
3      entries of one tag taken and merged at the counter bank, merged
       request and bank read address registered
4      count, error code and offset updated and written back, forward
       register loaded, completion queued
5      completion registered at the ``cpl_`` port, ``cpl_valid`` high
=====  ====================================================================

The latency without contention is five cycles against the limit of nine.
The four spare cycles are kept for one more lane register in each
direction, or one more stage of lane selection, if placement calls for it.

6 Counter banks
===============

6.1 Counter entry and merge
---------------------------

Counter bank ``b`` holds the 64 tags whose bits 1:0 equal ``b``, at index
``tag[7:2]``. Counter updates come from returns only, and the issue does
not compete with them. The table gives the fields of a counter entry, the
value that one return contributes, the merge of several returns and the
value written by a clear.

===========  ====  ================================================  =======  ======
Field        Bits  From one return                                   Merge    Clear
===========  ====  ================================================  =======  ======
count        17    -1, plus the page total (offset + 1) for the      sum      0
                   last page
done         1     1 for the last page                               OR       0
code         8     status, or 0xFF with a length error               maximum  0
fail_offset  16    page offset when the status is non-zero or the    minimum  0xFFFF
                   page has a length error, else 0xFFFF
===========  ====  ================================================  =======  ======

The count reaches zero with ``done`` set when all pages have returned, in
whatever order. It lies between -65,535 and 65,535, within a signed 17-bit
field. Because the merge is order-free, the returns of one tag in one
cycle combine in any order. An update that completes a command writes the clear
value in the same write, and the core reset starts a 64-cycle sweep that
writes the clear value to all entries. The clear value of ``fail_offset``
is 0xFFFF, which a command without a failing page keeps through the
minimum merge.

6.2 Lane selection
------------------

Each counter bank updates one tag per cycle. In-order lanes would block
behind a head whose bank is busy, and one-page commands on random tags
would then retire only about 2.4 returns per cycle. Each lane therefore
holds six entries and may send any entry whose counter bank takes it. A
lane is two halves of three entries, and a new entry goes to the half with
more free entries (the lower half on a tie).

Each counter bank chooses the tag of the oldest of its entries in one
lane. The lanes are taken in round-robin order from the one after the lane
last chosen, and a lane that holds no entry of the bank is skipped, so a
single entry is taken in the cycle after it is written. The bank then takes
the oldest entry of that tag from each half of every lane, up to eight
entries. When every command in flight
belongs to one counter bank, that bank must merge about three returns in
each update, and one entry per lane was not enough (2.46 to 2.72 returns
per cycle with a page in four failing).

The merge of the code and the failing offset depends on the bank's role.

- One counter bank at a time is the wide bank. It takes entries of any
  status. Its take is registered, and the maximum code and the minimum
  failing offset of its up to eight entries are formed in cycle 4 by a tree
  of comparisons, while the counter macro is read. A taken entry's place is
  written again at the earliest at the end of cycle 4, so the lane still
  holds the entry's fields then.
- Every other bank takes a failing entry (non-zero status or length error)
  only where it is the oldest entry of the chosen lane, and holds back the
  failing entries of the other halves and lanes. Its merge then holds at
  most one failing entry. Every other entry carries code 0 or 0xFF and
  offset 0xFFFF, so the maximum code is an OR and the minimum offset an
  AND, formed in cycle 3.

A bank wants the wide role in a cycle in which it takes an update and its
take, as a narrow bank, holds back a failing entry. This is judged the same
way whether or not the bank is wide. The role stays with its bank while
that bank wants it or while no bank does, and otherwise passes at the end
of the cycle to the next bank in round-robin order that wants it. With one
counter bank in use it stays there, and with several the banks that hold
back entries take it in turn. The wide bit is registered with the take in
the counter bank's request register and selects the merge in cycle 4, so
a move of the role at that edge does not change the update in flight. One
tree serves whichever bank is wide, so the block has one tree and not
four. A command has one last page and the
table check drops a repeated one, so at most one taken entry is last and
its offset passes through an OR in either role.

Six entries also cover the credit loop of grant, table read, lane register
and registered release. The release counts the entries that each counter
bank took from the lane, up to two. An unblocked lane takes one lookup a
cycle. A counter bank takes an update only while its completion queue has
a free place, counting the updates in flight.

6.3 Update loop
---------------

Each counter bank is a 1R1W 64 x 64 macro. The bank reads the entry in
cycle 3, adds the merged request in cycle 4, tests for zero and writes the
result back. The wide bank's code and offset join the request in cycle 4
(section 6.2), ahead of the comparison with the entry read. An update for
the same tag in the next cycle takes its old value from the forward
register, because its read was taken at the edge that wrote the entry. The loop from the forward register through the adder
and the zero test back to the forward register must close in one cycle.
It cannot be pipelined, because the next update of the same tag depends
on it.

The tag-busy bit is cleared in the cycle after ``cpl_`` accepts the
completion, and a descriptor whose tag is busy waits.

7 Clocks and resets
===================

7.1 Clocks
----------

The SDC clock ``core_clk`` is created on ``clk`` at 1.000 ns in the 1.0 GHz
grade and at 1.111 ns in the 900 MHz grade. The SDC clock ``axil_clk`` is
created on ``s_axil_aclk`` at twice that period (2.000 or 2.222 ns), in
phase with ``core_clk``, because the controller divides it from the core
clock. Paths
between the two clocks are timed as synchronous. Setup uncertainty is
33 ps and hold uncertainty 8 ps on both clocks. Paths between the two
clocks also carry the allowed skew between the two clock pins, which the
integration notes give, on top of that uncertainty.

All registers are in the core domain, except the AXI4-Lite handshake and
response registers, which are in the AXI domain. The two domains exchange
requests and acknowledgements as levels that both sides sample, and the
crossing needs no synchroniser. The sign-off configuration declares the two
clocks as related.

7.2 Reset staging
-----------------

Each reset pin enters through a two-flop synchroniser with asynchronous
assertion and synchronous release, followed by two plain flops. The staged
resets are taken from the second plain flop. A synchroniser output asserts
at any point in the cycle, which would make the assertion asynchronous to
the synchronous-reset registers that it drove. The plain flops move it to
a clock edge that timing covers. Registers other than the synchronisers
use synchronous reset, because no ASAP7 scan flop has an asynchronous
reset.

The core reset has two stages. The port reset clears the ``ready`` and
``valid`` output registers, the AXI readies included. The core reset
clears the rest of the core two cycles later. On release, the core reset
ends first and the port reset two cycles after it. The counter banks then
run their 64-cycle sweep, and no core port accepts a transfer until the
sweep ends. A transfer taken between the assertion of ``rst_n`` and the
core reset is discarded by that reset. The edges at which each port stops
and resumes are given in section 6.1 of the interface datasheet.

The AXI reset has the same structure in the ``s_axil_aclk`` domain, with
one cycle instead of two between its port reset and the rest, and resets
only the AXI handshake and response registers. What each reset does
alone is given in section 6 of the interface datasheet.

A core reset restarts identifiers and generations at 0, so a return from
before it could match a new sub-operation. The sequencers and the FTL
lookup block share the core reset and must drop all pre-reset work before
any core ``ready`` rises, as the integration notes require. The testbench
asserts the core reset with operations outstanding.

8 Modes and scan
================

The block has two modes. The table gives the mode pins and the clock
frequencies of each.

=========  ===========  =============  ===================  ===================
Mode       ``scan_en``  ``scan_mode``  ``clk``              ``s_axil_aclk``
=========  ===========  =============  ===================  ===================
``func``   0            0              1.0 GHz or 900 MHz   500 or 450 MHz
``shift``  1            1              100 MHz              100 MHz
=========  ===========  =============  ===================  ===================

All registers are scan flops. Sixteen chains are stitched by location
after the first global placement. The AXI domain's registers form one
chain by themselves. No chain mixes clocks, and no lockup latch is
needed. In the signed-off layout (run C-S3 in ``runs/``) chains 0
to 14 hold the core registers, 735 or 736 flops each, and chain 15 holds
the 77 AXI registers. The release 1.2 ECO adds 25 scan flops, one to
each core chain and a second to chain 13, and nine to the AXI chain, so
its chains hold 736 or 737 and 86 flops (channel pause ECO document,
section 3). Each chain ends in an AND gate with ``scan_en``, so
``scan_out`` stays low in functional mode as the RTL ties it. While
``scan_mode`` is high, each synchroniser passes its reset pin through, so
the tester controls the resets.

Clock gates are ICG cells (``ICGx1_ASAP7_75t_R``) behind the
``clock_gate`` wrapper, which each return skid entry instantiates.
Synthesis infers more for each register group of eight or more bits that
shares an enable. Each clock gate, inferred ones included, has its test
enable on ``scan_en``. A gate whose test enable is tied low would stop its
registers' clock in shift whenever its functional enable is low. The scan
check fails on any ICG whose test enable is not ``scan_en``.

9 Memories
==========

Each macro sits behind a wrapper, and simulation uses a behavioural model
with the macro's module and pin names. The table lists the ten macros.

==========  ======================  ==================  ============  ==========  ===========
Name        Wrapper                 Macro               Size (um)     Clock pins  Use
==========  ======================  ==================  ============  ==========  ===========
QM0, QM1    ``sram_1r1w_128x64``    fakeregfile_128x64  8.36 x 33.60  2 each      channel
                                                                                  queues
SB0 to SB3  ``sram_1rw_256x32``     fakeram7_256x32     8.36 x 42.00  1 each      sub-op
                                                                                  table
CB0 to CB3  ``sram_1r1w_64x64``     fakeregfile_64x64   8.36 x 28.00  2 each      counters
==========  ======================  ==================  ============  ==========  ===========

The macros cover 2,903 um2 and have 16 clock pins in all. Their signal
pins lie on M4 along one long edge, which faces west at R0 and east at MY.
A 1R1W macro has 208 signal pins and a single-port macro 75.

The macros have typical Liberty views only. Each macro arc carries a 10%
derate, which takes the clock-to-output from 218 ps to 240 ps. Any figure that
rests on these views (timing through a macro, macro power and the static
drop that it causes) is an estimate.

10 Size
=======

The unit estimates of section 2 sum to 50,000 cells at a skid depth of 4,
before hold buffers. The skid depth is the parameter that moves the size
most. One more entry adds 8 x 32 registers with their input multiplexers
and one clock gate for each port, about 650 cells.

The first synthesis counts the cells ``N4`` with ``RTN_SKID_DEPTH`` at 4.
The depth is then set to the value that comes nearest 48,000 cells, within
the legal range of 2 to 8::

    RTN_SKID_DEPTH = min(8, max(2, 4 + round((48000 - N4) / 650)))

Hold buffers are not counted. The first synthesis counted ``N4`` = 30,596
cells, and depths 2 and 8 gave 29,769 and 31,668, so one entry costs about
268 cells. Depth 8 comes nearest 48,000 and is the design's value. The
unit estimates were high for the walker, the issue stage and the counter
banks and low for the sub-operation banks.

Each identifier later got its own generation (256 x 4 registers a bank,
section 4.2), which brought the design to 48,089 cells by synthesis at
depth 8. No logic was added to reach the estimate.

11 Floorplan
============

The figures below show the signed-off layout, first with its cells,
macros and pins, then with its routing on M1 to M7. They are made by
``make doc-picture`` from the final layout.

.. image:: winch_csa_floorplan.png
   :alt: Floorplan of the routed block with the ten macros labelled

.. image:: winch_csa_routed.png
   :alt: Routed layout on M1 to M7

11.1 Core size
--------------

The core is sized from the first synthesis at 50% starting utilization,
with a width of four times the height::

    area   = (standard-cell area + 2,903 um2) / 0.50
    height = sqrt(area / 4)
    width  = 4 x height

The plan's estimate of 48,000 cells at about 0.106 um2 each gave a core
near 255 x 64 um. The block lies between the flash channel sequencer row on
the north and the DRAM buffer manager on the south.

The synthesized netlist at 48,089 cells has 7,733 um2 of standard cells with
their scan twins. The core is therefore (7,733 + 2,903) / 0.50 = 21,272 um2,
and on the placement grid 291.60 x 72.90 um (21,258 um2, 270 rows). This
outline is frozen with the RTL. The sign-off limits hold the die area
between 21,250 and 21,260 um2, and the sign-off configuration holds the
width and height.

11.2 Pins
---------

The pins are placed by edge as the table gives, 1,110 signal pins in all.

=====  =====  ===============================================================
Edge   Pins   Ports and order
=====  =====  ===============================================================
north  800    ``chan_`` and ``rtn_``, channel 0 first from the west, each
              channel's queue and return pins within one eighth of the edge
west   166    ``cmd_``, ``ext_`` and ``cpl_``
south  110    ``s_axil_`` in the gap west of SB0, ``clk`` and ``rst_n``
              within 10% of the centre
east   34     ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
=====  =====  ===============================================================

11.3 Macro row
--------------

All ten macros stand in one row against the south edge. Each pin edge has
a pin channel in front of it. A channel faced by one macro is at least
10 um wide. Where two counter banks face each other, the channel takes 416
pins. M3 and M5 give 48.6 vertical tracks per um of width. With half of
them left for the cells' own wiring, the clock and hold buffers, 416 nets
need 416 / 24.3 = 17.1 um, and these channels are made 18 um wide. A 1R1W queue
macro alone needs 8.6 um and takes the 10 um minimum.

The macros of each counter bank pair are therefore separated. CB0 faces
CB1 across channel A, and CB2 faces CB3 across channel B. Each channel
holds the update logic and merge of its two banks. CB1 and CB2 stand back
to back at the centre, under the ``clk`` and ``rst_n`` pins. Every other
macro stands back to back with a neighbour, so the row has four pin
channels and two end regions. Each back-to-back pair is moved by less than
one common period of the M3 and M5 tracks (144 nm), to where no via track
crosses a macro signal pin, because an M5 track over a pin edge puts the
router's access vias inside the pins, too near the macros' M4 rails.

The table gives the row of the signed-off floorplan from west to east. The
floorplan script derives the positions from the channel that each macro
needs and finds the macros by query.

=====  ===========  =========  ======  ==========================================
Macro  Orientation  x (um)     Centre  Pin edge faces
=====  ===========  =========  ======  ==========================================
SB0    R0           43.33      0.163   the west end region, 43 um
QM0    MY           51.69      0.192   SB1 across a 42.6 um channel
SB1    R0           102.66     0.366   QM0
CB0    MY           111.02     0.395   CB1 across channel A, 18.1 um
CB1    R0           137.50     0.486   CB0
CB2    MY           145.86     0.515   CB3 across channel B, 18.1 um
CB3    R0           172.35     0.605   CB2
SB2    MY           180.71     0.634   QM1 across a 42.5 um channel
QM1    R0           231.53     0.808   SB2
SB3    MY           239.90     0.837   the east end region, 43 um
=====  ===========  =========  ======  ==========================================

The centres are fractions of the core width. The longest lookup lane runs
from the pin edge of SB0 to the update logic in channel B, or from SB3 to
channel A. In the signed-off floorplan these lanes are 120.0 and 119.8 um
(0.41 of the width). At about 0.9 ps/um for a buffered wire at SS, they
cost about 108 ps and fit one cycle.

11.4 Logic placement
--------------------

The return skids and the channel prefetch registers are placed along the
north edge under their ports. The intake, walker and issue stage are
placed west of the centre, so that the issue register reaches its six
targets (four table banks and two queue macros) within half the width. The
``cpl_`` output register sits at the west edge. The AXI logic sits on the
south edge west of SB0.

Each macro keeps a 2 um halo, and a soft placement blockage one track per
pin wide runs along each pin edge. After the clock tree, 55 of the 1,024
macro inputs missed hold at FF, by 16.2 ps at worst. Hold repair fixed all
of them with buffers that fit the pin channels, so these sizes stand.

11.5 Spare cells
----------------

Spare cells let a logic fix be made in metal alone once the base layers
are taped out. They stand in islands. Each island holds the full mix
below, and every register of the block lies within 30 um (Manhattan) of
every cell of at least one island. The spare cells take at most 2% of the
layout's standard-cell area.

The mix follows the cell classes of the block's own netlist. The table
gives the classes of the synthesized netlist (49,314 cells).

=====================================  =======  =======
Class                                  Cells    Share
=====================================  =======  =======
inverters                              11,894   24.1%
flip-flops (scan twins at layout)      11,136   22.6%
AND-OR and OR-AND (AO21, AO32, OA332)  17,942   36.4%
AND and OR                             5,839    11.8%
NAND, NOR, AOI and OAI                 1,447    2.9%
clock gates                            532      1.1%
XOR and XNOR                           209      0.4%
buffers, adders and others             315      0.6%
=====================================  =======  =======

Each class of the netlist above 1% gets cells in proportion to its share,
eight logic cells for the classes that hold 75% of the netlist: two
inverters, three AND-OR and OR-AND gates (AO21, AO32, OA21) and one AND2
with one OR2. One scan flop and one clock gate stand for their classes.
The mix departs from the shares in two places. The inverting gates (two
NAND2, two NOR2, AOI21, OAI21, AOI22, OAI22) are 2.9% of the netlist but
nearly half of the logic spares, because together they build any small
function in one or two levels, and most fixes in control logic are an
inverted term or a missing term in an enable. XOR2 and XNOR2 are added for
a compare or a parity term, as in the generation compare of section 4.2.
One BUFx4 repeats a rerouted net over the island pitch, and two free tie
cells complete the mix. The logic cells are x1 or x2 sizes and the buffer
x4, because the flow keeps the smallest sizes out of repair and an ECO net
can be long. They are RVT, like 82% of the layout's cells. A
threshold-voltage swap changes an implant layer, so it is not a metal-only
change.

The table gives one island. Its inputs are tied low by TIELO cells of the
island, eight inputs at most to a tie cell. The flop's clock and scan pins
and the clock gate's clock and test enable are not tied (section 11.7).

===========  =====  ======  ==========  ==========================
Cell         Count  Inputs  Area (um2)  Use
===========  =====  ======  ==========  ==========================
INVx2        2      2       0.117       polarity
BUFx4        1      1       0.102       repeater
NAND2x1      2      4       0.175       general logic
NOR2x1       2      4       0.175       general logic
AND2x2       1      2       0.087       enable term
OR2x2        1      2       0.087       enable term
AOI21x1      1      3       0.117       general logic
OAI21x1      1      3       0.117       general logic
AOI22x1      1      4       0.146       select
OAI22x1      1      4       0.146       select
AO21x1       1      3       0.087       copy of netlist cone
AO32x1       1      5       0.117       copy of netlist cone
OA21x2       1      3       0.102       copy of netlist cone
XOR2x1       1      2       0.175       compare
XNOR2x1      1      2       0.175       compare
SDFHx1       1      1       0.365       added register
ICGx1        1      1       0.262       its clock gate
TIEHIx1      1      0       0.044       free tie cell
TIELOx1      1      0       0.044       free tie cell
TIELOx1      6      0       0.262       ties of the inputs above
Total        28     46      2.90
===========  =====  ======  ==========  ==========================

Release 2.0's layout has 8,445 um2 of standard cells without taps and
fill, so 2% allows 169 um2, or 58 islands.

11.6 Island plan
----------------

The islands are planned at placement, once the scan chains are stitched
and placed in, from where the registers of each unit group then stand.
The groups are taken in order of their ECO risk. A group's registers that
an earlier island already reaches are left out, and the rest are covered
greedily, each new island at the register that reaches the most uncovered
registers of its group within the group's plan radius.

=====  ===========================================  ======  ==========================
Order  Group and units                              Radius  Reason for its place
=====  ===========================================  ======  ==========================
1      CSR and AXI (``csr_axil``, reset staging)    18 um   register map, software
                                                            visible, most often changed
2      completion path (``completion_queue``,       18 um   error merge and the
       top-level retire and spurious registers)             completion word
3      return ports under the north edge            24 um   skids and return checks
4      crossbar and counter bank logic              24 um   merge and decrement
5      issue stage, range walker and intake         24 um   page walk and issue
6      channel queues and sub-operation banks       24 um   wide datapath, low risk
=====  ===========================================  ======  ==========================

An island lies within 2.2 um of its planned point to its farthest cell, so
a radius of 24 um leaves 3.8 um of the 30 um reach for the registers'
movement after the plan. On release 2.0's layout, registers moved 1.7 um
at the 99th percentile and 10.7 um at most from the placement after the
stitch to the detailed placement. The first plan with this rule gave 46
islands and a worst reach of 25.3 um at detailed placement (run H-L1),
and the release layout has 44 islands with a worst reach of 25.5 um
(run H-L6). The
floorplan check measures the reach and the area share at placement and on
the final layout, and stops the flow on any register beyond 30 um. The
island table gives the count, the reach and the pitch of the final layout.

An island is packed into three rows of free sites nearest its planned
point, outside macros, halos and blockages, and its cells are fixed in
place. Each spare instance is named ``spare_iNN_CLASS_K`` (island ``NN``,
class ``inv``, ``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``aoi21``,
``oai21``, ``aoi22``, ``oai22``, ``ao21``, ``ao32``, ``oa21``, ``xor2``,
``xnor2``, ``sdff``, ``icg``, ``tiehi`` or ``tielo``), and the tie cells of
its inputs ``spare_iNN_tie_K`` on nets ``spare_iNN_tie_net_K``. A net may
not share a cell's name, which the netlist readers of sign-off refuse.
Spare outputs are left open. The flow
writes the island table (island, group, planned point, clock of its flop)
at placement, and ``scripts/spare_islands.py`` writes the committed table
``runs/spare_islands.rst`` from the final layout (``make spare-table``).

Spare logic cells and their tie nets carry ``dont_touch`` from the
placement repair on, after the ports are buffered, so that repair neither
sizes, buffers nor removes them. The spare clock gate and flop are sinks of
the clock tree, which the tree builder refuses while they are
``dont_touch``, so they get it once the tree is built.

11.7 Spare flops and clocks
---------------------------

Each spare flop joins the scan chains, so full scan stays true. Its clock
pin is on the root net of the island's clock before the tree is built, so
the tree builder balances it with the other registers. The clock is the
one of most registers that the island first reaches in its group, which
gives ``s_axil_aclk`` to the islands among the AXI registers and ``clk``
to the rest (island table). In shift the flop passes its SI on like every
chain flop. In capture it loads its tied D, and its QN is 1 from the first
edge. QN reaches only the next flop's SI, which is not observed while
``scan_en`` is low, so equivalence with the RTL holds with ``scan_en`` at
0. Each spare flop is joined right after the nearest flop of a chain of its
clock, never after a chain's last flop, so no chain ends on a spare flop
and the rule of section 8 holds after an ECO. An ECO that adds a register
connects the flop's D and needs no clock change.

The spare clock gate's clock pin is on the same root net, its test enable
on ``scan_en`` as every clock gate's is (section 8), its enable tied low and
its output open. The flop is not wired behind it, because a register
behind a gate with a constant enable is unclocked and fails the
constraint check. An ECO that gates the spare flop moves the flop's clock
pin to the gate's output, which delays it by the gate's delay, 32 to 61 ps
at SS and 13 to 25 ps at FF (5.76 fF at most). That is more than the flow's
10 ps hold margin and cannot be mended in metal, so each path into the
gated flop needs that much more minimum delay at FF, which sign-off of the
ECO must show. Moving other registers behind the gate is a clock change
and not a metal-only ECO.

11.8 Decap and fill
-------------------

Decap cells fill the rows' gaps before detailed routing, so that the
router sees their M1 obstructions. Every gap as wide as the smallest decap
(DECAPx1, 0.216 um) takes decap cells, largest first, in the threshold
voltage of its neighbours, and plain fillers take the rest. The rows of an
island keep plain fill for one decap width beyond the island's cells,
because the spares' open pins are reached only by a later ECO's route. The
router must end without a marker. The run record gives the decap count and
area and their share of the free row area.

11.9 Metal-only changes
-----------------------

A metal-only ECO may change any connection of a spare or of a used cell,
and any wire on M2 to M7 and via on V1 to V6. M1 lies inside the cells. It
adds, removes, moves, resizes or swaps no cell, fill and decap included,
and keeps the pins, the outline and the power grid. It clears
``dont_touch`` on the spares and tie nets that it changes, and sets it
again. It routes only the changed nets, so sign-off's count of rerouted
nets must equal the changed nets. The ECO stage checks this on the routed
database, and sign-off's frozen check holds the ECO layout to its start
with the base layers, pins and outline kept.

A neighbour net that the router would have to move stops the stage. Where
a change cannot be routed otherwise, the stage may allow a stated number of
neighbours (``ECO_NEIGHBOURS``), each a plain signal net that keeps exactly
its pins, and each then counts as a rerouted net, so the goal on rerouted
nets must include it. Clock, supply, dont_touch, scan enable and reset nets
never move. The stage also stops when the router leaves a marker after its
repair.

A change list names cells and nets by the RTL's and the synthesis
netlist's own names, or by a query on them (the net on a named cell's pin,
the net on a port, or the cell that drives a net), never by a name that the
layout's repair gave, so that the list holds on a rebuild of the same
layout. Each name must find exactly one object, or the stage stops.

12 Power grid
=============

12.1 Feed and load
------------------

The stack ends at M7, so the chip has no layer above the block and joins
the block's grid only where the block's M7 straps meet its north and south
edges. Those strap ends are the block's feed points: at each strap end a
square of the strap's width whose outer side lies 28 nm inside the edge.
No feed is taken on the east and west edges, where only M6 straps end;
the integration notes state no joint there. Sign-off judges the drop with
these feed points (``power.sources`` in the block's sign-off
configuration).

The static drop limit is 3% of 0.63 V per rail (18.9 mV) at the slow
corner, and the grid aims at 2.5% (15.8 mV). The load is that of sign-off's
power check on the workload run: 64.1 mW at SS on release 1.0's layout
(63.9 mW on release 1.1's), of which the ten macros
draw 53.2 mW (their Liberty's internal power plus the stated 1.5 mW for
each 1R1W macro and 1.0 mW for each single-port macro). A counter bank or
queue macro draws 6.5 mW (10.3 mA) on 8.36 x 28 or 33.6 um, about fifty
times the current density of the logic. The macros stand on the south
edge in five back-to-back pairs, each a column 16.72 um wide.

12.2 Where the drop arises
--------------------------

Release 1.0's grid, fed at the strap ends, dropped 25.0 mV (3.97%) on VDD
at the CB2 macro and 24.1 mV on VSS. The table splits that drop, and the
mean drop of the pins in the middle fifth of the height, by layer (run
E-B1, ``make ir-breakdown``; each layer's share is its resistance times the
drop's derivative by it, and the shares add up to the drop).

=====  ============  ===================
Layer  CB2 (mV)      Middle, mean (mV)
=====  ============  ===================
M7     12.1          7.5
M6     4.1           0.0
M5     3.1           1.5
V5     1.0           0.2
V4     2.2           0.2
M4     2.0           0.2
V6     0.5           0.2
Rest   0.1           0.1
Total  25.0          9.8
=====  ============  ===================

Half of the drop is along the M7 straps: one pair stood over each macro
and carried the macro's current from both edges. Most of the rest is the
M6 straps carrying current sideways from the neighbouring M7 straps, and
the two pairs of 0.12 um M5 straps and their V4 cuts into the macro's M4
pins.

12.3 Grid
---------

M1 and M2 carry the cell rails. M5 straps run north and south, M6 straps
east and west, and M7 straps north and south; the M7 straps are the
block's supply pins. ``flow/pdn.tcl`` builds the grid from these rules:

* M7: pairs of 0.544 um straps (the widest width that the layer takes),
  0.128 um apart. Over each macro column the pairs stand 2.752 um apart,
  centred on the column (six pairs over 16.72 um); elsewhere 8.704 um
  apart, keeping 2 um clear of the columns. Every pair spans the full
  height, so it is fed at both edges. 49 pairs in all.
* M6: pairs of 0.288 um straps, 0.096 um apart, 5.696 um apart, across
  the whole width, as in release 1.0.
* M5 in the core: pairs of 0.12 um straps 5.4 um apart, as in release 1.0.
* M5 over each macro: six pairs of 0.408 um straps, 1.074 um apart, the
  first 0.9 um inside the signal pin edge, so that the pins keep their
  access, and the last 1.2 um inside the back edge, clear of the grid halo
  of the back-to-back neighbour. Each strap joins every M4 supply pin that
  it crosses (six V4 joins a pin and net) and the M6 straps above. The
  grid generator takes strap offsets from a macro's west edge whatever its
  orientation, so each orientation has a macro grid of its own.
* Joins: V6 arrays on a 0.08 um cut pitch, which keeps the deck's V6
  spacing; V4 and V5 arrays as the grid generator draws them.

A pair of straps takes the tracks that it covers and those within the wide
metal spacing of either edge, and a track counts as taken where any strap
lies on it. The table gives the shares.

=====  ===========  =====  ===========  ===========
Layer  Direction    Limit  Release 1.0  Release 1.1
=====  ===========  =====  ===========  ===========
M6     east-west    20%    14.8%        14.8%
M7     north-south  30%    20.3%        22.6%
=====  ===========  =====  ===========  ===========

The limit is read as the share of the layer's tracks. Read by region,
the M7 straps take 48.3% of the tracks over each macro column, for the
full height, and 53.8% in the worst 10 um window; over the logic outside
the columns, about 16%. Signals reach the macros' pins on M4 and M5 in the
pin channels, which keep their clearance; the return and channel routes
that cross the strip run east and west on M6, whose straps do not change.
The routing over the columns is judged at global route (section 12.4).

Grid trials (``make ir-grid-trial``) rebuilt the grid on release 1.0's
floorplan, spliced it into its final layout with the same instance
powers, and solved both rails with the edge feed. The table gives the worst
drop on VDD.

=====  ==============================================  ======  ====  ====
Trial  Change from release 1.0                         mV      M6    M7
=====  ==============================================  ======  ====  ====
T0     none                                            25.0    14.8  20.3
T1     M5 over macros 1.35 um apart                    21.1    14.8  20.3
T2     three M7 pairs over each macro, cut at its top  19.5    14.8  32.9
T3     T1 and T2                                       15.5    14.8  32.9
T4     T3 and M6 over macros 2.848 um apart            12.3    29.6  33.5
T8     M5 1.2 um, M7 2.752 um over columns, full       13.6    14.8  27.5
       height
T9     T8 with M7 3.328 um over columns                15.0    14.8  25.1
T10    T8 with M7 8.704 um over the logic              14.3    14.8  22.6
T12    T10 with 0.216 um M5 straps over macros         12.8    14.8  22.6
=====  ==============================================  ======  ====  ====

T12 came first. The review of section 12.3 (design review, G1 to G5)
then found the M5 straps of flipped macros beside their pins and one pair
lost in the neighbour's halo, and a per-rail estimate above the aim; the
M5 straps were widened and placed per orientation, which gave the grid
above.

=====  ==============================================  ======  ====  ====
Trial  Change                                          mV      M6    M7
=====  ==============================================  ======  ====  ====
T15    uniform M7 pairs at a 0.29 share, 0.408 um M5   14.5    14.8  27.7
T16    T17 with M7 4.672 um over the columns           16.4    14.8  18.0
T17    T12 with 0.408 um M5 straps over macros         13.2    14.8  22.6
=====  ==============================================  ======  ====  ====

Trials T15 to T17 ran on the first release 1.1 layout, with its instance
powers. A uniform M7 grid (T15) keeps every 10 um window under 30%
(29.5%; 32.2% in the worst 16.72 um window), but takes 27.7% of the
tracks in all and drops more than the column grid.

12.4 Result
-----------

Release 1.1's layout (run E-L3) routed with this grid. Global route left
two gcell edges over their adjusted capacity by one track each, with free
tracks, in the logic north of the CB3 and SB2 column (x 180 um, y 61 to
63 um); detailed routing ended with no marker. The table compares the
releases at the slow corner: sign-off's figures, except release 1.1's
drop with the pins fed whole, which is probe E-P2 (``make ir-pins-fed``).

==============================  ============  ============
Figure                          Release 1.0   Release 1.1
==============================  ============  ============
drop fed at the strap ends      3.97% VDD     1.88% VDD
                                3.82% VSS     1.75% VSS
drop with the pins fed whole    1.25% VDD     0.34% VDD
setup slack at SS               +32.6 ps      +25.4 ps
hold slack at FF                +9.7 ps       +10.9 ps
M6 and M7 strap track shares    14.8%, 20.3%  14.8%, 22.6%
==============================  ============  ============

The worst VDD drop is 11.9 mV at CB1 and the worst VSS drop 11.0 mV at
CB2. The solver ties each macro's supply rails into one node. With each
rail drawing its own share of the macro's current, a reduced network of
M4 to M7 checked against the solver put the worst rail of release 1.1's
layout at 15.3 mV (2.42%, CB2 VDD) and 15.1 mV on VSS (CB1), against the
solver's 11.9 and 11.0 mV (run E-N2, ``make ir-rail-estimate``, design
review G3). The same estimate on the earlier layout E-L2 had given
15.1 mV (run E-N1). Without the chip's joints at the south ends of the
straps over the macros, the drop would be 7.67% (run E-P1), so the
integration notes ask for a joint at every strap end. The figures rest on
the macros' typical-only Liberty and are estimates.

Release 2.0 keeps the grid. At 1.0 GHz the workload draws 70.5 mW at SS,
57.5 mW of it in the macros, and sign-off measured a drop of 2.04%
(12.9 mV) at the strap ends (run G-S4). The per-rail estimate on those
powers gives 16.6 mV (2.63%) at CB2 VDD (run G-N1). That is within the 3%
limit but above the grid's 2.5% aim, which release 1.1 met at 900 MHz
with 2.42% (run E-N2). The straps were left as they are,
because the limit holds with 2.3 mV to spare and the strap shares of M6
and M7 stay those that the chip's routing over the block was planned
with.

13 Clock trees
==============

The core tree is rooted at ``clk``, with its wires estimated on M5 and M6.
The 16 macro clock pins (about 25 fF each, 400 fF in all) are sinks of the
tree with their own insertion delay, balanced with the registers. Joined
after the tree, they would clock a whole leaf about 80 ps late and push the
macro clock slew to the end of its Liberty table, which costs hold margin
at the macro inputs.

Port registers on the north and west edges sit within 30 ps of the mean
clock arrival. The AXI tree is small and rooted at ``s_axil_aclk``. The
spare flops and spare clock gates are sinks of the tree of their island's
clock (section 11.7). The table gives the trees of release 3.0's layout at
SS, the clock slew at TT, against release 2.1's. The trees and their
figures serve both grades. The flow's figures come from the clock-tree
stage report of the layout run J-L1, the sign-off figures from the record
run J-S2, and the macro clock pins and the register counts and spreads
from run J-W1. Release 2.1's come from runs H-L6, H-S2 and H-W1.

=========================================  ==================  ==================  ==================
Figure                                     ``clk``, 3.0        ``clk``, 2.1        ``s_axil_aclk``, 3.0
=========================================  ==================  ==================  ==================
Registers                                  11,146              11,090              91
Mean insertion delay (flow)                258.9 ps            272.7 ps            227.1 ps
Mean insertion delay (sign-off)            247.1 ps            259.4 ps            212.1 ps
Macro clock pins from the mean (flow)      -2.2 to +7.7 ps     -2.1 to +7.8 ps     none
Macro clock pins from the mean (sign-off)  -2.1 to +8.5 ps     -1.4 to +11.7 ps    none
Port registers from the mean (flow)        within 6.1 ps       within 7.5 ps       within 1.2 ps
Port registers from the mean (sign-off)    within 10.9 ps      within 9.7 ps       within 6.6 ps
Skew at the registers (sign-off)           16.7 ps             20.1 ps             8.5 ps
Clock slew at the registers (TT)           27.3 ps             28.4 ps             included
=========================================  ==================  ==================  ==================

The ``clk`` registers include 45 spare flops and those of
``s_axil_aclk`` two. The tree builder counts 11,207 sinks on ``clk``
and built 1,115 clock buffers (1,153 in release 2.1). The skew is the
latest register arrival less the earliest. The ``s_axil_aclk`` tree is
15 ps later than release 2.1's on average, and the chip's tree is balanced
against it with the figures of the integration notes, section 3.

14 Metal stack
==============

A Python script builds the M7 stack from the installed ASAP7 platform at
build time, into the build folder. It removes M8, M9, the vias V7, V8 and
V9, the Pad layer, and each via and via rule that uses them from the
technology LEF. It removes their entries from the RC set-up and the
extraction rules, their layers from the KLayout technology and layer map,
and their references from the flow's platform files. It adds nothing, so
the kit's DRC and LVS decks apply unchanged.

The flow sets the top routing layer and the top supply layer to M7.
``scripts/check_stack.py`` lists the layers of each derived view, and of
the final GDS, and fails on any layer or shape above M7.

15 Timing
=========

Timing is judged at SS, 0.63 V, 100 C, with 5% OCV early and late. Hold is
also judged at FF. Each input and output of the core domain is registered
within its edge region, and each ``ready`` output comes straight from a
register. Port budgets count from the mean clock arrival at the port
registers.

15.1 Speed grades
-----------------

The die carries two speed grades of one layout: the core clock at 1.0 GHz
and at 900 MHz, each with the AXI4-Lite clock at half of it. The layout
is built at the 1.0 GHz constraints and signed off against the limits of
each grade. Each port budget keeps its share of the core period, 40% for
the lookup ports, 45% for the completion port and 50% for the channel,
return and scan ports, and half of the AXI4-Lite period for that port. The
uncertainties (33 ps setup, 8 ps hold, 40 ps more between the two clocks)
and the 5% OCV are absolute, so they take a larger share of the shorter
period. The table gives each budget and the time left inside the block
after the budget and the setup uncertainty.

================================  =========  ==========  ==========  ==========  ==========
Ports                             Clock      1.0 GHz     Inside      900 MHz     Inside
================================  =========  ==========  ==========  ==========  ==========
``cmd_``, ``ext_``                core_clk   400 ps      567 ps      445 ps      633 ps
``cpl_``                          core_clk   450 ps      517 ps      500 ps      578 ps
``chan_``, ``rtn_``               core_clk   500 ps      467 ps      555 ps      523 ps
``s_axil_``                       axil_clk   1,000 ps    967 ps      1,110 ps    1,079 ps
scan ports in ``func``            core_clk   500 ps      467 ps      555 ps      523 ps
all ports in ``shift``            100 MHz    5 ns        4.97 ns     5 ns        4.97 ns
================================  =========  ==========  ==========  ==========  ==========

Each budget applies to input and output delay alike. The AXI chain's
``scan_in[15]`` and ``scan_out[15]`` reach registers of ``axil_clk``, so
they have 427 ps inside at 1.0 GHz. Paths between the
two clocks are timed at the core period, because every rising edge of
``s_axil_aclk`` falls on one of ``clk``, with 73 ps of setup uncertainty.
Both grades' SDC files come from one template a mode and a table of the
grades (``constraints/grades.toml``), so they differ only in the period
and the budgets.

The macros' clock-to-output is 218 ps and their setup time 50 ps, which
the 10% macro derate makes 240 ps and 55 ps. The table gives what is left
for logic and wire on the three kinds of macro path after the setup
uncertainty, with a register's clock-to-output and setup of about 90 ps
together at SS.

================================  ==========  ==========
Path                              1.0 GHz     900 MHz
================================  ==========  ==========
register to macro input           822 ps      933 ps
macro output to register          637 ps      748 ps
macro read to its own write       672 ps      783 ps
(counter update loop)
================================  ==========  ==========

With scan flops, clock gates, OCV and uncertainty in, the worst setup slack
at detailed placement, after the placement's own repair and before the
clock trees, must be no worse than -50 ps (5% of the 1.0 GHz period), and
the placement script stops otherwise. Release 1.1 had no repair there and
measured -77.3 ps at global placement, before its long nets were
buffered, and -31.6 ps at detailed placement.
SLVT cells are kept to at most 32% of the cells, and LVT is free.

15.2 Paths at 1.0 GHz
---------------------

Before the 1.0 GHz flow was changed, the design was synthesized and placed
at the 1.0 GHz constraints with the release 1.1 flow (run G-P1), and the
release 1.1 placement was timed again at 900 MHz on the same wire estimate
(run G-W0). Paths are grouped into families by the unit in which they
start and the unit in which they end, as in the worst-path record. The
table gives the worst path of each family at detailed placement at SS,
with ideal clocks, and its data delay. Synthesis at 1.0 GHz took 40 to
130 ps off the data delay of the register paths, and nothing off the
port paths, whose budgets shrank with the period.

=====================================  ==================  ==================
Family, start to end                   900 MHz (G-W0)      1.0 GHz (G-P1)
=====================================  ==================  ==================
sub-operation bank to channel queues   -31.3 ps, 1,054 ps  -93.7 ps, 1,006 ps
``rtn_`` port to return port count     +71.7 ps, 410 ps    +14.4 ps, 410 ps
free identifier search                 +74.2 ps, 981 ps    +42.3 ps, 892 ps
return crossbar to counter bank        +99.1 ps, 938 ps    +48.8 ps, 878 ps
counter update loop                    +121.6 ps, 901 ps   +58.5 ps, 854 ps
pause bits to channel queues           none                +63.9 ps, 873 ps
``cpl_ready`` to completion queue      +132.5 ps, 405 ps   +66.7 ps, 410 ps
=====================================  ==================  ==================

Only the first family fails, by 93.7 ps against the aim of -50 ps. It runs
from the next free identifier of a sub-operation bank through the
256-entry generation read and the bank select of the issue stage into the
write data of queue macro QM0. The cells are mapped for 1.0 GHz, but the
last of them drive long nets with small cells: 121.5 ps of the path is
wire, with 438 um of hops and 63 ps on the last net into the macro pin
channel at a slew of 162 ps. The release 1.1 flow repaired setup only
after the clock trees, so the placement carried these weak drivers. The
other families keep at least +14 ps with ideal clocks. After the tree and
its repair the same flow reached +8.5 ps, and sign-off's slack check of
that layout routed gave +29.2 ps setup and +10.6 ps hold at 1.0 GHz (run
G-S0).

15.3 Fixes
----------

Each family gets its fix where the cause lies. None of them needs a change
of the pipeline, the update loop or the latency.

============================  ==================================================
Family                        Fix
============================  ==================================================
sub-operation bank to         Setup repair at placement, before the clock
channel queues                trees, sizes and buffers the drivers of the long
                              nets while the cells can still move. Registering
                              the generation with the identifier was tried
                              (run G-P2) and dropped: it cut the read from the
                              issue cycle, but added 1,742 cells and took the
                              starting utilization to 51.4%.
``rtn_`` and ``cpl_ready``    Mapping for the 1.0 GHz clock, and sizing with
port paths                    LVT and SLVT cells in the repair after the tree.
                              The port registers stay within 30 ps of the mean
                              arrival, which the budgets assume.
free identifier search,       Mapping for the 1.0 GHz clock (40 to 90 ps of
crossbar to counter bank,     data delay) and the repair after the tree.
counter update loop
pause bits to channel         Buffering of the long nets from the AXI corner,
queues                        in the same placement repair.
============================  ==================================================

With setup repair at placement (run G-P3) the worst path at detailed
placement is at +47.1 ps, every family above +47 ps, and sign-off's slack check
times the routed layout at +65.1 ps setup and +11.0 ps hold at 1.0 GHz
(run G-S1). Run G-P3 is the release layout's flow. The cell area after placement stayed at
11,082 um2. The floorplan check measures the SLVT share of the final
layout and the starting utilization of the netlist in the outline.

16 Throughput and latency
=========================

The workload run of the testbench prints three figures. The table gives
their goals and definitions.

=========================  =======  =========================================================
Figure                     Goal     Definition
=========================  =======  =========================================================
``issue_rate``             >= 0.99  page operations issued per cycle over a steady window of
                                    at least 2,000 cycles with all sequencers ready, the
                                    lower of two windows: long multi-extent commands, and
                                    random one-page commands
``retire_rate``            >= 2.9   returns retired per cycle over a window in which more
                                    than three returns per cycle are offered on each
                                    channel pair while issue goes on, the lowest of four
                                    windows: long commands on random tags, interleaved
                                    commands of at least four pages on random tags, long
                                    commands on the tags of one counter bank with a page
                                    in four failing, and commands on the tags of two
                                    counter banks with every page failing; the
                                    long-command window holds on any tags, with any page
                                    statuses
``return_latency_cycles``  <= 9     longest latency of a single return on an idle block,
                                    from the edge that accepts it to the edge at which
                                    ``cpl_valid`` rises
=========================  =======  =========================================================

Each figure is printed as a line ``FIGURE name value``. A command of one
page needs its own completion, and ``cpl_`` posts one completion per
cycle. A stream of one-page commands therefore retires at most one return
per cycle, and the 256 tags cap the backlog that could build up behind the
completion port. This is why the second retire window uses commands of at
least four pages.

Long commands have 256 pages or more. The first window uses multi-extent
commands of 256 pages on random tags. The third window is the hardest case
of the long-command window. Its
one-extent commands of 301 to 501 pages all have tags with equal bits 1:0,
so every command in flight belongs to one counter bank, and one page in
four fails with a random non-zero status. The sequencers hold every
operation until a sub-operation bank has 240 outstanding, and then each
return port offers one held operation a cycle, chosen at random, for 400
cycles while issue goes on at one page a cycle. The fourth window is
measured in the same way on one-extent commands of 128 to 256 pages, which
two counter banks carry at the rate, whose tags take counter banks 2 and 3
in turn. Every page fails with a status
that has one of its eight bits clear, so the wide role moves between the
two banks, and a merge of two failing entries by OR would change the
completion.

The rate of one counter bank falls with the command length, because the
960 operations held then belong to more commands, and the six entries of
a lane then rarely hold two of one tag in a half. Long commands, of 256
pages or more, keep the rate on any tags and with any page statuses, and
shorter commands on one counter bank are outside the long-command window.
With a page in four failing and returns chosen at random, commands of 200
to 300 pages gave 2.993 and four extents of 64 pages 2.980, with every
page failing 2.987, while 128 pages gave 2.695 and 64 pages 2.045 (run
J-P1, ``make retire-probes``).

The workload run of the release 3.0 RTL measures an issue rate of 1.000,
retire rates of 3.000, 2.997, 3.000 and 2.998 in the four windows, so a
retire rate of 2.997, and a return latency of 5 cycles (run J-B1). A
single channel drains at most two page operations in three cycles, because
a queue read starts only when both prefetch registers of the channel are
free, counting the read in flight. Traffic striped over the
channels is not limited by this.

17 RTL freeze
=============

The RTL is frozen at the signed-off layout. The die outline that 50%
starting utilization and the 4:1 ratio give for the frozen netlist is
291.60 x 72.90 um, 21,258 um2 (section 11.1). The sign-off limits hold
its area, and the sign-off configuration its width and height. Release
2.0's RTL is that of release 1.2 with the channel pause in it, and the
chip floorplan keeps the outline, so the floorplan script holds it fixed.
Release 2.0's 1.0 GHz netlist filled it to 50.3% at the start. Release
3.0's RTL adds the completion error flag and the wide merge of section
6.2, and its netlist fills the outline to 52.3%, beyond the floorplan
check's 50% within 1%. That miss is listed open in ``signoff/pending``. A
later change of the RTL needs a reason from a report, a review or a
failing test, and goes through the same review as the plan.
