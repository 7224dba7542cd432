.. ============================================================================
..  006_rtl_freeze.rst   RTL freeze and the outline it fixes
.. ============================================================================

=====================================
Run 006: RTL freeze
=====================================

The RTL is frozen at commit 673a7e5, the last commit that changes rtl/.
That commit loads the tile manager's skid, lookup and output registers by
enable in place of three clock gates, for the reason given in run 005.
After freeze, an RTL change needs a reason from a report, a review or a
failing test, named in its commit message.

The frozen RTL was synthesized by the flow's synthesis stage (``make synth``,
LANES 8, LVT/RVT/SLVT at SS, flat). The figures are the flow's own report
(build/flow/reports/synth_area.rpt and floorplan.rpt) and are listed below.

============================  ==============================
Figure                        Value
============================  ==============================
cells                         87,076 (12,211 flip-flops)
standard-cell area            10,673.3 um2
scan replacement, at most     889.9 um2
macro area (13 macros, LEF)   15,826.7 um2
SLVT share                    19.6% of cells
utilization at floorplan      53.0%
die                           164.00 x 328.05 um
core                          159.68 x 323.73 um
============================  ==============================

The outline follows from 53% utilization of standard cells after scan
replacement plus macros, at an aspect of 2:1 (specification section 12).
The cell count stays 1.74 times the planned 50,000 (run 001).

The bench passed its 12 runs on this RTL (``bash tb/run.sh``), and the
store unit benches passed their 6 runs.
