.. ===========================================================================
.. mutant_survivors.rst
.. Mutants that survive the testbench
.. ===========================================================================

==============================
Mutants that survive the bench
==============================

1 Mutant check
==============

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. A survivor gets
a better test wherever some sequence of port inputs makes an output differ.
The survivors that remain change no output, or change one only after more
cycles than the bench's 40 s allow.

2 Default draw
==============

With the bench of the first passing landing, the default draw left seven
survivors. Two of them could show at the ports and got better tests. The
table gives all seven.

=============================================  ========================================================
Survivor                                       Outcome
=============================================  ========================================================
search group constant in ``subop_bank``        caught: ``full`` now frees one identifier a bank at a
                                               time through every slot of every search group
failing-entry match in ``return_xbar``         caught: ``one_bank`` now merges failing pages of one
                                               tag across lanes with a status per lane
queue RAM read enable stuck at 1               cannot show: the read data is used only in the cycle
                                               after a real grant, when the enable was high anyway
register file ``read_data`` bit inverted       cannot show: the inverted bit also feeds its hold path,
                                               and the AXI side always loads it an even number of
                                               core edges after it is written
register file ``read_address`` bit inverted    cannot show: the same two-edge sampling cancels the
                                               inversion
counter sweep index bit inverted               cannot show: the sweep visits the 64 entries in another
                                               order and still clears all of them in the same cycles
counter request index loaded without an        cannot show: the index is read only after a cycle with
update                                         an update, when it was loaded anyway
=============================================  ========================================================

On the present bench the default draw leaves the last five of these, with
the same outcomes.

3 Seed 2
========

The seed 2 draw left four survivors. The table gives each with its
outcome.

===================================================  ========================================================
Survivor                                             Outcome
===================================================  ========================================================
reset of ``alloc_valid`` lost in sub-operation       caught by ``reuse``. The bank reloads ``alloc_valid``
bank 3 (``subop_bank.sv`` line 176)                  from its search while ``core_rst`` is high, and a core
                                                     reset of two cycles or more ends in the same state as
                                                     the reset would. With ``scan_mode`` high the pin passes
                                                     the synchroniser, so ``rst_n`` low over one edge gives
                                                     a core reset of one cycle. ``reuse`` takes such a reset
                                                     with every bank full, and bank 3 then allocates
                                                     identifier 1 first instead of 0
AXI reset synchroniser output stuck at 1 while       caught by ``reset_axi``, which now ends with both
``scan_mode`` is high (``reset_sync.sv`` line 24)    resets taken with ``scan_mode`` high and ``scan_en``
                                                     low. The AXI port then never answers
bit 26 of the ISSUED counter stuck at 0              not caught. ISSUED reaches bit 26 after 2^26 page
                                                     operations, at least 67 million cycles, which take
                                                     about 15 minutes in the simulator
``done_q`` of counter bank 1 loaded in every cycle   cannot show. ``done_q`` is read only while
                                                     ``request_q`` is high, which is the cycle after
                                                     ``upd_valid``, when it was loaded anyway
===================================================  ========================================================

While ``scan_mode`` was tied low, no mutant of the ``scan_mode`` branch of
either synchroniser could be seen. The new section of ``reset_axi`` takes
both resets through that branch.

4 Seed 3
========

The seed 3 draw left four survivors. The table gives each with its
outcome.

===================================================  ========================================================
Survivor                                             Outcome
===================================================  ========================================================
lookup wait count ``wait_q`` bit 0 inverted in its   caught by ``split_tags``. The count then toggles while
hold path, sub-operation bank 1 (``subop_bank.sv``   the bank is idle, so a lookup that meets an issue write
line 266)                                            in every cycle may take the table port after three
                                                     blocked cycles instead of four
``blocked`` without its request term in              caught by ``split_tags``. ``wait_q`` never counts, and
sub-operation bank 1 (``subop_bank.sv`` line 247)    the lookup waits until the issue burst ends
counter RAM read enable of bank 2 stuck at 1         cannot show. The read word is used only while
                                                     ``request_q`` is high, the cycle after a read with the
                                                     enable high
counter request index of bank 0 loaded without an    cannot show, as in the default draw
update
===================================================  ========================================================

