.. ===========================================================================
.. worst_paths.rst
.. Worst setup and hold paths of the released layouts
.. ===========================================================================

===========
Worst paths
===========

1 Release 3.0 at 1.0 GHz
========================

Release 3.0's layout (run J-L1) was timed in run J-W1 by ``make
worst-paths`` on the parasitics that sign-off extracted from it in run
J-Q1, with the 1.0 GHz functional SDC. The worst slacks equal those of the
record run J-S2: +103.4 ps setup and +32.0 ps hold at SS, +268.6 ps setup
and +10.0 ps hold at FF.

1.1 Setup at SS
---------------

Five endpoints lie within 2 ps of the worst, 31 within 10 ps and 157
within 20 ps. The table gives the worst path of each of the first eight
families, in ps, with the x of both ends in um.

======  ======================================  ==========================================  =====  ====  =====  ===========
Slack   From                                    To                                          Data   Wire  Skew   x
======  ======================================  ==========================================  =====  ====  =====  ===========
+103.4  CB3 ``rdata_out[0]``                    CB3 ``wdata_in[15]``                          800     3   -8.4  172 to 172
+103.5  ``return_xbar`` ``wide_take_q[16]``     CB1 ``wdata_in[35]``                          777    18  -31.2  195 to 138
+105.2  ``rtn_data[232]``                       ``return_port[7]`` ``count_q[3]``             303    17  -38.2  283 to 258
+106.0  ``subop_bank[1]`` ``alloc_id[7]``       ``subop_bank[1]`` ``alloc_id[2]``             833     8  -11.4  51 to 49
+112.8  ``return_xbar`` ``failing_q[9]``        ``completion_queue`` ``entry_q[79]``          794    12  -32.7  174 to 129
+115.1  ``cpl_ready``                           ``csr_axil`` ``error[3]``                     344    18  -40.0  0 to 22
+116.1  ``channel_queues`` ``read_channel[1]``  ``channel_queues`` ``chan_space[2]``           797     8  -22.9  59 to 64
+119.8  ``cpl_ready``                           ``completion_queue`` ``count_q[2]``           327    30  -38.7  0 to 116
======  ======================================  ==========================================  =====  ====  =====  ===========

The counter update loop still leads, and the wide merge of the return
crossbar follows it by 0.1 ps: its path runs from the registered take
through a half's select, three levels of comparisons and the comparison
with the entry read into the macro's write data, across 57 um. The
narrow merge of a counter bank reaches the completion queue at +112.8 ps.
The completion error flag, now in the RTL, takes ``cpl_ready`` at
+115.1 ps. Timing through a macro rests on its typical-only view and is
an estimate.

1.2 Hold at FF
--------------

Four endpoints lie within 2 ps of the worst and 34 within 10 ps. The table
gives the worst path of each of the first six families.

======  ============================================  ============================================  =====  =====
Slack   From                                          To                                            Data   Skew
======  ============================================  ============================================  =====  =====
+10.0   ``range_walker`` ``kind[1]``                  ``subop_bank[1]`` ``generation_q[942]`` SI      35     9.4
+13.7   ``s_axil_araddr[3]``                          ``csr_axil`` ``read_address[3]``                38    15.4
+16.0   ``issue_stage`` ``out_data[54]``              SB1 ``wd_in[22]``                               95    16.4
+17.7   ``chan_ready[6]``                             ``channel_queues`` ``spare_valid[6]``           53    20.3
+17.9   ``rtn_data[174]``                             ``return_port[5]`` ``entry_q[12]``              41    17.1
+18.7   ``subop_bank[1]`` ``pending_id_q[2]``         ``subop_bank[1]`` ``spurious_id[2]``            38    11.0
======  ============================================  ============================================  =====  =====

The worst hold path is again a scan link at the flow's 10 ps repair
margin.

1.3 Clock arrivals
------------------

At SS the 11,146 ``clk`` registers are clocked 241.3 to 258.0 ps after the
edge (mean 247.1 ps, spread 16.7 ps), with the port registers within
10.9 ps of the mean, and the 91 ``s_axil_aclk`` registers 205.4 to
214.0 ps (mean 212.1 ps). The macro clock pins arrive 2.1 ps before to
8.5 ps after the mean.

