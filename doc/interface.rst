.. ===========================================================================
.. interface.rst
.. Ports, fields, registers and ordering rules of Winch-CSA
.. ===========================================================================

=============================
Winch-CSA interface datasheet
=============================

1 Overview
==========

Winch-CSA takes host commands from the FTL lookup block, splits their
physical extents into page operations for eight flash channel sequencers,
and posts one completion for each command once every page has returned.
This document gives everything that can be observed at the ports and
registers. A testbench can be written from it alone.

All times are in cycles of ``clk`` (the core clock) unless another clock is
named. A transfer on a valid/ready port takes place at a rising edge of its
clock at which both ``valid`` and ``ready`` are high. A port holds
``valid`` and its data until the transfer takes place.

2 Ports
=======

2.1 Port list
-------------

The table lists every port of the top module ``winch_csa``.

================  ===  =====  ============  ==============================================
Port              Dir  Width  Clock         Function
================  ===  =====  ============  ==============================================
clk               in   1                    core clock, 1.0 GHz or 900 MHz by speed grade
rst_n             in   1      async         core reset, active low
cmd_valid         in   1      clk           descriptor valid
cmd_ready         out  1      clk           descriptor ready
cmd_data          in   64     clk           descriptor (section 3.1)
ext_valid         in   1      clk           extent valid
ext_ready         out  1      clk           extent ready
ext_data          in   64     clk           extent (section 3.2)
cpl_valid         out  1      clk           completion valid
cpl_ready         in   1      clk           completion ready
cpl_data          out  32     clk           completion (section 3.5)
chan_valid        out  8      clk           page operation valid, one bit a channel
chan_ready        in   8      clk           page operation ready, one bit a channel
chan_data         out  512    clk           page operations, channel i on bits 64*i+63:64*i
rtn_valid         in   8      clk           return valid, one bit a channel
rtn_ready         out  8      clk           return ready, one bit a channel
rtn_data          in   256    clk           returns, channel i on bits 32*i+31:32*i
s_axil_aclk       in   1                    AXI4-Lite clock, clk divided by two
s_axil_aresetn    in   1      async         AXI4-Lite reset, active low
s_axil_awvalid    in   1      s_axil_aclk   write address valid
s_axil_awready    out  1      s_axil_aclk   write address ready
s_axil_awaddr     in   12     s_axil_aclk   write byte address
s_axil_wvalid     in   1      s_axil_aclk   write data valid
s_axil_wready     out  1      s_axil_aclk   write data ready
s_axil_wdata      in   32     s_axil_aclk   write data
s_axil_wstrb      in   4      s_axil_aclk   write byte strobes
s_axil_bvalid     out  1      s_axil_aclk   write response valid
s_axil_bready     in   1      s_axil_aclk   write response ready
s_axil_bresp      out  2      s_axil_aclk   write response
s_axil_arvalid    in   1      s_axil_aclk   read address valid
s_axil_arready    out  1      s_axil_aclk   read address ready
s_axil_araddr     in   12     s_axil_aclk   read byte address
s_axil_rvalid     out  1      s_axil_aclk   read data valid
s_axil_rready     in   1      s_axil_aclk   read data ready
s_axil_rdata      out  32     s_axil_aclk   read data
s_axil_rresp      out  2      s_axil_aclk   read response
scan_en           in   1                    scan shift enable, 0 in functional mode
scan_mode         in   1                    scan test mode, 0 in functional mode
scan_in           in   16                   scan chain inputs
scan_out          out  16                   scan chain outputs
================  ===  =====  ============  ==============================================

Every ``ready`` and ``valid`` output and every data output comes straight
from a register. ``scan_out`` is low whenever ``scan_en`` is low. The RTL
ties it low, and the layout flow gates each stitched chain's last flop with
``scan_en``, so functional mode sees the same value before and after
stitching.

A data output or response keeps its value while its ``valid`` is low:
``chan_data`` of a channel, ``cpl_data``, ``s_axil_rdata``, ``s_axil_rresp``
and ``s_axil_bresp`` change only at an edge after which their ``valid`` is
high. Two exceptions come from the resets: a reset clears ``cpl_data`` and
the AXI responses to zero, and a queue read in flight when a core reset
arrives (section 6.1) may still load ``chan_data`` of its channel. A
channel that presents nothing therefore does not toggle its 64 data bits.

