.. ===========================================================================
.. ir_strap_ends.rst
.. Static drop with the M7 straps fed at their ends
.. ===========================================================================

==============================================
Static drop with the M7 straps fed at the ends
==============================================

Release 1.1 replaced ``make ir-strap-ends`` by the same feed in sign-off's
own drop check and by ``make ir-breakdown`` (``ir_grid_1_1.rst``). This
record keeps runs D-P1 and D-P2 as they were made on release 1.0.

Sign-off feeds each supply net over its block pins on their highest layer,
which for this block means along the whole length of its 42 M7 straps a
net. On that model run C-S3 measured 1.25% on VDD and 1.21% on VSS. The
chip has no layer above M7, so its grid can join the block's straps only
where they leave the block, at the north and south edges. Run D-P1 repeats
the power and drop checks of sign-off with that feed.

``make ir-strap-ends`` writes a sign-off variant that includes the
block's configuration and sets ``power.sources`` to two points on each M7
strap, 0.3 um inside its north and south ends
(``scripts/strap_end_sources.py``, 84 points a net), and runs the sign-off
command with ``--only power,ir`` on the final layout. Everything else,
the workload's power of 64.1 mW at SS included, is the same as in
sign-off.

1 Result
========

The lines below are the drop check of run D-P1.

::

    FAIL  ir           0 of 2 items passed, 517 s
            fail drop/VDD: 3.9706 % (at most 3), 25 mV at g_counter_bank[2].u_counter_bank.u_counter.u_macro (150.043, 13.92)
            fail drop/VSS: 3.8195 % (at most 3), 24.1 mV at g_counter_bank[2].u_counter_bank.u_counter.u_macro (150.043, 13.92)

The table gives the worst and the mean drop on VDD of the cell and macro
pins in five bands of the block's height, on both models.

============  ================  ================  ================  ================
Band (um)     Pins fed, worst   Pins fed, mean    Ends fed, worst   Ends fed, mean
============  ================  ================  ================  ================
0 to 14.6     7.9 mV            0.1 mV            25.0 mV           4.7 mV
14.6 to 29.2  6.1 mV            0.3 mV            18.1 mV           9.3 mV
29.2 to 43.7  1.5 mV            0.3 mV            16.2 mV           9.8 mV
43.7 to 58.3  1.1 mV            0.2 mV            11.4 mV           6.9 mV
58.3 to 72.9  1.0 mV            0.1 mV            6.2 mV            2.6 mV
============  ================  ================  ================  ================

Fed at the ends, the mean drop is largest in the middle of the height,
half-way between the feeds, so most of it is along the M7 straps
themselves. The worst points are the counter bank macros' supply pins on
the south edge, as on the sign-off model. Why the macro pins drop 25 mV
though the south feed is 14 um away was not analysed further.

2 Denser M7 straps
==================

Run D-P2 rebuilt the layout with the M7 strap share raised from 0.20 to
0.28 (``M7_STRAP_SHARE=0.28 make final``, then ``make ir-strap-ends``),
which shortens the M7 pitch from 6.976 to 4.992 um and gives 58 straps a
net. The floorplan check measured 26.7% of the M7 tracks (limit 30%), and
the router's estimate kept +37.3 ps of setup and +11.6 ps of hold. The
drop fed at the strap ends fell by about a sixth.

::

    fail drop/VDD: 3.3713 % (at most 3), 21.2 mV at g_counter_bank[2].u_counter_bank.u_counter.u_macro (150.043, 13.92)
    fail drop/VSS: 3.2214 % (at most 3), 20.3 mV at g_counter_bank[2].u_counter_bank.u_counter.u_macro (150.043, 13.92)

The M7 share that the specification allows is therefore not enough alone.
The macro pins' local drop of about 8 mV, which the sign-off feed also
shows, would have to fall too, through the macro grid on M5 and M6. Run
D-P2 had no full sign-off and was not adopted.

3 Outcome
=========

The block meets the specification's 3% on the sign-off model and misses
it by about one percentage point when fed only at the strap ends. No
change was made: the layout is signed off, and a wider or denser M7 grid
(the straps take 20.3% of the M7 tracks against a limit of 30%) would
need a new layout and sign-off, and run D-P2 shows that the M7 share
alone does not reach 3%. The integration notes state both figures, so
that the chip can budget the difference. A grid that meets 3% with end
feeds was not found.