2 Release 2.1 at 1.0 GHz
========================

Release 2.1's layout (run H-L6) was timed again in run H-W1 by ``make
worst-paths`` on the parasitics that sign-off extracted from it in run
H-S2, with the 1.0 GHz functional SDC. The worst slacks equal those of
H-S2's slack check: +88.5 ps setup and +25.1 ps hold at SS, +256.8 ps
setup and +9.5 ps hold at FF.

2.1 Setup at SS
---------------

One endpoint lies within 2 ps of the worst, eight within 10 ps and 28
within 20 ps. The table gives the worst path of each of the first eight
families, in ps, with the x of both ends in um.

======  ======================================  ==========================================  =====  ====  =====  ===========
Slack   From                                    To                                          Data   Wire  Skew   x
======  ======================================  ==========================================  =====  ====  =====  ===========
+88.5   CB0 ``rdata_out[1]``                    CB0 ``wdata_in[16]``                          798     5  -25.6  119 to 119
+96.6   ``rtn_data[54]``                        ``return_port[1]`` ``count_q[3]``             298    18  -40.4  70 to 94
+97.5   ``chan_ready[7]``                       ``channel_queues`` ``chan_valid[7]``          315    10  -37.1  256 to 255
+97.5   ``return_xbar`` ``older_q[87]``         ``counter_bank[3]`` ``fail_q[10]``            803    11  -28.3  182 to 162
+97.9   ``subop_bank[2]`` ``alloc_id[4]``       ``subop_bank[2]`` ``alloc_id[2]``             853     9   -0.5  222 to 219
+113.0  ``csr_axil`` ``read_address[2]``        ``csr_axil`` ``read_error``                   827     2  -36.1  23 to 31
+115.5  ``spurious_count[1]``                   ``csr_axil`` ``count_spurious[31]``           794    17  -26.7  108 to 34
+120.5  ``cpl_ready``                           ``completion_queue`` ``count_q[2]``           339    28  -38.5  0 to 123
======  ======================================  ==========================================  =====  ====  =====  ===========

The counter update loop of CB0 (read, merge, decrement, write in one
cycle) now leads, with the return port count 8 ps behind. Every family
gained 20 to 30 ps on release 2.0, because the global-route repair now
aims at 70 ps (``runs/spare_layout_2_1.rst``, section 2). No path of the
table runs through a spare cell.

2.2 Hold at FF
--------------

Fifteen endpoints lie within 2 ps of the worst and 309 within 5 ps, most
of them scan links that hold repair left at its 10 ps margin. The table
gives the worst path of each of the first six families.

======  ======================================  ==========================================  =====  =====
Slack   From                                    To                                          Data   Skew
======  ======================================  ==========================================  =====  =====
+9.5    ``channel_queues`` ``spare[5][16]``     ``channel_queues`` ``spare[5][13]`` SI        35    13.0
+10.0   ``s_axil_wdata[0]``                     ``csr_axil`` ``write_data[0]``                31    13.6
+13.5   ``issue_stage`` ``out_data[0]``         QM0 ``waddr_in[6]``                           89    12.3
+16.5   ``rtn_data[9]``                         ``return_port[0]`` ``spurious_id[9]``         39    12.9
+18.7   ``ext_data[30]``                        ``cmd_intake`` ``spare_data[30]``             43    16.2
+19.6   ``issue_stage`` ``out_data[63]``        SB1 ``wd_in[7]``                             101    18.3
======  ======================================  ==========================================  =====  =====

The worst hold path is a scan link between two flops of the channel
queues' spare register (an RTL register, not a spare cell), at the flow's
10 ps hold margin less the extraction difference. Release 2.0's worst was
+11.0 ps on a scan link inside a return port.

2.3 Clock arrivals
------------------

