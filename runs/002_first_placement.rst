.. ============================================================================
..  002_first_placement.rst   First placement of the full design
.. ============================================================================

=====================================
Run 002: first placement of the full design
=====================================

The RTL of commit c3e28e6 (LANES 8) was taken through the flow of commit
e751786 (``make place``, 8 threads): synthesis, floorplan, power grid, scan
replacement, timing-driven global placement, chain stitching by location,
detailed placement with repair, and timing of every mode at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 10% on the typical-only macros, the
specification's uncertainties and ideal clocks. The reports are kept beside
this record in 002_first_placement/.

The floorplan gave a die of 163.89 x 327.78 um (core 159.57 x 323.46 um) at
53.0% before placement and 53.9% after repair, with the eight banks in two
mirrored rows across the middle, the pass-through band 29.7 um high at
y = 163.9 um between them, the tile map inside the east edge and the line
buffers in the south band.

The figures are listed below.

=================  ========  ========  ========
Figure             func120   func60    shift
=================  ========  ========  ========
clk_core WNS (ps)  +0.2      +0.2      -
hclk WNS (ps)      +933.1    +933.1    -
pix_hi WNS (ps)    +859.6    +2637.7   +2637.7
pix_lo WNS (ps)    +5386.6   +2334.1   +5386.6
scan_clk WNS (ps)  -         -         +2027.5
TNS (ps)           0         0         0
=================  ========  ========  ========

The design has 84,949 cells after placement (SLVT 14.8%), 12,201 scan
flops in 16 chains (12 on the core, one on the bus, three on the pixel
domain) and 8 flops kept out of the chains (clock mux and reset
synchronizers).

The worst core path runs from the read-modify-write unit's registered
fetch bank select through three fan-out buffers into the line fetcher's
capture register (832.1 ps of arrival against 832.3 ps required). The next
ones are the bank mux paths into the merge stage. Placed timing meets the
period in every mode, so no RTL change was made for timing. Clock trees,
routing and extraction were not run here, so the figures leave out clock
skew and wire parasitics beyond the placement estimates, and the 0.2 ps of
slack leaves no margin for them.
