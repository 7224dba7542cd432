.. ============================================================================
..  010_hold_eco.rst   Hold ECO at one corner a session; first SIGNOFF PASS
.. ============================================================================

=================================================================
Run 010: hold repair at one corner a session, and SIGNOFF PASS
=================================================================

Run 009 ended SIGNOFF FAIL on one path: hold in shift at FF from
scan_in[14] to u_merge.pix1_q[4]/SI, -8.5 ps. This run continues from run
009's routed and repaired database (build/run009e, 6_3_eco.odb, RTL
673a7e5) with one new stage of flow 0760f51, eco_hold, and runs finish and
stream-out again at 8 threads. Every stage before eco_hold was up to date
by content and was not rerun. The run folder keeps run 009's name, since
the ECO stage's command names its folder and a copy would have rerun it.
Short excerpts of the reports are kept in 010_hold_eco/.

Cause
=====

A port budget counts from the register nearest the clock's mean arrival
(the SDC's at_mean_arrival). Sign-off reads one corner a session, with the
parasitics loaded before the constraints, and at FF in shift it counts
from u_axi_stage_east.skid_data[51]/CLK (327.4 ps). The flow's ECO reads
its constraints with three corners loaded, before the parasitics, and with
scan_en held at 1, so that OpenSTA passes no clock edge through the clock
gates and the gated registers drop out of the mean. It counted from
u_fetch.tile_data[115]/CLK (349.0 ps) and read the path as +8.1 ps.

Fix
===

flow/eco_hold.tcl repairs hold on the routed layout in one session a mode
and corner (ECO_HOLD_PASSES, shift:fast by default). It loads that corner's
libraries alone, reads the extracted parasitics, and then reads the
constraints while a case value on scan_en is not applied, so that every
register counts towards the mean; scan_en is then timed as an input, as in
every other stage. Hold is repaired with a margin of 6 ps
(ECO_HOLD_PASS_MARGIN_PS), the new cells are legalised with the other
cells locked, and only the nets whose pins changed lose their wires: every
other wire stays as routed. finish reads the stage's database.

The stage's reading was checked against sign-off's before it was used. On
run 009's final layout it chose u_axi_stage_east.skid_data[51]/CLK and
read the path as -8.5 ps, and the next four endpoints as +2.3, +2.5, +3.1
and +3.6 ps, the same figures as sign-off's. On the ECO's database, before
finish swaps the clock-mux cells to SLVT, it chose
u_queue.entry_q[432]/CLK and read the path 4.8 ps lower (-13.3 ps).

The stage's own lines (010_hold_eco/eco_hold.txt)::

    eco hold shift fast before repair: hold -13.3 ps (5 endpoints), setup 594.3 ps
    [INFO RSZ-0046] Found 35 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 36 hold buffers.
    eco hold shift fast: 36 cells new or moved, 72 nets to route again:
    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    eco hold shift fast after routing: hold 5.8 ps (0 endpoints), setup 594.3 ps
    eco hold shift fast: 36 cells added, 19.2 minutes

The 36 cells are BUFx2 RVT buffers on 35 input paths into u_merge: the
scan inputs scan_in[13] and scan_in[14] and the base pixel stream's inputs
(base_pix, base_de, base_vsync), whose setup slack in func120 is about
1.3 ns. With the other wires kept, the router reached 0 violations in four
iterations; run 009's ECO passes, which remove every wire, took 41 to 44
minutes each. Finish then swapped no cell for setup (worst +1.1 ps by its
own reading).

Results
=======

``make signoff`` from a clean checkout of 0760f51 ran the sign-off with
setup +1.1 ps and hold +7.7 ps and failed only because nothing failed
under run 009's pending row (slack: 60 of 61 items, the 61st asking for the
row's removal). The row was removed (ac55131), and ``make signoff`` from a
clean checkout of ac55131, with every stage up to date by content, ended as
below (010_hold_eco/verdict.txt)::

    SIGNOFF PASS ink_compositor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==========================  ==========================
Figure                         Run 009                     Run 010
=============================  ==========================  ==========================
hold, sign-off, worst          -8.5 ps (shift, FF,         +7.7 ps (every mode, FF,
                               scan_in[14] to              u_tiles.u_dirty.u_macro/
                               u_merge.pix1_q[4]/SI)       wd_in[1])
scan_in[14] to pix1_q[4]/SI    -8.5 ps                     +10.7 ps
setup, sign-off, SS            +1.0 ps                     +1.1 ps
slew over 320 ps               none                        none
cells with taps and macros     102,918                     102,954
SLVT share                     16.6%                       16.6%
clk_core / pixel skew, SS      59.0 / 64.5 ps              59.0 / 64.5 ps
insertion, SS (clk_core /      333.2 / 390.1 ps            333.3 / 390.1 ps
pix_hi)
IR drop VDD / VSS              1.33% / 1.25%               1.33% / 1.25%
power, workload at TT          94.4 mW                     94.4 mW
views check, shift hold FF     -10.3 ps                    +7.7 ps (sign-off +7.7)
verdict                        SIGNOFF FAIL (slack)        SIGNOFF PASS
=============================  ==========================  ==========================

The sign-off's worst slack by mode and corner, and the endpoints that were
closest in run 009, are in 010_hold_eco/worst_paths.txt. The layout
targets of tests/layout pass at SS, TT and FF in func120 and func60
(010_hold_eco/layout_checks.rpt), the scan shift simulation passes 16 of
16 chains on the routed database, the four-state reset simulation 82
checks and the clock-mux simulation with cell models 9 of 9. ``make
signoff`` took 35.7 minutes with its six steps side by side.

``make views`` and ``make views-open`` on this layout opened 19 of 19
views, and the views check's timing of the hand-off netlist, SPEF and SDC
now reads shift hold at FF as +7.7 ps, equal to sign-off's. The check now
also tables the pass-through edges (010_hold_eco/views_open.txt): the west
inputs have +10.1 ps of setup at SS (run 007: -7.7), and every edge meets
its 400 ps budget at every corner.

The layout pictures runs/floorplan.png and runs/layout_routed.png are
drawn from this run's final database; the 36 buffers do not show at their
scale.

Release
=======

``signoff run signoff/ink_compositor.toml --release -D flow=build/run009e``
from a clean checkout of 3f3bc91, which holds the figures that ``make
signoff`` recorded at ac55131, ended in SIGNOFF PASS with 29 checks
passed, the 19 recorded figures matching (010_hold_eco/release.txt). That
commit is release 1.0. A first release run at ac55131 had compared against
run 009's record and also passed. The GDS judged has sha256
df90abc9690b7eaa1de30f929bf7c432502ac629ce9ad23826a42b71e9289050.

With the ``clock_mux_layout`` row in signoff/pending, the same release run
from a clean checkout of 489d674 (empty HOME) again ended in SIGNOFF PASS
with 29 checks passed, the 19 figures matching and the release flag set
(010_hold_eco/release_pending_row.txt). The tool judges only rows whose
keys name its own checks, so a row with the project's own key neither
blocks the release nor appears in its report; the item is held open by the
README and by signoff/pending. A first release run from a working tree was
discarded because the RTL in that tree changed while it ran.

Release 1.0 is rebuilt from its own commit: in a clean clone, ``git
checkout 3f3bc91`` and ``make signoff`` at the default 8 threads. Later
commits build another clock tree and so another layout.

Rebuild from an empty build folder
==================================

``make signoff`` from an empty build folder in a clean clone of 3f3bc91 at
8 threads ran synthesis 94 s, floorplan and power grid 95 s, scan 39 s,
global placement 1,198 s, detailed placement 61 s, clock trees 450 s,
global routing with repair 2,766 s and detailed routing 2,179 s: 115
minutes to a routed layout, while other jobs shared the machine. Its
routed ECO was killed after 36 minutes when the machine ran out of memory
(another layout job ran beside it), so the later stages have only the
times of runs 009 and 010: the routed ECO's two passes took 44.4 and 41.3
minutes of routing after their repairs, the hold ECO 19.2 minutes and the
checks after the layout 35.7 minutes side by side. A whole run on this
flow therefore takes about five hours and about 21 GB of memory in the
routed ECO. A full ``make signoff`` on release 1.0's commit has not been
completed in one go.

Reproduction
============

Run 009's second ECO pass had been run by hand with the stage's command.
The run folder was copied to build/run010r, where the ECO stage's command
differs by its folder name, so ``make gds FLOW_DIR=build/run010r
THREADS=8`` ran the routed ECO (both passes), eco_hold, finish and
stream-out again by the committed commands of flow 0760f51. Its passes
printed the same figures (setup -67.0 to +1.8 ps and 267 cells, then
+1.1 ps and 28 cells; eco_hold -13.3 to +5.8 ps, 36 cells), and
6_3_eco.odb, 6_4_hold.odb and 6_final.odb are byte for byte those of
build/run009e. The two GDS files differ in 1,200 bytes, all of them in the
date fields of the library and structure headers.

What failed or was not checked
==============================

* The clock-mux simulation on the routed netlist with SDF delays
  (tests/clock_mux_layout) fails as in run 009, by the cells' rise and fall
  asymmetry: the low phase at a pixel register is 1,383.9 ps at SS against
  the 1,417.2 ps high phase of pix_hi, and 421.0 ps at a clk_core register
  against 444.4 ps (010_hold_eco/mux_layout.txt). Every switch keeps its
  edges. This is a listed finding, and ``make signoff`` therefore exits
  non-zero although the sign-off passes.
* The stage reads the ECO's database, 4.8 ps lower than sign-off reads
  the final layout on the worst path, and its 6 ps margin came on top, so
  it repaired 35 endpoints where sign-off had found 1 under 0 ps and 5
  under 5 ps. The extra delay lies on paths with about 1.3 ns of setup
  slack.
* Only shift at FF is repaired in this stage. The other modes and corners
  have at least 7.7 ps of hold by sign-off, with no pass of their own.
* The fanout bound of the global-route repair, which run 009 found
  harmful, is still in the flow: dropping it reruns every stage from global
  route, about three hours, which this run did not do.
* A full ``make`` from synthesis in one go, from an empty build folder,
  has not been run on this flow. The stages up to detailed routing are run
  009's, each made by its committed command, and the stages after it were
  reproduced as above.