At SS the 11,090 ``clk`` registers, the 44 spare flops among them, are
clocked 252.7 to 272.9 ps after the edge (mean 259.4 ps, spread 20.1 ps),
and the 90 ``s_axil_aclk`` registers 183.0 to 187.1 ps (mean 185.4 ps).
The macro clock pins arrive 1.4 ps before to 11.7 ps after the mean.

3 Release 2.0 at 1.0 GHz
========================

Release 2.0's layout (run G-P3, which run G-S5 rebuilt byte for byte and
signed off) was timed again in run G-W1 by ``make worst-paths``, on the
parasitics that sign-off extracted from it in run G-S2 and the 1.0 GHz
functional SDC. ``scripts/worst_paths.tcl`` runs one session a corner, as
for release 1.1 (section 3). The worst slacks equal those of the reports
of runs G-S1 and G-S5: +65.1 ps setup and +34.6 ps hold at SS, +251.5 ps
setup and +11.0 ps hold at FF.

3.1 Setup at SS
---------------

One endpoint lies within 10 ps of the worst and two within 20 ps. The
table gives the worst path of each of the first eight families, in ps,
with the x of both ends in um.

======  ===================================  ==========================================  =====  ====  =====  ===========
Slack   From                                 To                                          Data   Wire  Skew   x
======  ===================================  ==========================================  =====  ====  =====  ===========
+65.1   ``rtn_data[41]``                     ``return_port[1]`` ``count_q[3]``             331    18  -37.5  65 to 94
+87.2   ``subop_bank[1]`` ``alloc_id[6]``    ``subop_bank[1]`` ``alloc_id[2]``             854    12  -10.2  61 to 59
+93.6   CB3 ``rdata_out[0]``                 CB3 ``wdata_in[16]``                          810     4   -8.8  172 to 172
+93.7   ``csr_axil`` ``write_address[10]``   ``csr_axil`` ``channel_pause[4]``             849    10  -37.7  9 to 36
+94.0   ``channel_queues`` ``read_channel``  ``channel_queues`` ``count[2][5]``            834     2   -8.8  57 to 64
+99.8   ``return_xbar`` ``route_q[57]``      ``counter_bank[1]`` ``last_offset_q[11]``     795    22  -35.0  183 to 168
+110.5  ``chan_ready[2]``                    clock gate enable                             201    13  -86.1  74 to 94
+112.3  ``cpl_ready``                        ``completion_queue`` ``count_q[2]``           334    27  -40.2  0 to 121
======  ===================================  ==========================================  =====  ====  =====  ===========

Return port count (+65.1 ps). The limit is still the skid count of a
return port, from the return data through the field check and a ripple of
four full adders, now on return port 1 under the north edge. The 500 ps
budget leaves 467 ps inside at 1.0 GHz against 523 ps at 900 MHz, and the
path is 331 ps against 422 ps in release 1.1: the input buffer, the OR
tree of the field check and the gate after the adders are SLVT, and the
adders LVT. The skew of -37.5 ps is the cost of timing the port against
the late mean arrival, as before.

Free identifier search (+87.2 ps) and the counter update loop (+93.6 ps)
follow. The loop of CB3 keeps 569.7 ps of its 672 ps for logic and wire
at 1.0 GHz. The new family of the channel pause, a ``CONTROL`` write into
the pause bits inside ``csr_axil`` at the west end, is at +93.7 ps. The
issue write into QM0, the failing family of the 1.0 GHz study, is not
among the first eight after the placement repair (``timing_study_1ghz.rst``).

3.2 Hold at FF
--------------

86 endpoints lie within 2 ps of the worst, 669 within 5 ps and 2,712
within 10 ps. Hold repair stops at a margin of 10 ps, so the endpoints
pile up against it. The table gives the worst path of each of the first
eight families, in ps.