The new phases of ``split_tags`` give each bank three one-page commands and
then 150 pages that write its table in back-to-back cycles. The three pages
are returned alone while the burst runs, 10 and 11 idle cycles apart, so
the wait count meets them at both parities. Each completion must come
exactly 9 cycles after its return (5 for the pipeline and 4 blocked
cycles). On the RTL every one does. On a copy of the RTL with the hold
path of ``wait_q`` toggling, six of the twelve completions came after 8
cycles, and with ``blocked`` cut the first came after 122 cycles.

5 New runs
==========

``reuse`` fills sub-operation bank 0, then frees and reallocates one
identifier 20 times, so its generation passes 15 and wraps to 0. Nine
stale returns are sent while the identifier is busy: four whose generation
differs from the current one in a single bit, one from exactly 15 uses
back, and two on each side of the wrap. Each must be dropped and reported
in ``SPURIOUS_INFO``, and must leave the identifier allocated. The run then
takes a core reset with bank 0 full and a page waiting for it, and another
with every bank full. The next phase is offered from the first cycle after
each release. Allocation must restart at identifier 0 with generation 0 in
every bank, and every completion must match the model. A third reset with
every bank full lasts one cycle in ``scan_mode`` (section 3).

The three cases asked of the bench (a reset with a full bank, a stale
return from 15 uses back and the generation wrap) share this one run,
because the sign-off bench takes at most twelve runs and eleven were in
use. The run passes on the RTL. Copies of the RTL with the reset of
``alloc_valid`` lost, the generation compare cut to three bits, the
generation held at 15 or the generation not reset each fail it.

6 Results
=========

The table gives the mutants caught in each draw before and after the new
tests, and the runs that catch the survivors that were answered.

=========  ==========  ==========  ==========  ==========  =============================
Draw       All         Control     All         Control     Caught by
           before      before      after       after
=========  ==========  ==========  ==========  ==========  =============================
default    27 of 30    18 of 20    27 of 30    18 of 20    none left to catch
seed 2     28 of 30    18 of 20    30 of 30    18 of 20    ``reuse``, ``reset_axi``
seed 3     28 of 30    18 of 20    29 of 30    19 of 20    ``split_tags``
=========  ==========  ==========  ==========  ==========  =============================

The figures before come from the bench without the new checks. For the
default draw ``reuse`` was already in, and it catches none of that draw's
survivors. The twelve runs of the bench took 2.6 s together in the
simulator in the sign-off bench check, after a build of about 50 s. The
bench, coverage and gate-level checks of sign-off pass with the new runs.

Only the survivors of these three draws were analysed. ISSUED bit 26
stays uncaught, and other draws may leave survivors that were not
analysed.

7 Release 2.0
=============

With the channel pause in the RTL the default draw of release 2.0 changed.
Run G-S3 caught 27 of 30 mutants over all modules and 18 of 20 in control
logic (90% each), and left the five survivors below. The testbench is the
locked bench of release 1.2 in this release, so no test was added for
them, and none of them was analysed further.

========  ==============================  ============================================
Mutant    Line                            Change
========  ==============================  ============================================
17        ``sram_1r1w_128x64.sv:16``      read enable of queue macro QM0 stuck at 1
21        ``csr_axil.sv:237``             bit 6 of the read data register inverted
24        ``csr_axil.sv:125``             bit 0 of the read byte address inverted
92        ``counter_bank.sv:48``          bit 1 of CB0's reset sweep index inverted
105       ``counter_bank.sv:86``          CB1's update valid stuck at 1
========  ==============================  ============================================

8 Release 2.1
=============

The testbench is open again in release 2.1, so the survivors of release
2.0's default draw and of the six extra draws of release 1.2 were answered,
and further draws were aimed at the channel pause. A survivor is answered
by a run that catches it, or by a reason why no port can show it. The
reason is proved where a proof finished, and otherwise checked by reading
the mutated netlist that sign-off writes (``mutants/mutated.v`` of the run)
together with the RTL. The RTL, the model and the function are unchanged.

8.1 Runs
--------

The table lists the runs of this release.

=====  ========  ===============================================================
Run    Commit    What ran
=====  ========  ===============================================================
H-B1   ede37dd   ``signoff run signoff/winch_csa_1ghz.toml --only mutants
                 --seed N -j 4 --out build/mut_seedN`` for N 1 to 6
H-B2   ede37dd   the same without ``--seed`` (default draw), ``--out
                 build/mut_default``
