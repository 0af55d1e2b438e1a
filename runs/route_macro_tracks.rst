.. ===========================================================================
.. route_macro_tracks.rst
.. Router markers at a macro pin edge
.. ===========================================================================

==================================
Router markers at a macro pin edge
==================================

The netlist with a generation per identifier (48,089 cells) needed a core
of 291.60 x 72.90 um. On it, run C-F0 met timing at global route (+22.8 ps
setup, +10.0 ps hold, no overflow), but detailed routing left 449 markers
that did not fall over four passes, and extraction stopped on three nets
that touched.

::

    Violations left: 238 Metal Spacing on M4, 98 Lef58SpacingEndOfLine on M4,
      50 Corner Spacing on M4, 46 Lef58EolKeepOut on M4, 12 Lef58EolKeepOut
      on M5, 2 Lef58SpacingEndOfLine on M5, 2 Short on M5, 1 Metal Spacing on M5.
      26 at ( 60.02 13.06 ) - ( 60.12 14.27 ): pins or wires hemmed in by
      obstructions or supply wires
    Corner Spacing  net:_011499_ net:VDD  (60.0710, 0.4800) - (60.0850, 0.4800) M4
    Short           net:net6153 net:net6167  (60.0960, 13.7490) - (60.1200, 13.8110) M5

Every marker lay on the east pin edge of QM0 at x = 60.119 um. The macro's
signal pins are 24 nm deep M4 shapes at the edge, and its M4 supply rails
end 48 nm inside it. An M5 track ran at x = 60.108 um, over the pins, so
the router reached 124 pins with a via on that track inside the pin. The
via's M4 pad came within 14 nm of the rails' ends, where the wide-metal
spacing is 72 nm, and the stacked vias of neighbouring pins on the same
track broke the M5 end-of-line rules. These shapes are fixed by the pin
and the track, so no routing pass could move them. The macro x positions
came from the pin channels alone, so the phase of the tracks at each edge
changed with the core width. On the smaller core of runs B the same
happened at QM1's edge with two markers, which a second pass cleared.

The floorplan now moves each back-to-back macro pair by less than one
common period of the M3 and M5 tracks (144 nm), to where no via track
crosses a signal pin of either macro. Pairs move only away from the centre,
so no channel shrinks. The macro check of the flow fails where a via track
crosses a macro signal pin, and failed on all ten macros of run C-F0.

=========================  =========  =========
Figure                     C-F0       C-F1
=========================  =========  =========
Setup at global route      +22.8 ps   +21.3 ps
Hold at global route       +10.0 ps   +10.1 ps
Markers after routing      449        0
Setup after routing        none       +28.5 ps
=========================  =========  =========

The macro check judges only the M3 and M5 tracks against the pins' x
extent. A macro with pins on a vertical layer would not be judged.
