.. ===========================================================================
.. mutant_survivors.rst
.. Mutants that survive the testbench
.. ===========================================================================

==============================
Mutants that survive the bench
==============================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 85% and 70% of them. With the
bench of the first passing landing, the default draw left seven survivors.
Two of them could show at the ports and got better tests. The others
change nothing that an output shows, for the reasons below.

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

The table gives the results of the mutant check after the new tests.

=========  ===========  ==============
Draw       All modules  Control logic
=========  ===========  ==============
default    27 of 30     18 of 20
seed 2     28 of 30     18 of 20
seed 3     28 of 30     18 of 20
=========  ===========  ==============

The survivors of seeds 2 and 3 were not all analysed. Two hold registers
that are read only after an update, one is a RAM read enable held high,
and one is bit 26 of the ISSUED counter, which no short run reaches. One
(the reset of a bank's ``alloc_valid``) would show only if a core reset
came while a bank was completely full, and no run does that. The AXI reset
synchroniser survivor of seed 2 and the lookup-wait survivors of seed 3
were not looked at.
