.. ===========================================================================
.. worst_paths.rst
.. Worst setup and hold paths of the signed-off layout
.. ===========================================================================

===========================
Worst paths of the sign-off
===========================

The signed-off layout (run C-F1, judged by sign-off run C-S3) was timed
again by ``make worst-paths``, which runs ``scripts/worst_paths.tcl`` in
OpenROAD's timer in one session for each corner. Each session reads the
final DEF, the Liberty of its corner, the parasitics that sign-off
extracted in run C-S3, and the functional SDC with the clock tree built and
the clocks propagated. The worst slacks equal those of sign-off, as the
table shows.

===================  ==========  ==========
Figure, func mode    This run    C-S3
===================  ==========  ==========
Setup at SS          +32.6 ps    +32.6 ps
Hold at SS           +29.8 ps    +29.8 ps
Setup at FF          +270.4 ps   +270.4 ps
Hold at FF           +9.7 ps     +9.7 ps
===================  ==========  ==========

Paths are grouped into families by the unit in which they start and the
unit in which they end, and the tables give the worst path of each family.
Data delay counts from the launching clock pin, with the clock-to-output
delay, or from the input port. Skew is the capture clock latency with the
reconvergence pessimism given back, less the launch latency, so a negative
skew costs setup and a positive one costs hold. For an input port the
launch latency is that of the register whose arrival the SDC takes as the
mean. Units are the RTL instances of the registers and macros at the two
ends, shortened to the module and index (``return_port[6]`` for
``g_return_port[6].u_return_port``). Most cells between them carry the
numbered names of synthesis and repair, which name no unit.

1 Setup at SS
=============

Five endpoints lie within 5 ps of the worst and 33 within 20 ps. The table
gives the worst path of each of the first eight families, in ps.

======  ===========================================  ==============================================  =====  ====  =====
Slack   From                                         To                                              Data   Wire  Skew
======  ===========================================  ==============================================  =====  ====  =====
+32.6   ``rtn_data[200]``                            ``return_port[6]`` ``count_q[3]``                 413    14  -44.3
+36.5   CB2 ``rdata_out[0]``                         CB2 ``wdata_in[16]``                              978     4   -8.3
+42.7   ``subop_bank[0]`` ``alloc_id[7]``            ``subop_bank[0]`` ``alloc_id[0]``               1,010    11   -6.0
+43.7   ``return_xbar`` ``older_q[54]``              ``counter_bank[3]`` ``decrement_q[0]``            971     9  -26.7
+53.9   CB2 ``rdata_out[2]``                         ``completion_queue`` ``g_queue[2].count_q[2]``    951    10  -38.3
+76.4   ``issue_stage`` ``u_page_skid.out_data[0]``  ``channel_queues`` ``count[0][5]``                954    16  -15.0
+95.1   ``winch_csa`` ``retired_count[0]``           ``csr_axil`` ``count_retired[31]``                918     9  -30.5
+104.6  ``subop_bank[3]`` ``alloc_id[0]``            QM0 ``wdata_in[12]``                              885    32  -33.2
======  ===========================================  ==============================================  =====  ====  =====

The counter update loop of CB2 reads as follows in
``build/worst_paths/SS/setup_families.rpt`` (lines picked from the report).

::

                    29.0    4.2  325.0 ^ g_counter_bank[2].u_counter_bank.u_counter.u_macro/rclk (fakeregfile_64x64)
         1    3.3    8.2  239.8  564.8 v g_counter_bank[2].u_counter_bank.u_counter.u_macro/rdata_out[0] (fakeregfile_64x64)
         3    3.4  163.0  148.6  766.6 v _051255_/SN (FAx1_ASAP7_75t_R)
         1    5.8   51.0   50.8 1302.1 ^ _051968_/Y (AND2x2_ASAP7_75t_R)
                    29.2    4.0 1394.3 ^ g_counter_bank[2].u_counter_bank.u_counter.u_macro/wclk (fakeregfile_64x64)
                           33.4 1394.7   clock reconvergence pessimism
                          -55.0 1339.7   library setup time
                                  36.5   slack (MET)

Return port count (+32.6 ps). Four of the five worst endpoints are the skid
counts of return ports 6, 3, 2 and 1, reached from the bank bits of the
returned identifier (bits 9:8 of each return). The field check gates
``store``, which feeds the count update, and synthesis built that update as
a ripple of four RVT full adders (220 ps of the 413 ps). The port, its
buffer and the skid sit together under the north edge, so wire is 3% of the
path. The port budget leaves 523 ps inside the block, and the skew takes 44
ps of it, because the input delay counts from the late mean arrival while
the count register is timed early, and no pessimism is given back between
an input delay and a register. SLVT adders, or the count registers clocked
a little later within the window that sign-off allows port registers around
the mean, would move this path.

Counter update loop (+36.5 ps). This is the one-cycle loop of the
specification (section 6.3), from the read data of CB2 through the forward
select, the count adder and the zero test to its write data. The macro's
clock-to-output of 239.8 ps and setup of 55 ps come from its typical view
with the 10% derate, which leaves 775 ps for the logic, and the logic takes
738 ps. The update logic sits at the pin edge in channel B, and wire is 4
ps. One full adder (``_051255_``, FAx1 RVT) drives three loads from its sum
output and takes 148.6 ps. CB0 has the same structure and meets by 50.8 ps,
while synthesis built the same stage of CB1 and CB3 from AO and majority
gates, which meet by 136.5 and 146.6 ps. A buffer on that sum output, or an
SLVT adder, would recover most of the 110 ps between the banks. The write
clock of CB2 arrives 8.3 ps before its read clock, OCV included, and a
later write clock would add the same, against the 25.8 ps of hold at FF on
the paths into CB2.