2.2 Clocks
----------

``s_axil_aclk`` is ``clk`` divided by two outside the block. Its rising
edges coincide with every second rising edge of ``clk``. The two clocks
are timed as synchronous. The allowed skew between the two clock pins is
given in the integration notes.

3 Data formats
==============

3.1 Command descriptor
----------------------

The descriptor on ``cmd_data`` has the following fields.

=======  ============  =====================================================
Bits     Field         Meaning
=======  ============  =====================================================
7:0      tag           command tag, 0 to 255
15:8     extents_m1    number of extents minus one (1 to 256 extents)
17:16    kind          operation kind, copied into every page operation
28:18    flags         command flags, copied into every page operation
63:29    reserved      ignored
=======  ============  =====================================================

3.2 Extent
----------

The extents of a command follow its descriptor on ``ext_data``, in order,
``extents_m1 + 1`` of them.

=======  ============  =====================================================
Bits     Field         Meaning
=======  ============  =====================================================
39:0     start_page    first physical page of the extent
55:40    pages_m1      number of pages minus one (1 to 65,536 pages)
63:56    tag_echo      tag of the command that the extent belongs to
=======  ============  =====================================================

An extent whose ``tag_echo`` differs from the tag of its command is used
as if it matched and sets ``ERROR.EXT_TAG``, also when it is dropped past
the page limit (section 3.3).

3.3 Page address walk
---------------------

Page ``p`` of an extent has the physical page address ``start_page + p``
(modulo 2^40). A physical page address ``a`` is mapped as follows.

==========  ==============  ================================================
Bits of a   Field           Mapping
==========  ==============  ================================================
2:0         slot            channel = 2 * slot[1:0] + slot[2]
3           plane           plane
5:4         die             die
39:6        row             row address
==========  ==============  ================================================

Consecutive pages therefore go to channels 0, 2, 4, 6, 1, 3, 5, 7, then
the other plane, then the next die. Sub-operation bank ``k`` serves
channels ``2k`` and ``2k+1``, so consecutive pages go to banks 0, 1, 2, 3.

The page offset of a page is its position in the command, counting all
extents, from 0. A command holds at most 65,536 pages (offsets 0 to
65,535). If its extents add up to more, the page at offset 65,535 is the
last page issued and carries a length error. Its remaining pages are
dropped, and its remaining extents are accepted on ``ext_`` and dropped. Every command's last
issued page is marked last inside the block.

3.4 Page operation
------------------

Each page operation on ``chan_data`` of channel ``i`` has these fields.

=======  ============  =====================================================
Bits     Field         Meaning
=======  ============  =====================================================
9:0      subop_id      sub-operation identifier, bank in bits 9:8
13:10    generation    generation of the identifier
14       plane         plane
16:15    die           die
50:17    row           row address
52:51    kind          kind of the command
63:53    flags         flags of the command
=======  ============  =====================================================

Page operations of one channel leave in the order in which the walker
produced them. There is no order between channels.

3.5 Return
----------

A sequencer returns every page operation once, on ``rtn_data`` of its own
channel.

=======  ============  =====================================================
Bits     Field         Meaning
=======  ============  =====================================================
9:0      subop_id      identifier of the page operation
13:10    generation    generation of the page operation
21:14    status        page status, zero for success
24:22    channel       channel number of the returning sequencer
31:25    reserved      ignored
=======  ============  =====================================================

A return is retired when its identifier is busy, its generation equals the
stored generation, its ``channel`` field equals the port number, and the
bank of its identifier (bits 9:8) equals the port number divided by two.
Any other return is dropped as spurious. It changes no command and no
sub-operation, increments ``SPURIOUS_COUNT`` and sets ``ERROR.SPURIOUS``.

3.6 Completion
--------------

One completion is posted for each command, after the last of its pages has
returned.

