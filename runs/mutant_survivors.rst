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