H-B3   working   twelve screening draws, seeds 7 to 18, ``-j 2``, each with its
       copies    own ``--out``; they ran while the bench changed between ede37dd
                 and e217e96, so only their draws are used, not their verdicts
H-B4   4b5a700   ``tests/proofs/prove.py``: the proofs of section 8.5, with
                 the patches and harnesses of 4b5a700 (the register file's
                 of 4012b1e), the crossbar's fault at 2151436 and the sweep's
                 bounded proof at depth 68 after f8453b0. At f8453b0 the four
                 register file proofs ran again and passed, and
                 ``counter_index_every_cycle`` ran again and was stopped
                 undecided at 1,800 s under a heavier load; the rest were not
                 run again
H-B5   f8453b0   ``make bench-faults``: 30 runs on patched copies
H-B6   e217e96   the draws of H-B1 and H-B2 again, and seeds 8 and 10,
                 ``-j 3``, ``--out build/after_...``
H-B7   2151436   ``signoff run signoff/winch_csa_1ghz.toml --only
                 lock,design,bench,coverage,mutants -j 3 --out build/fn``, and
                 ``make bench`` and ``make cases-check`` at f8453b0
=====  ========  ===============================================================

Commits 2151436 and f8453b0 change only the proofs and documents, so the
bench of H-B6 and H-B7 is that of e217e96 with its case files.

The last run gave the following lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 95 s
    PASS  mutants      2 of 2 items passed, 359 s
    figures: bench_return_latency_cycles=5 bench_issue_rate=1 bench_retire_rate=2.997

The twelve runs took 3.4 s of simulation together in the bench check,
against the 40 s that sign-off allows. Coverage is 707 of 707 lines and
283 of 284 branches; the one branch not reached is the hold of the write
request (``csr_axil.sv`` line 165), the branch that survivor 1/107 changes
and whose change section 8.5 proves invisible at the ports.

8.2 New checks
--------------

Five changes of the bench catch survivors. Each passes on the RTL in the
simulator and in Verilator, and each was run on sign-off's mutated netlist
with the mutant switched on (``+signoff_mutant=N``), where it failed.

* ``reset_axi``: after an AXI reset alone, the AXI readies must not rise
  before the seventh AXI edge after the release, as the interface datasheet
  gives in section 6.3. Before, only the upper bound was checked. In
  ``scan_mode`` the synchroniser passes the pin through, so the lower bound
  is not checked there.
* ``full``, phase 9: every tag twice in a row, each command offered only
  once the one before has completed. The second descriptor then finds its
  tag freed in the bitmap and not through the candidate stage's own
  compare, which had hidden a bitmap that was not cleared.
* ``length``, phase 2: sixteen commands of 24 extents of one to three
  pages, with 70% gaps on ``ext_valid``, so the walker waits for its next
  extent.
* ``one_bank``, phase 7: a command of 1,024 pages whose pages from offset
  512 on all fail. A failing entry leaves its lane only when the counter
  bank chooses that lane, so every lane fills to its sixth slot with
  offsets that have bit 9 set.
* ``axi_regs``: ``CONTROL`` is read after the writes to unmapped,
  read-only and ``ERROR`` addresses, and must be unchanged.

The twelve runs stay within the sign-off bench's twelve. ``full`` grew from
26,989 to 32,827 cycles and ``length`` to 132,883.

8.3 Default draw of release 2.0
-------------------------------

The table gives the five survivors of run G-S3, drawn again in run H-B2.

======  ============================  ===========================================================
Mutant  Change                        Outcome
======  ============================  ===========================================================
17      QM0 read enable pin stuck     cannot show, read: ``fill`` takes ``rdata`` only one cycle
        at 1                          after ``ren`` of the arbiter (``read_valid``), when the pin
                                      was high anyway, and the write port does not depend on the
                                      pin. No proof was run on ``channel_queues``; the like proof
                                      of a counter bank's read enable (3/6) did not finish
21      ``read_data[6]`` inverted     proved equal (``csr_read_data_bit6``). The inverted bit also
        (register output)             feeds its own hold, so it reads correctly at even core edges
                                      after a load, and the AXI side loads ``s_axil_rdata`` exactly
                                      two core edges after ``read_data``
24      ``read_address[0]`` inverted  proved equal (``csr_read_address_bit0``), by the same two-edge
        (register output)             sampling in the AXI domain
