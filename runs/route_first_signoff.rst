.. ===========================================================================
.. route_first_signoff.rst
.. First routed layout against sign-off
.. ===========================================================================

===============================
First routed layout at sign-off
===============================

The first routed layout (run R2, skid depth 8, 31,668 cells) had no
router marker and met setup by 37.3 ps and hold by 9.2 ps in the flow's
own extraction. The first sign-off run on it passed slack, clocks, LVS
and routing, and failed two layout checks.

::

    fail port_buffers: 88 ports meet logic with no buffer or pad between:
         chan_ready[0], chan_ready[1], chan_ready[2], chan_ready[3], ...
    fail rule/V1.S.2: 20 of 'Min. corner-to-corner spacing between two V1
         instances ... : 23nm' at (226.22, 38.44) in winch_csa, ...

Every port now gets a buffer of its own before electrical repair, which
also cut the slowest output slew (``scan_out[6]``, 413 ps on its long wire
to the east edge). The buffers cost setup, from +42.9 ps to +29.1 ps at
sign-off.

Every V1.S.2 marker that was looked at (10 places) was a router via 18 nm
corner to corner from a V1 cut inside a full adder's pin, where the deck
asks 23 nm and the technology LEF gives the router only the 18 nm cut
spacing. A 23 nm rule for every V1 cut gave 1,247,016 markers on the
routed database, because the cells' own cuts break it, and was dropped.
The route stage now puts a routing blockage on V1 over each full adder pin
cut, grown by 12 nm, during detailed routing, and removes it before the
database is saved. A KLayout run of the deck's V1.S.2 to V1.S.4 rules on
the whole die then found no marker, and found 8 on a copy with four vias
put back at the old offset.

=================  =========  =========
Figure             Run 1      Run 2
=================  =========  =========
Setup at SS        +42.9 ps   +29.1 ps
Hold at FF         +8.5 ps    +10.1 ps
DRC markers        20         0
Unbuffered ports   88         0
Router markers     0          0
=================  =========  =========

The DRC check of sign-off samples 37 of 182 windows of the die, so only
the V1 rules were run over the whole die.