=======  ============  =====================================================
Bits     Field         Meaning
=======  ============  =====================================================
7:0      tag           command tag
15:8     code          merged error code
31:16    fail_offset   lowest page offset with a non-zero status
=======  ============  =====================================================

``code`` is the maximum of the statuses of all pages of the command. A
command with a length error reports ``code`` 0xFF. ``fail_offset`` is
0xFFFF when no page failed. A command with a length error counts its page
at offset 65,535 as failing, so its ``fail_offset`` is the lowest failing
offset or 0xFFFF.

4 Flow control and ordering
===========================

4.1 Normal operation
--------------------

The block accepts one descriptor and one extent per cycle and issues one
page operation per cycle. A command starts when its descriptor and first
extent have been accepted and its tag is free. Its first page may issue in
the cycle after the last page of the previous command, with no bubble.
Commands issue strictly in the order of their descriptors.

A tag is busy from the acceptance of its descriptor until its completion
is accepted on ``cpl_``. A descriptor whose tag is busy waits at the head
of the command queue, and the descriptors behind it wait too.

A page waits in the issue stage while its channel queue is full, while its
sub-operation bank has no free identifier, while its bank's table port is
taken by a lookup (section 4.3), or while ``CONTROL.PAUSE`` is set. Each
channel holds up to 34 page operations (32 in its queue and two in its
prefetch registers). Each sub-operation bank holds 256 outstanding page
operations. A paused channel (section 5.3) presents nothing, so its queue
fills and the walker then waits at the next page for that channel.

Returns may come back in any order on any channel, one per channel and
cycle. Up to three returns are retired per cycle beside one page issue.

Completions of different commands are posted in an order that is not
specified. The four counter banks (tag bits 1:0) queue their completions
apart, and ``cpl_`` takes them round-robin.

4.2 Identifier allocation
-------------------------

Each bank allocates its 256 identifiers round-robin. Its search for the
next free identifier starts after the last one allocated. Each identifier
has its own generation, which counts the allocations of that identifier
modulo 16 and restarts at 0 after a core reset. A page operation carries
the count of the earlier uses of its identifier, so the first use after a
reset carries generation 0. An identifier is therefore reused with another
generation, and a return for any of the 15 uses before the current one is
dropped as spurious. When every identifier of a bank is busy, the bank
stops allocating, and it resumes in the cycle after the first identifier
is freed.

4.3 Requests that meet on one resource
--------------------------------------

The table gives the outcome wherever two requests can meet.

==========================================  ===============================================
Case                                        Outcome
==========================================  ===============================================
Two returns for one identifier              The one granted first retires and frees the
                                            identifier. The other is dropped as
                                            spurious. Which of the two ports of a bank
                                            is granted first is not specified.
Return after the identifier was freed and   For any of the 15 uses before the current
reused                                      one, the generation differs, so the return
                                            is dropped as spurious.
Issue write and lookup on one bank          The issue write takes the table port and the
                                            lookup waits. After four such cycles since
                                            the bank's last grant, a lookup takes the
                                            table port in the next cycle, and the issue
                                            waits one cycle. A lookup still waiting then
                                            needs four more.
Returns for one tag in one cycle, on        They merge in any order with the same result
several channels                            (sum of counts, maximum code, minimum failing
                                            offset).
Update for a tag in the cycle after an      The second update sees the first one's result.
update for the same tag
Descriptor whose tag is busy                Waits until the tag's completion is accepted.
Read and write of one register accepted     The write takes effect first.
in the same core cycle
Hardware setting an ``ERROR`` bit in the    The bit stays set.
cycle that a write clears it
Pause of channel ``n`` taking hold at edge  The transfer takes place. The next operation
E (section 5.3) and a transfer on channel   can still be presented at E, and stays
``n`` at E                                  presented until it is accepted.
Pause of channel ``n`` and a transfer on    The transfer takes place and ``chan_valid[n]``
channel ``n`` at an edge after E            is low after that edge.
Page for a paused channel whose queue is    The page waits, and every page behind it
full                                        waits too. No page is skipped.
Return on port ``n`` while channel ``n``    The return is accepted and retires as usual.
is paused
``CONTROL.PAUSE`` and ``CHANNEL_PAUSE``     No page is issued. The channels that are not
both set                                    paused drain their queues.
==========================================  ===============================================