92      CB0 ``sweep_index_q[1]``      cannot show, checked by enumeration: the sweep takes no input
        inverted                      but ``core_rst``, which restarts it at index 0, and
                                      ``tests/proofs/sweep_order.py`` steps it both ways. The
                                      changed sweep writes entries 2, 1, 0, 3, 6, 5, 4, 7 and on,
                                      each of the 64 once, and ends at the same 64th edge, while
                                      ``bank_take`` is low. Every entry then holds the clear value
                                      in both, and the index is read only during a sweep. The
                                      bounded proof of section 8.5 adds the cycles before it
105     CB1 ``index_q`` loaded in     proved equal (``counter_index_every_cycle``): ``index_q`` is
        every cycle                   read only while ``request_q`` is high, the cycle after
                                      ``upd_valid``
======  ============================  ===========================================================

8.4 Seeds 1 to 6
----------------

The draws of run H-B1 match those of release 1.2's run F-M1 as far as its
record allows. The RTL is byte for byte the patched source of release 1.2,
sign-off draws from each expression's text, and the six draws again leave
22 survivors in release
1.1's code, among them the two that the record of release 1.2 names
(``write_request`` inverted, seed 1 mutant 107, and a queue macro's read
enable as the condition of ``last_grant``, seed 1 mutant 109). The list of
release 1.2 was not kept, so the match rests on the count and on those two.
The table gives the 22 survivors (seed and number) with their outcomes.

========  ================================  ============================================================
Mutant    Change                            Outcome
========  ================================  ============================================================
1/6       walker takes an extent while      caught by ``length`` (phase 2): a page address from an
          ``extent_valid`` is low           absent extent
1/99      bank 1 port 1 always wins the     not caught: changes only the order of two lookups on one
          table port                        bank in one cycle, which the specification (section 4.3)
                                            leaves free
1/107     ``write_request`` toggles in the  proved equal (``csr_write_request_hold``): the changed
          hold path of the write sequence   branch acts only when the request and its acknowledge
                                            differ at an AXI edge, which the handshake never gives
                                            with the AXI clock at half the core clock
1/109     QM1 ``last_grant`` loaded in      not caught: after an idle cycle the round-robin starts from
          every cycle                       channel 1 of the macro, which changes only which channel
                                            presents first; the datasheet gives no order between
                                            channels
2/90      ISSUED bit 26 stuck at 0          not caught: needs 2^26 page operations, about 67 million
                                            cycles, far beyond the bench's 40 s
2/94      CB1 ``done_q`` set when not       proved equal (``counter_done_hold_set``)
          loaded
3/6       CB2 read enable pin stuck at 1    cannot show, read: the read word is used only while
                                            ``request_q`` is high, the cycle after a read with the
                                            enable high. Its proof (section 8.5) did not finish
3/102     CB0 ``index_q`` loaded in every   proved equal (``counter_index_every_cycle``, the module
          cycle                             proof covers every bank)
4/17      AXI synchroniser ``stage[0]``     caught by ``reset_axi``: arready rises at the sixth AXI edge
          stuck at 0                        after the release
4/22      lane 0 age bit set while its      cannot show: proved equivalent by sign-off's own proof in
          slot is free, without a push      run H-B6 (undecided in H-B1). The bit is set only while
                                            slot j is empty, an age bit toward an empty slot is never
                                            read, and the push into slot j sets it anyway. The
                                            project's PDR proof did not finish
4/23      bank 3 ``last_port_q`` resets     not caught: order of two lookups in one cycle, as 1/99
          to 1
4/29      lane 3 slot 3 offset bit 9        caught by ``one_bank`` (phase 7): completion ``fail_offset``
          stuck at 0                        0x0006 against 0x0200
4/97      CB2 keeps one completion place    not caught: delays an update only while three completions
          free                              wait in the bank, a timing under back-pressure that the
                                            datasheet leaves free
4/100     ``write_error`` loaded in every   proved equal (``csr_write_error_start``)
          cycle but the request's
4/104     CB1 ``done_q`` never loaded       not caught: it keeps its start value. From sign-off's
                                            all-ones start it acts as 5/7 and changes nothing; from a
                                            zero start bank 1 would never complete. The bench cannot
                                            choose the start state