=====  ============================================  =============================================  ====  ====  =====
Slack  From                                          To                                             Data  Wire  Skew
=====  ============================================  =============================================  ====  ====  =====
+11.0  ``return_port[4]`` ``entry_q[4]`` of entry 3  ``return_port[4]`` entry 2, SI                   36     0  +10.9
+11.4  ``issue_stage`` ``out_data[48]``              SB1 ``wd_in[16]``                                94    36  +19.5
+12.0  ``rtn_data[207]``                             ``return_port[6]`` ``entry_q[13]``               43     6  +19.6
+14.6  ``chan_ready[6]``                             ``channel_queues`` ``chan_valid[6]``             50     5  +22.0
+15.3  ``s_axil_wdata[2]``                           ``csr_axil`` ``write_data[2]``                   35     4  +11.2
+20.0  ``subop_bank[1]`` ``pending_port_q``          ``subop_bank[1]`` ``spurious_channel[0]``        42     0  +13.2
+20.7  ``reset_stage`` core synchroniser stage 0     core synchroniser stage 1                        43     0   +0.4
+33.4  ``csr_axil`` ``read_data[27]``                ``csr_axil`` ``s_axil_rdata[27]``                59     0  +22.9
=====  ============================================  =============================================  ====  ====  =====

Scan chain link (+11.0 ps). The worst hold path is, as in release 1.1, a
scan link with no cell between the QN of one skid entry and the SI of its
chain neighbour, 1 um apart, whose capture flop is clocked 10.9 ps after
the launch flop. It is there because the flow repairs hold to a margin of
10 ps at FF and such links are the shortest paths of the block, so the
repair stops at them. Shift runs at 100 MHz, so a delay cell on such a
link would cost only area.

The hold of the macro inputs is nearest the worst at SB1, whose table
write data from the issue stage's skid crosses 65 um with 36 ps of wire
(+11.4 ps). The AXI write data port that set release 1.2's worst hold
(+6.6 ps at FF) is at +15.3 ps on the new clock tree.

3.3 Against release 1.1
-----------------------

The table compares the families with release 1.1's analysis (section 3,
run E-W1 on the parasitics of run E-S2 at 900 MHz), in ps.

=================================================  ===========  ============
Family                                             1.1 (E-W1)   2.0 (G-W1)
                                                   900 MHz      1.0 GHz
=================================================  ===========  ============
setup, return port skid count                      +25.4        +65.1
setup, counter update loop                         +36.5        +93.6
setup, free identifier search                      +62.2        +87.2
setup, crossbar to counter bank                    +59.9        +99.8
setup, ``cpl_ready`` into the completion queue     +57.2        +112.3
hold, scan chain links                             +10.9        +11.0
hold, AXI4-Lite inputs                             +14.2        +15.3
hold, endpoints within 10 ps of the worst          2,302        2,712
=================================================  ===========  ============

At a period 111 ps shorter every setup family gained 25 to 57 ps, from
synthesis at 1.0 GHz, the setup repair at placement and the SLVT cells of
the repair (8.4% of the cells against 1.4%). Hold is as before, at the
flow's margin.

3.4 Not looked at
-----------------

Only the ``func`` mode of the 1.0 GHz grade at SS and FF was reported
here. The 900 MHz grade, the ``shift`` mode and the TT corner were timed
by sign-off (runs G-S3 and G-S5) and not traced. Paths beyond the first
eight families were not traced. Timing through a macro rests on its
typical-only view and is an estimate.

4 Release 1.1 at 900 MHz
========================

Release 1.1's layout (run E-L3, rebuilt and signed off by run E-S2) was
timed again in run E-W1 by ``make worst-paths``, with ``WORST_DIR`` and
``SIGNOFF_PARASITICS`` set to a folder of its own and to the parasitics
that sign-off extracted in run E-S2. ``scripts/worst_paths.tcl`` runs in
OpenROAD's timer, one session for each corner, on the final DEF, the
Liberty of the corner, that corner's SPEF and the functional SDC with the
clocks propagated. The worst slacks equal those of E-S2's ``report.json``,
as the table shows.

===================  ==========  ==========
Figure, func mode    E-W1        E-S2
===================  ==========  ==========
Setup at SS          +25.4 ps    +25.377 ps
Hold at SS           +28.4 ps    +28.393 ps
Setup at FF          +271.5 ps   +271.507 ps
Hold at FF           +10.9 ps    +10.92 ps
===================  ==========  ==========