Free identifier search (+42.7 ps). The search of sub-operation bank 0
(specification, section 4.1) passes 24 cells in 1,010 ps, which is all cell
delay. Hold repair put a delay cell (``hold6533``, HB1xp67, 42.1 ps) on the
stem of ``alloc_id[7]``, ahead of all of its loads, so the search pays for
the load that needed it. On that load's branch alone the cell would give
this path up to 42 ps. Which load needed it was not traced.

Crossbar to counter bank (+43.7 ps). A lane entry register of
``return_xbar`` (``older_q[54]``, SDFHx1) drives eight loads and takes
126.8 ps from its clock. The selection among four lanes of six entries
follows, with a grant (OR2x6) to 26 loads, and then the merge into the
decrement of counter bank 3. The capture register is clocked through a
clock gate, and its skew of -26.7 ps is the OCV on the clock branches that
the two registers do not share. A stronger flop or a buffer on the entry
register would give about 50 ps.

Long wires. The read of CB2 into the completion queue (+53.9 ps) runs 96 um
with 9.6 ps of wire. The longest of these paths, from sub-operation bank 3
to the write data of QM0, crosses 163 um of the strip with 31.8 ps of wire,
4% of its delay, and meets by 104.6 ps. Repair buffered the long nets, and
the length of the strip limits none of the worst paths.

2 Hold at FF
============

26 endpoints lie within 2 ps of the worst, 1,874 within 10 ps and 9,226
within 20 ps. Hold repair in the route stage stops at a margin of 10 ps, so
the endpoints pile up against it, and the worst figure is that margin less
the difference between the flow's extraction and sign-off's. The table
gives the worst path of each of the first seven families, in ps.

=====  ============================================  ========================================  ====  ====  =====
Slack  From                                          To                                        Data  Wire  Skew
=====  ============================================  ========================================  ====  ====  =====
+9.7   ``s_axil_awaddr[8]``                          ``csr_axil`` ``write_address[8]``           30     4  +11.4
+10.6  ``channel_queues`` ``spare[4][4]``            ``channel_queues`` ``spare[4][10]``, SI     35     0  +12.2
+15.9  ``rtn_data[169]``                             ``return_port[5]`` ``spurious_id[9]``       46     5  +21.4
+17.5  ``chan_ready[6]``                             ``channel_queues`` ``chan_valid[6]``        56     5  +26.0
+17.8  ``issue_stage`` ``u_page_skid.out_data[52]``  SB1 ``wd_in[20]``                          103    30  +22.7
+17.8  ``reset_stage`` ``u_axil_sync.stage[0]``      ``reset_stage`` ``u_axil_sync.stage[1]``    41     0   +3.6
+21.7  ``subop_bank[2]`` ``alloc_id[7]``             SB2 ``addr_in[7]``                         100    10  +15.4
=====  ============================================  ========================================  ====  ====  =====

The worst hold path reads as follows in
``build/worst_paths/FF/hold_families.rpt`` (lines picked from the report).

::

                     9.2    0.2   97.2 ^ u_csr_axil.read_slverr$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                            0.0   97.2 v input external delay
         1    0.5    7.3   14.1  115.1 v hold6876/Y (HB1xp67_ASAP7_75t_R)
         1    0.6    4.9   12.2  127.4 v input5384/Y (BUFx2_ASAP7_75t_R)
         1    1.4   10.8   12.4   92.5 ^ clockgate$_4/GCLK (ICGx1_ASAP7_75t_R)
                     7.2    0.2  108.6 ^ u_csr_axil.write_address[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                            8.0  116.6   clock uncertainty
                            1.2  117.7   library hold time
                                   9.7   slack (MET)

AXI4-Lite address inputs (+9.7 ps). The minimum input delay is 0 from the
mean arrival, and the address registers are clocked through a clock gate,
11.4 ps after the register that the SDC takes as the mean. Repair put one
delay cell of 14.1 ps ahead of the port buffer and stopped at its margin.
One more delay cell would add about 14 ps, against a setup budget of 1,110
ps on these inputs.

Scan chain links (+10.6 ps). The SI pin of a scan flop keeps its hold check
in the func mode. Chain neighbours in ``channel_queues`` are clocked
through different clock gates, the capture flop 12.2 ps after the launch
flop, and the link from QN to SI has no cell. A delay cell on such links
costs only area, since shift runs at 100 MHz, and stitching neighbours
under one clock gate would remove the skew.

Macro inputs. The worst hold path into each of the ten macros at FF meets
by 17.8 ps (SB1, from the issue stage across 67 um) to 29.6 ps (CB1), so
the macro pins do not set the worst hold.

3 Not looked at
===============

Only the func mode at SS and FF was reported, and the shift mode and the TT
corner were not run. The recovery, removal and clock gating checks are
inside the worst slacks above but were not listed apart. Paths beyond the
first eight families, and the units of the numbered cells inside a path,
were not traced. None of the changes named above was tried, since the
layout is signed off and the RTL frozen, so their gains are estimates.
Timing through a macro rests on its typical-only view and is an estimate.
The sequential Liberty is the platform's own, where sign-off reads its own
copy of it, and the worst slacks agree.