4.4 Latency
-----------

A single return on an idle block raises ``cpl_valid`` five cycles after
the edge that accepted it, when it completes its command. The latency
without contention is at most nine cycles.

5 Registers
===========

5.1 Access rules
----------------

The register file is reached over AXI4-Lite with 32-bit words. One read
and one write may be in progress at once. Byte strobes apply to writable
fields. A response is OKAY (0b00) or SLVERR (0b10). SLVERR is returned for
an address that is not in the map, an address that is not a multiple of
four, a write to a read-only register, and an access that a core reset
catches (section 6.2). A read that returns SLVERR
returns zero data. Reserved bits read as zero.

5.2 Register map
----------------

The table lists the registers. Counters count in the core domain, wrap at
2^32 and are cleared only by a core reset.

=======  ===============  ======  ===========  ============================================
Offset   Name             Access  Reset        Fields
=======  ===============  ======  ===========  ============================================
0x000    ID               RO      0x57435341   block identifier
0x004    CONTROL          RW      0x00000000   bit 0 PAUSE: no page is issued while set;
                                               bits 15:8 CHANNEL_PAUSE: bit 8+n pauses
                                               channel n (section 5.3)
0x008    STATUS           RO      0x00000003   bit 0 SWEEP: counter clear after reset runs;
                                               bit 1 IDLE: no descriptor or extent held,
                                               no tag busy (section 4.1) and no
                                               sub-operation busy
0x00C    ERROR            RW1C    0x00000000   bit 0 SPURIOUS, bit 1 EXT_TAG, bit 2 LENGTH,
                                               bit 3 CPL_ERROR from release 2.2
                                               (section 5.4)
0x010    SPURIOUS_INFO    RO      0x00000000   first return dropped since ERROR.SPURIOUS
                                               was last clear: bits 9:0 subop_id,
                                               13:10 generation, 16:14 port on which
                                               the return came, bit 31 valid
0x020    ISSUED           RO      0x00000000   page operations issued
0x024    RETIRED          RO      0x00000000   returns retired
0x028    SPURIOUS_COUNT   RO      0x00000000   returns dropped
0x02C    COMPLETED        RO      0x00000000   completions accepted on ``cpl_``
=======  ===============  ======  ===========  ============================================

``ERROR.LENGTH`` is set when a command exceeds 65,536 pages. Clearing
``ERROR.SPURIOUS`` also clears ``SPURIOUS_INFO``, which then captures the
next dropped return. A completion that waits at ``cpl_`` keeps its tag
busy, so ``STATUS.IDLE`` reads 0 until the completion is accepted.

A write to ``ERROR`` with ``s_axil_wstrb[0]`` high clears each bit whose
``s_axil_wdata`` bit is 1. A bit written with 0, or with ``s_axil_wstrb[0]``
low, keeps its value. The clear takes place at the core clock edge one
cycle before the edge at which ``s_axil_bvalid`` rises for the write.

A read returns the register as it stands after the core clock edge three
cycles before the edge at which ``s_axil_rvalid`` rises for the read. With
``s_axil_aclk`` rising at every second rising edge of ``clk`` (section
2.2), this and the timing of the clear hold for every read and write that
no reset meets.

A write to ``CONTROL`` sets ``PAUSE`` from ``s_axil_wdata[0]`` when
``s_axil_wstrb[0]`` is high, and ``CHANNEL_PAUSE`` from
``s_axil_wdata[15:8]`` when ``s_axil_wstrb[1]`` is high. A field whose
strobe is low keeps its value. Both fields are written at the same core
clock edge. A read returns ``{16'b0, CHANNEL_PAUSE, 7'b0, PAUSE}``.

5.3 Channel pause
-----------------

``CHANNEL_PAUSE`` is new in release 1.2. It stops one channel from
presenting page operations, so that its sequencer can be quiesced without
stopping the others. The pause holds operations back without reordering
them. Each channel keeps its order, and no operation is lost or presented
twice.