Paths are grouped into families by the unit in which they start and the
unit in which they end. Data delay counts from the launching clock pin, or
from the input port. Skew is the capture clock latency with the
reconvergence pessimism given back, less the launch latency, so a negative
skew costs setup and a positive one costs hold. For an input port the
launch latency is that of the register that the SDC takes as the mean.
Units are shortened to the module and index (``return_port[5]`` for
``g_return_port[5].u_return_port``), and x is the position along the
291.6 um strip, from the west edge.

4.1 Setup at SS
---------------

One endpoint lies within 5 ps of the worst and three within 20 ps, against
five and 33 in release 1.0. The table gives the worst path of each of the
first eight families, in ps, with the x of both ends in um.

=====  ===================================  ==========================================  =====  ====  =====  ===========
Slack  From                                 To                                          Data   Wire  Skew   x
=====  ===================================  ==========================================  =====  ====  =====  ===========
+25.4  ``rtn_data[183]``                    ``return_port[5]`` ``count_q[3]``             422    13  -42.8  216 to 210
+36.5  CB2 ``rdata_out[1]``                 CB2 ``wdata_in[16]``                          980     5   -6.8  154 to 154
+52.2  ``winch_csa`` ``retired_count[0]``   ``csr_axil`` ``count_retired[31]``            956     9  -36.4  88 to 31
+57.2  ``cpl_ready``                        ``completion_queue`` ``count_q[2]``           441    32  -46.7  0 to 129
+59.9  ``return_xbar`` ``older_q[80]``      ``counter_bank[0]`` ``fail_q[10]``            960    15  -21.9  194 to 155
+62.2  ``subop_bank[2]`` ``alloc_id[5]``    ``subop_bank[2]`` ``alloc_id[2]``             982    10  -17.0  264 to 262
+78.5  ``channel_queues`` ``read_valid``    ``channel_queues`` ``chan_space[3]``          959     6   -8.4  62 to 68
+87.0  ``completion_queue`` ``tag_free``    ``csr_axil`` ``count_completed[31]``          920    12  -37.6  69 to 31
=====  ===================================  ==========================================  =====  ====  =====  ===========

Return port count (+25.4 ps). The limit is the same path as in release
1.0: the skid count of a return port, reached from the bank bits of the
returned identifier through the field check and a ripple of four full
adders (211 ps of the 422 ps). It is now return port 5, whose port,
buffer and skid lie together under the north edge near x 210 um, so wire
is 3% of the path. Six of the twelve worst setup endpoints are such counts
(ports 5, 7, 3, 4, 0 and 2). The skew of -42.8 ps is the cost of timing the
port against the late mean arrival and the count register early; it was
-44.3 ps in release 1.0. The path is 9 ps longer than there, from
placement alone, since the netlist is release 1.0's.

Counter update loop (+36.5 ps). The one-cycle loop of CB2, from its read
data through the count adder and the zero test to its write data, meets
by exactly the margin of release 1.0. The same RVT full adder drives three
loads from its sum output (135.5 ps), and the loop stays at the pin edge
of the macro with 5 ps of wire.

Event counters (+52.2 and +87.0 ps). The 32-bit ``retired`` and
``completed`` counts of ``csr_axil`` are incremented through an OR3 carry
chain. Their source registers in the top level and the completion queue
sit 57 and 38 um east of the CSR block near the west edge. The ``retired``
path lost 43 ps against release 1.0 (+95.1 ps), and the ``completed`` path
was not among the first eight there.

``cpl_ready`` into the completion queue (+57.2 ps) is the only family in
which the length of the strip shows: the port is on the west edge and the
queue's count register at x 129 um, and 32 ps of wire is 7% of the path.
The crossbar path into the counter banks (+59.9 ps) and the free
identifier search (+62.2 ps) gained 16 and 20 ps against release 1.0.

4.2 Hold at FF
--------------

59 endpoints lie within 2 ps of the worst, 2,302 within 10 ps and 10,525
within 20 ps. Hold repair stops at a margin of 10 ps, so the endpoints
pile up against it as in release 1.0. The table gives the worst path of
each of the first eight families, in ps.

