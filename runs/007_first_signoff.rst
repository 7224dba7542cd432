.. ============================================================================
..  007_first_signoff.rst   Frozen RTL to GDS and the first full sign-off
.. ============================================================================

=====================================
Run 007: frozen RTL to GDS and sign-off
=====================================

The frozen RTL (673a7e5) was taken through the whole flow with 8 threads
(``make gds``), and ``signoff run signoff/ink_compositor.toml --record`` ran
in full on the result, in func120, func60 and shift. The flow's scripts are
those of commit c2c62c0, at which ``make gds`` rebuilds this layout: its
DEF matched, line for line, the one that the finishing and stream-out
scripts had written at 4 threads from a copy of the routed database, on
which a first full run of the sign-off had started. The layout is
runs/layout_routed.png. Short excerpts of the reports are kept beside this
record in 007_first_signoff/.

Stages
======

The figures of each stage are listed below, in ps at SS.

==========================  =================================================
Stage                       Result
==========================  =================================================
clock tree                  clk_core 9,158 sinks, 456 to 552 ps (96.5 ps),
                            pixel 495 to 734 ps, port registers within
                            21.0 ps (core) and 38.4 ps (pixel) of the mean,
                            placement parasitics
repair after the tree       setup -0.1, 11,235 hold buffers (func120),
                            1,696 more in shift, hold +5.0 after both
global route                no overflow, 868,098 um; setup -170.2 before
                            repair, -9.0 after; hold -40.9
detailed route              5 iterations in 22.5 minutes, 0 violations
extracted, func120          setup -65.2, hold -38.5
routed ECO                  stopped, see below; off by default since c2c62c0
threshold swaps             1,007 cells to SLVT, setup +0.3 by the flow's
                            extraction, SLVT 13.6% to 14.6%
finish                      109,552 cells and 153,529 fill and decap cells;
                            the router's checker marks 387 places
==========================  =================================================

The clock-gate balance (flow/clock_gates.tcl) brought the early gates of
the core to within 10 ps of the free registers before repair. The 11,235
hold buffers are 2.9% of the area. The smaller clusters of this run
(12 sinks within 20 um) left the pixel tree with 238 ps of spread at
placement, against 173 ps in run 005.

The routed ECO read the extracted parasitics and computed global routes
again. Its setup repair stopped with RSZ-0074 and, without global routes,
crashed, so setup is mended at finish by swapping the logic cells of
failing paths to SLVT, which keeps every footprint and wire. The hold
repair itself ran (90 buffers for 1,752 endpoints), but the detailed route
that followed stopped on two pins without access points::

    [ERROR DRT-1231] Pin u_regs.palette_q\[240\]/SE does not have access point
    [ERROR DRT-1231] Pin u_raster.g_entry\[0\].data\[22\]/D does not have access point

and its third attempt stayed at 1,302 violations through several
iterations. It was stopped, and the layout went to finish without it.

The 387 markers of the router's checker after fill (235 end-of-line
keep-outs, 58 metal spacings, 51 corner spacings, 34 end-of-line spacings,
9 minimum widths) stand against the router's own count of none. They were
not examined further; sign-off's routing and DRC checks judge the GDS.

Sign-off
========

``signoff run signoff/ink_compositor.toml --record`` (-j 6, configuration
2b7ca21) ended in SIGNOFF FAIL: 23 checks passed, mutants, slack and
electrical were open, and rtl and clocks failed, because their rows were
added to signoff/pending after the run had read it. It wrote runs/signoff.csv.
Its lines are in 007_first_signoff/verdict_record.txt, and the worst setup
and hold path of each mode and corner in 007_first_signoff/worst_paths.txt
(written by flow/excerpt_paths.py).

A second full run without --record, with the complete pending list and
the same configuration, ended in SIGNOFF OPEN: 24 checks passed, its
record check among them (within 2% of runs/signoff.csv), and mutants, rtl,
slack, clocks and electrical were open. Its lines are in
007_first_signoff/verdict.txt.

The checks that passed include gatesim (every bench run on the synthesized
and final netlists from four starts), equivalence, LVS, routing, DRC (no
judged marker on 113 of the die's 561 windows; 49,910 markers in 16 rules
that stock blocks also break are not judged), power (91.5 mW on the
workload at TT, 73.9 mW of it the macros' specified power) and static IR
drop (1.24% on VDD, 1.22% on VSS, an estimate that rests on that macro
power). The misses, each a row of signoff/pending, are listed below.

==========================  ===============================================
Item                        Figure
==========================  ===============================================
setup                       -7.7 ps at SS, 2 endpoints (axiw_rdata input)
hold                        -20.2 ps at SS, -20.3 at TT, -38.5 at FF
                            (1,197 endpoints in func120 and func60,
                            1,225 in shift)
slew                        163 pins over 320 ps at SS, worst 444.6 ps
port buffer                 scan_out[13]
port registers, clk_core    47.0 ps from the mean at SS (bound 44.4)
clock-pin slew              163.7 ps at TT (bound 60), 168 pins
RTL correspondence          83 registers, after synthesis renamed
                            quotient_digit, dropped col_low_q[1:0] and
                            left three registers unnamed
mutants                     24 of 30 (bar 26)
==========================  ===============================================

Own checks
==========

On this layout the project's own scripts gave the results below.

==============================  ==========================================
Check                           Result
==============================  ==========================================
scan shift, routed database     16 of 16 chains deliver their pattern
four-state reset simulation     82 checks pass in func120 and func60
clock-mux switching             9 checks pass
layout targets (tests/layout)   24 figures over their bound, see below
==============================  ==========================================

The layout targets at SS are listed below (late arrivals, derated).

==========================  ==========  ==========  ==========
Figure                      func120     func60      Target
==========================  ==========  ==========  ==========
clk_core skew               139.5       139.5       80
pixel clock skew            139.8       139.8       80
clk_core insertion, latest  590.7       590.7       350
clk_core insertion, mean    501.0       501.0       -
pixel insertion, latest     666.5       666.5       420
Gray line-count spread      161.8       161.8       888.8
SLVT share                  14.5%       14.5%       32%
utilization                 55.9%       55.9%       -
==========================  ==========  ==========  ==========

Skew and insertion miss at every corner (at FF: 102.4 and 113.2 ps of skew,
362.9 and 432.7 ps of insertion). The full table is
007_first_signoff/layout_checks.rpt.

What stays open
===============

- Hold on the routed layout, and the slew limit on 163 pins at SS, need a
  routed repair that converges.
- Skew and insertion delay miss their targets in both domains. The clock
  enters at the west edge of a 328 um tall block, and CTS adds about 70 ps
  of delay at the core root to balance the gates' tree against the
  registers'.
- scan_out[13] needs a buffer.