Let E be the rising edge of ``clk`` at which ``s_axil_bvalid`` rises for
the write that sets bit 8+n. ``chan_valid[n]`` can still rise at E, and a
transfer at E can still be followed by the next operation at E. From the
edge after E, while the bit stays set, channel ``n`` presents no new
operation. ``chan_valid[n]`` does not rise, and a transfer at E+1 or later
leaves ``chan_valid[n]`` low after that edge. An operation that is
presented at E or before stays presented with its data unchanged until it
is accepted, as on any valid/ready port. This timing holds with
``s_axil_aclk`` rising at every second rising edge of ``clk``
(section 2.2). The register itself takes the new value one core cycle
before E.

When a later write clears the bit, with ``s_axil_bvalid`` rising at edge
E', ``chan_valid[n]`` can rise again from edge E'+1 on, and the channel
resumes in queue order.

While channel ``n`` is paused, the walker keeps issuing to the other
channels. The paused queue fills to its 32 entries, and issue then stalls
at the next operation for channel ``n`` as at any full queue. The
operations behind it wait too, so the other channels drain their queues
and then receive nothing until channel ``n`` resumes. Returns on port
``n`` are still accepted, merged and retired, and completions are still
posted. A command with pages in the paused queue completes after the
channel has resumed and those pages have returned.

The two pause fields act on different stages, as the table shows.

==============  ===============  =====================================================
PAUSE           CHANNEL_PAUSE    Effect
==============  ===============  =====================================================
0               0                normal operation
1               0                no page is issued, every channel drains its queue
0               bit n set        channel n presents nothing, issue goes on until it
                                 reaches a page for channel n with its queue full
1               bit n set        no page is issued, the channels that are not paused
                                 drain their queues
==============  ===============  =====================================================

``CHANNEL_PAUSE`` is in the core clock domain. A core reset clears it
together with ``PAUSE``. An operation that is presented when the core
reset comes is dropped with the rest of the queue, and ``chan_valid[n]``
falls as section 6.1 gives for every port. After the release no channel is
paused. An AXI reset alone leaves ``CHANNEL_PAUSE`` unchanged, and a paused
channel stays paused through it. A write whose data the core had taken
before an AXI reset has taken effect without a response, so its edge E is
not seen at the port. A read of ``CONTROL`` shows whether it did.

5.4 Completion error flag
-------------------------

``ERROR.CPL_ERROR`` is new in release 2.2. In release 2.1 and earlier, bit
3 of ``ERROR`` is reserved and reads as zero. The flag tells software that
at least one completion reported an error since the flag was last cleared,
without reading every completion.

The flag is set at the core clock edge at which a completion whose
``code`` field (``cpl_data[15:8]``) is not zero is accepted on ``cpl_``,
that is at which ``cpl_valid`` and ``cpl_ready`` are both high. A
completion with ``code`` zero leaves it unchanged. It is cleared as every
``ERROR`` bit is, by a write with ``s_axil_wdata[3]`` at 1 and
``s_axil_wstrb[0]`` high. The table gives the outcome in each case that
verification must check.

=============================================  ===========================================
Case                                           Outcome
=============================================  ===========================================
Completion with non-zero ``code`` accepted     Set after edge A. A read whose
at edge A                                      ``s_axil_rvalid`` rises at edge A+3 or
                                               later returns bit 3 as 1; one whose
                                               ``s_axil_rvalid`` rises at A+2 or earlier
                                               returns the value from before A.
Completion with ``code`` zero accepted         No change.
``cpl_valid`` high with ``cpl_ready`` low      No change, whatever the ``code``.
Write of 1 to bit 3, ``s_axil_wstrb[0]``       Cleared at the core edge before the edge at
high                                           which ``s_axil_bvalid`` rises.
Write of 0 to bit 3, or with                   No change. The write clears the other bits
``s_axil_wstrb[0]`` low                        as their data and strobe give.
Set and clear at the same core edge            The bit stays set, as for every ``ERROR``
                                               bit (section 4.3).