=====  ============================================  =============================================  ====  ====  =====
Slack  From                                          To                                             Data  Wire  Skew
=====  ============================================  =============================================  ====  ====  =====
+10.9  ``subop_bank[2]`` ``alloc_id[5]``             ``subop_bank[2]`` ``count_id_q[7]``, SI          33     0  +10.3
+11.1  ``ext_data[38]``                              ``cmd_intake`` ``spare_data[38]``                44     5  +24.0
+12.9  ``chan_ready[3]``                             ``channel_queues`` ``chan_valid[3]``             45     6  +18.8
+14.2  ``s_axil_wdata[2]``                           ``csr_axil`` ``write_data[2]``                   40     4  +16.0
+14.7  ``rtn_data[168]``                             ``return_port[5]`` ``spurious_id[8]``            44     5  +21.2
+15.8  ``csr_axil`` ``read_data[19]``                ``csr_axil`` ``s_axil_rdata[19]``                58     0  +39.9
+16.4  ``cmd_valid``                                 ``cmd_intake`` ``spare_valid``                   50     5  +18.8
+19.4  ``subop_bank[3]`` ``pending_gen_q[3]``        ``subop_bank[3]`` ``spurious_gen[3]``            49     1  +22.2
=====  ============================================  =============================================  ====  ====  =====

Scan chain link (+10.9 ps). The SI pin of a scan flop keeps its hold check
in the ``func`` mode. In sub-operation bank 2 (x 264 um) the QN of
``alloc_id[5]`` feeds the SI of its chain neighbour with no cell between,
and the capture flop is clocked through a clock gate 10.3 ps after the
launch flop. Of the 33 ps of clock-to-output, the skew, the 8 ps of
uncertainty and the hold time leave 10.9 ps.
A delay cell on such a link costs only area, since shift runs at 100 MHz.

Port inputs (+11.1 to +16.4 ps). The minimum input delay is 0 from the
mean arrival, and the capture registers are clocked 16 to 24 ps after it.
Most of these paths hold one delay cell of repair ahead of the port
buffer. Release
1.0's worst hold path was of this kind (``s_axil_awaddr[8]``, +9.7 ps).

Macro inputs. The worst hold path into each of the ten macros at FF meets
by 19.4 ps (SB1, from the issue stage across 64 um) to 32.2 ps (SB3), so
the macro pins do not set the worst hold.

4.3 Against release 1.0
-----------------------

The table compares each family with release 1.0's analysis (run C-W1 on
the parasitics of run C-S3), in ps. A dash marks a family outside the
first eight of that release.

=================================================  ===========  ===========
Family                                             1.0 (C-W1)   1.1 (E-W1)
=================================================  ===========  ===========
setup, return port skid count                      +32.6        +25.4
setup, counter update loop (CB2)                   +36.5        +36.5
setup, free identifier search                      +42.7        +62.2
setup, crossbar to counter bank                    +43.7        +59.9
setup, CB2 read into the completion queue          +53.9        -
setup, ``retired`` counter into ``csr_axil``       +95.1        +52.2
setup, ``cpl_ready`` into the completion queue     -            +57.2
hold, AXI4-Lite inputs                             +9.7         +14.2
hold, scan chain links                             +10.6        +10.9
hold, endpoints within 10 ps of the worst          1,874        2,302
=================================================  ===========  ===========

Release 1.1 changed only the supply grid, and the netlist is release
1.0's. The worst setup path is the same kind of path, 7.2 ps worse, and the
other families moved by up to 43 ps with the placement. The denser M7
straps over the macro columns lengthened none of these paths by wire:
none of the eight worst setup paths has more than 7% of wire.

4.4 Not looked at
-----------------

Only the ``func`` mode at SS and FF was reported; the ``shift`` mode and
the TT corner were not run here, and sign-off's run E-S2 timed them. The
recovery, removal and clock gating checks are inside the worst slacks
above but were not listed apart. Paths beyond the first eight families
were not traced. No change named above was tried, since the release is
signed off and the RTL frozen. Timing through a macro rests on its
typical-only view and is an estimate.