4/105     bank 1 ``last_port_q`` stuck at   not caught: order of two lookups in one cycle, as 1/99
          0
5/7       CB0 ``new_done`` stuck at 1       cannot show, read: a return adds -1, and the last page adds
                                            its offset, so the count is negative until the last page
                                            has returned and reaches zero only when every page has;
                                            ``done`` is then set anyway. A command has at most 65,536
                                            pages, so the 17-bit count never wraps. No proof: a module
                                            proof would need the per-command page limit
5/19      bank 2 ``pending_id_q[0]`` set    cannot show, read: ``pending_id_q`` is read only while
          when not loaded                   ``pending_q`` is high, the cycle after a grant loaded it
5/90      CB0 lane round-robin pointer      not caught: after an idle cycle the bank starts from lane 1,
          loaded in every cycle             which changes only the order of updates of different tags
5/111     CB2 lane pointer loaded only      not caught: the lane order of bank 2 stops turning while it
          without an update                 updates, which delays entries in other lanes; completion
                                            order and timing under contention are free
6/30      tag 168 cleared in the bitmap by  caught by ``full`` (phase 9): the second command of tag 168
          every other tag's completion      is never taken on an idle block
6/90      CB3 ``upd_done`` stuck at 1       cannot show, read: as 5/7
========  ================================  ============================================================

8.5 Proofs
----------

``tests/proofs/prove.py`` copies one module, applies the survivor's patch,
renames it and proves with sby (PDR) that its outputs equal the RTL's
beside it on shared, free inputs, for every cycle from an all-zero start,
as sign-off's own proof starts. Each patch writes the change as the
mutated netlist has it, for example the output of a register inverted at
every reader including its own hold path. Three harnesses are used:

* register file (``csr_pair.sv``): ``reset_stage`` and ``csr_axil``, with
  the AXI clock rising at every second core edge, as the interface
  datasheet gives in section 2.2. Sign-off's own proof merges the two
  clocks, which is why these survivors were left undecided there.
* counter bank (``counter_pair.sv``): ``counter_bank`` with the macro
  model. The inputs keep the two rules that the bank asserts (an update
  only against ``bank_take``, a pop only of a held completion), and the
  completion fields are compared only with ``cpl_push``, because the
  completion queue stores them only then.
* return crossbar (``xbar_pair.sv``): lanes pushed only with a free slot,
  update fields compared only with ``upd_valid``. The drawn bit is one
  slot pair of lane 0, so the patch takes the pairs as a free constant and
  the proof covers every set of them at once.

Each harness was seen to show a planted fault (expected to differ, found by
bounded model checking). The table gives every proof of run H-B4.

=====================================  ========  ========  ============================  ======
Proof                                  Harness   Expected  Result                        Time
=====================================  ========  ========  ============================  ======
csr_read_data_bit6                     register  equal     proved                        101 s
csr_read_address_bit0                  register  equal     proved                        109 s
csr_write_request_hold                 register  equal     proved                        82 s
csr_write_error_start                  register  equal     proved                        63 s
counter_index_every_cycle              counter   equal     proved (again: undecided)     421 s
counter_done_hold_set                  counter   equal     proved                        232 s
counter_read_enable_high               counter   equal     undecided, stopped            940 s
counter_sweep_index_bit1               counter   equal     no difference to depth 68     43 s
xbar_age_without_push                  crossbar  equal     undecided, stopped            1,100 s
fault_csr_write_error_lost             register  differ    trace                         2 s
fault_csr_read_data_bit6_capture       register  differ    trace                         17 s
fault_csr_read_address_bit0_capture    register  differ    trace                         3 s
fault_counter_index_on_done            counter   differ    trace                         160 s
fault_counter_sweep_even_only          counter   differ    trace                         62 s
fault_xbar_age_set_on_any_push         crossbar  differ    trace                         695 s
=====================================  ========  ========  ============================  ======

The sweep's bounded proof covers the first 68 edges from the zero start,
with free inputs: a core reset at the first edges and the sweep up to its
last writes, but not the edges after a completed sweep. A search to depth
150 reached edge 68 and then stayed undecided for 30 minutes. The enumeration of ``tests/proofs/sweep_order.py`` (which
fails when the changed sweep misses an entry, as a copy with bit 0 held
low did) covers the order of the writes.