Core reset                                     Cleared while the core is in reset, with the
                                               other ``ERROR`` bits. A read that the AXI
                                               readies accept after the reset returns 0
                                               until a completion sets the flag again.
AXI reset alone                                No change. A completion accepted while the
                                               AXI side is in reset still sets the flag,
                                               and the first read after the reset
                                               returns it.
=============================================  ===========================================

No completion is accepted from the fourth edge of a core reset until the
sweep has ended, because ``cpl_valid`` is low meanwhile (section 6.1). The
flag does not change the completion, the counters or any other register,
and the ports, latency and throughput are those of release 2.1.

6 Resets
========

``rst_n`` must stay low for at least three ``clk`` cycles, and
``s_axil_aresetn`` for at least four ``s_axil_aclk`` cycles. The port
registers can still transfer at the first edges of a reset (sections 6.1
and 6.2), so the sequencers, the FTL lookup block and the AXI master,
which share these resets, must still be in reset at those edges.

6.1 Core reset
--------------

``rst_n`` enters through a two-flop synchroniser with asynchronous
assertion, followed by two more flops, so the block sees its assertion and
release at core clock edges. The core reset is staged. The port handshake
registers (every ``ready`` and ``valid`` output, the AXI readies too)
enter reset first and leave it last. The rest of the core enters reset two
cycles after them and leaves it two cycles before them.

Counting the first core edge that sees ``rst_n`` low as one,
``cmd_ready``, ``ext_ready`` and ``rtn_ready`` may still be high at the
first three edges, and so may ``chan_valid`` and ``cpl_valid``. A transfer
into the block at one of those edges is discarded by the reset, and a page
operation or completion taken from the block there is one from before the
reset. From the fourth edge no core port shows ``ready`` or ``valid``.

A core reset empties every queue, frees every sub-operation and tag,
drops every command in progress, restarts allocation at identifier 0 with
generation 0, and clears the control register and the counters. After its
release the block clears the counter banks in a 64-cycle sweep. No core
port accepts a transfer until the sweep ends, and ``STATUS.SWEEP`` is set
meanwhile. Counting the first core edge that sees ``rst_n`` high as one,
``cmd_ready``, ``ext_ready`` and ``rtn_ready`` are high after the 72nd
edge, or after the 73rd where the rise falls in the synchroniser's
sampling window.

The sequencers and the FTL lookup block share the core reset. They must
drop every page operation, return and extent from before the reset. A
return from before the reset could otherwise match a new sub-operation
with the same identifier and generation.

6.2 AXI reset
-------------

``s_axil_aresetn`` enters through its own synchroniser and two flops in
the ``s_axil_aclk`` domain. It resets only the AXI4-Lite handshake and
response registers. Counting the first ``s_axil_aclk`` edge that sees
``s_axil_aresetn`` low as one, the AXI readies may still be high at the
first three edges, and an access taken there is abandoned.
``s_axil_bvalid`` and ``s_axil_rvalid`` may still be high at the first
four. An access in progress is abandoned as well, and no response is given
after the fourth edge. A write whose data the core had taken has taken
effect, and the core can still take the data of a write taken at the
first two edges. The command path keeps running, and the registers keep
their values.

While the core is in reset, the AXI readies are low. Counting core edges
as in section 6.1, they fall at edge 3 or 4, whichever is an
``s_axil_aclk`` edge, still before the rest of the core enters reset.
They rise again at edge 9 or 10 after the release, whichever is an
``s_axil_aclk`` edge, so the register file can be read during the sweep.
A response that has not risen by the second edge of the reset is SLVERR,
and a read then returns zero. A write whose address or data alone was
taken before the AXI readies fall is answered SLVERR, with no effect, once
its other half is taken.

6.3 First access after a reset
------------------------------

A transfer offered in the first cycle after a reset is released waits for
``ready`` and is then taken normally. After a core reset, a transfer on a
core port is taken when the sweep ends, and an AXI access when the AXI
readies rise (section 6.2). After an AXI reset alone the AXI readies are
high after the seventh ``s_axil_aclk`` edge after ``s_axil_aresetn`` rises,
counting the first edge that sees it high as one, so the first access is
taken at the eighth.
