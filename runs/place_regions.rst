.. ===========================================================================
.. place_regions.rst
.. Counter bank logic held by placement regions
.. ===========================================================================

================================
Placement regions for bank logic
================================

The floorplan puts the counter banks' update logic into the two pin
channels between facing counter bank macros. The first placements tried
to hold each bank's registers there with placement regions, on the
depth-4 trial netlist (30,163 cells) and on the first full netlist
(31,493 cells).

The placer treated the regions as fences. In run t1 the centre of the
strip, 90 to 150 um, was left empty of all other cells. In run t2, with
the other cells allowed in, cells between CB1 and CB2 were pulled over the
macros and detailed placement then moved them up to 45 um out of the
regions. Setup fell from +29.1 ps to -250 ps.

========  ===================  ========  ==========  ==================
Run       Regions              WNS       TNS         Utilization
========  ===================  ========  ==========  ==================
t1        bank registers only  +29.1 ps  0           50.1% / 51.3%
t2        inclusive            -250 ps   -5,762 ps   49.9% / 52.0%
t3        none                 +68.7 ps  0           49.9% / 50.9%
========  ===================  ========  ==========  ==================

The regions were dropped. The pin channels keep soft blockages one track
per pin wide along each pin edge, which leaves about 5.5 um in the middle
of each counter bank channel for cells. The floorplan check measures the
outcome instead. In run p6, 73%, 73%, 84% and 71% of each bank's
registers lay inside their pair's column, and the median register of
every bank did. Some ``fail_q``, ``last_offset_q`` and ``code_q``
registers of banks 0 to 2 sit near x = 165 to 173 um, which was not
investigated further because timing met.