An undecided proof is not a pass. The two that were stopped are answered
in sections 8.3 and 8.4 by reading, and 4/22 also by sign-off's own proof.
PDR's time on the counter bank varies with the machine's load: the same
proof of ``counter_index_every_cycle`` took 421 s once and did not finish
in 1,800 s the second time, so ``make proofs`` can fail on a busy machine
without a change of the design.
The times are wall times on a machine that other jobs also loaded.

8.6 Channel pause draws
-----------------------

Sign-off cannot aim its draw at a module or a line. Its settings hold no
such key (``mutants.keep`` only takes a module out), and the only choice is
``--seed``. Seeds were therefore screened: the twelve draws of run H-B3
(seeds 7 to 18) hold 26 mutants in the lines of the channel pause
(``CHANNEL_PAUSE`` capture, register and read-back in ``csr_axil``,
``pause_hold``, ``take`` and the gated ``want_read`` in ``channel_queues``),
and the six draws of H-B1 hold 13 more. Of these 39, the bench caught 34,
sign-off proved three equivalent (the spare register loading, seeds 5 and
6, and ``spare_valid`` stuck at 0 in its merge term, seed 17), and two
survived. In ``csr_axil`` the draws hit only the write condition of
``CHANNEL_PAUSE`` (lines 269 and 270), four times; no draw hit the capture
of bits 15:8 (lines 131 and 132) or the read-back (line 317), which rest on
the planted faults of section 8.7 and on release 1.2's hand breaks. The
table gives the two survivors.

========  ================================  ============================================================
Mutant    Change                            Outcome
========  ================================  ============================================================
10/93     ``CHANNEL_PAUSE`` written by a    caught by ``axi_regs``: ``CONTROL`` reads 0x0000FF00 after
          write to any address              the writes to unmapped and read-only addresses
8/92      channel 4's head loads the read   not caught: ``chan_data[4]`` changes only in a cycle in
          port's word in a take without a   which ``chan_valid[4]`` falls, and the datasheet defines
          landing read                      ``chan_data`` only while ``chan_valid`` is high
========  ================================  ============================================================

8.7 Channel pause checks seen failing
-------------------------------------

Every check that release 1.2 added to the bench but one was seen to fail
on a planted fault in run H-B5 (``make bench-faults``,
``tests/bench_faults/run_faults.py``). Each fault is a patch applied to a
copy of the RTL or of a case file outside the repository's tree, and the
named run must fail with the check's own line. Runs marked with an
asterisk take ``+max_errors=100000``, so that the checks after the first
failures still run. The table gives each check with the fault that failed
it.

=====================================================  ===================================  ==============
Check (its line)                                       Fault                                Run
=====================================================  ===================================  ==============
monitor: chan_valid rose under the pause               pause ignored by the queues          full
monitor: operation presented after a transfer          ``pause_hold`` never set             full
stall: operations per channel before issue stalled     read requests not gated              full
stall: ISSUED at the stall point                       ISSUED not counting under a pause    full
stall: sequencer still holds its operations            returns blocked while paused         full
stall: returns taken on the paused channel (2)         pause writes answered SLVERR         full*
stall: RETIRED after the paused returns                returns of a paused channel dropped  full
stall: all commands but one completed                  returns of a paused channel dropped  full
stall: 32 operations after the resume under PAUSE      resumed channel held while PAUSE     full
stall: ISSUED unchanged under PAUSE                    issue for 8 cycles after a resume    full
stall: first command not taken and returned            page 15 of tag 12 misrouted          full*
each channel: a return in 200 cycles of its pause      returns of even paused channels      full
                                                       blocked
beat: channel presents no operation with ready low     waiting beat dropped for a cycle     full*
                                                       after three
beat: pause write answered OKAY                        pause writes answered SLVERR         full*
beat: chan_valid low 30 cycles into the pause          pause ignored by the queues          full*
beat: the meeting cases occurred                       hold from the register, not a cycle  full*
                                                       later
reset_core: channel 6 holds a waiting beat             presented beat dropped under hold    reset_core
reset_core: CONTROL read after the core reset          CONTROL read not answered until a    reset_core
answered                                               write response after a core reset
reset_core: CONTROL read after the core reset          CHANNEL_PAUSE kept at core reset     reset_core
reset_core: channel 4 paused from the sweep            CONTROL read held until the sweep    reset_core
                                                       ends
reset_axi: traffic through the AXI reset               channels stopped while the AXI       reset_axi*
                                                       reset pin is low
reset_axi: CONTROL read after the AXI reset answered   first CONTROL read after an AXI      reset_axi
                                                       reset not answered
reset_axi: CONTROL read after the AXI reset            CHANNEL_PAUSE cleared by AXI reset   reset_axi*
reset_axi: channels paused after the AXI reset         pause writes answered SLVERR         reset_axi
axi_regs: channels paused after strobe 1 low writes    pause writes answered SLVERR         axi_regs*
CONTROL read-back of the case file                     read-back without bits 15:8          axi_regs
case file: too many CONTROL records                    105 reads added to full's case       full
case file: record not a write                          a write and its read swapped         full
case file: phase gives no stall point                  stall record removed                 full
case file: CONTROL records used                        one read added to phase 9            full
=====================================================  ===================================  ==============

One check was not seen to fail: ``chan_valid`` high at the stall point
with channel 3 paused from an empty queue. Every fault tried that lets the
paused channel present is caught first by the monitor, and the channel's
sequencer takes each operation at once, so the channel has drained by the
time of the check. The check therefore adds nothing beyond the monitor in
that phase. The checks of release 1.2 that section 6 of the record of
that release gives as seen failing are in the table again, now with the
line that each printed.

8.8 Results
-----------

The table gives the mutants caught in each draw before (runs H-B1, H-B2,
and H-B3 for seeds 8 and 10) and after (run H-B6, commit e217e96) this
release's bench. Every run passed both bars. Proved survivors
still count as survivors in sign-off's bars, because sign-off does not
read the project's proofs.

=========  ==========  ==========  ==========  ==========  =====================================
Draw       All         Control     All         Control     Caught by the new checks
           before      before      after       after
=========  ==========  ==========  ==========  ==========  =====================================
default    27 of 30    18 of 20    27 of 30    18 of 20    none; the five are answered by proof,
                                                           enumeration or reading
seed 1     29 of 30    17 of 20    30 of 30    17 of 20    ``length``
seed 2     30 of 30    18 of 20    30 of 30    18 of 20    none
seed 3     29 of 30    19 of 20    29 of 30    19 of 20    none
seed 4     26 of 30    16 of 20    29 of 30    16 of 20    ``reset_axi``, ``one_bank``; 22 proved
                                                           equivalent by sign-off in H-B6
seed 5     28 of 30    18 of 20    28 of 30    18 of 20    none
seed 6     29 of 30    19 of 20    30 of 30    19 of 20    ``full``
seed 8     28 of 30    17 of 20    28 of 30    17 of 20    none
seed 10    26 of 30    18 of 20    26 of 30    19 of 20    ``axi_regs``
=========  ==========  ==========  ==========  ==========  =====================================

8.9 What was not run or not analysed
------------------------------------

* Seven survivors change only an order or a timing that the datasheet
  leaves free (1/99, 1/109, 4/23, 4/97, 4/105, 5/90, 5/111), one only
  ``chan_data`` while ``chan_valid`` is low (8/92), one needs 2^26 page
  operations (2/90) and one acts only from a start state that sign-off's
  simulation never takes (4/104). None of them got a test or a proof. A
  test of the order would need the datasheet to fix it.
* Five reasons rest on reading the RTL and the mutated netlist, not on a
  proof of the project's: the read enables stuck at 1 (default 17, and 3/6
  where its proof did not finish), ``new_done`` and ``upd_done`` stuck at
  1 (5/7, 6/90), ``pending_id_q`` (5/19), and the age bit of 4/22, which
  sign-off's own proof settled in H-B6. The sweep order (default 92) rests
  on the enumeration and a bounded proof. Proofs of ``channel_queues`` and
  ``subop_bank`` were not run, and the PDR proofs of the counter bank's
  read enable and of the crossbar's age bit were stopped undecided.
* Sign-off's own verdict on a survivor can change with the machine's load:
  4/22 was undecided in H-B1 and proved in H-B6, on the same RTL.
* Every proof starts from all zeros and holds for the harness's free
  inputs with the stated rules. The AXI clock relation is the datasheet's,
  and a proof says nothing about another phase of the two clocks.
* Only the draws named here were analysed. The screening draws of H-B3
  leave other survivors outside the channel pause, which were not
  analysed.
