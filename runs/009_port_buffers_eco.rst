.. ============================================================================
..  009_port_buffers_eco.rst   Pixel port buffers, shift hold at global route, routed ECO
.. ============================================================================

=============================================================
Run 009: pixel port buffers, shift hold and the routed ECO
=============================================================

Run 008 ended SIGNOFF OPEN with slew on 57 pins, hold at 24 outputs in
shift at FF, the pixel clock ports without a buffer, two M6.W.3 markers and
the mutants bar open. This run takes the same RTL (673a7e5) through the
flow with those causes addressed, at 8 threads, from global placement on
(synthesis, floorplan, grid and scan were unchanged and reused). The first
layout (build/run009, flow 94fbd82) was routed and signed off without the
routed ECO. The second (build/run009e) continues from its routed database
through the routed ECO and the finish of flow a04a0ce. Short excerpts of
the reports are kept in 009_port_buffers_eco/.

Changes
=======

* pix_hi and pix_lo each drive a BUFx12f SLVT buffer, fixed beside the
  glitch-free mux before global placement (94fbd82).
* The trunk rule keeps double spacing on M5 to M7 and double width on M7
  only, since a vertical M6 piece may not be an even multiple of the
  minimum width (94fbd82).
* Global-route repair bounds fanout at 40 with a 30% slew margin, and a
  second session repairs shift hold on the global routes with a 13 ps
  margin (94fbd82).
* The routed ECO is on: a func120 pass (threshold swaps to a 5 ps setup
  margin, slew with the test ports freed, hold), a shift pass (hold) and a
  last func120 pass that also splits nets still over the slew limit on the
  extracted parasitics (85c04a5, 216d42c).
* The combinational cells of the clock muxes at the ports, RTL instances in
  RVT, are swapped to SLVT at finish (85c04a5).

Cause and fix
=============

All 57 slew misses of run 008 lay on one buffer net of 83 pins, 357 ps at
SS. Its 24 hold misses were ahb_hrdata outputs in shift, which had been
repaired on placement parasitics only. Both pixel clock ports met the
glitch-free mux directly, and a vertical piece of the trunk rule's double
width on M6 broke M6.W.3 at the clk_core root.

The first layout (build/run009) shows the fixes of the pixel ports, the
trunk rule and shift hold at work: sign-off found nothing under the four
pending rows for them. The fanout bound was a mistake. Global-route repair
split 298 nets with BUFx2 buffers of 40 loads each, which pushed setup to
-463 ps before repair and left 281 pins over the slew limit once
extracted, all but a few on scan_en branches to clock-gate clones, worst
499 ps. The pixel port buffer added 16.5 ps, and the latest pixel register
came to 428.5 ps at SS, over the 420 ps target. Its path showed three RVT
cells of the muxes (AND2, OR2, AO22, 97 ps together)::

    16.5   22.4 ^ clock_port_buffer_pix_hi/Y (BUFx12f_ASAP7_75t_SL)
    27.3   49.7 ^ u_pixel_mux.u_gate_a/Y (AND2x2_ASAP7_75t_R)
    28.7   78.4 ^ u_pixel_mux.u_merge/Y (OR2x2_ASAP7_75t_R)
    40.8  119.2 ^ u_pixel_test_mux.u_mux/Y (AO22x2_ASAP7_75t_R)

The second layout continues from the same routed database. The routed
ECO's first func120 pass swapped 1,014 cells to SLVT (setup -67.0 to +1.8
ps by its own extraction), repaired slew from 281 to 12 pins and hold at FF
from -1.5 ps, and routed to 0 violations in 44.4 minutes. The 12 pins left
were eleven clock-gate SE pins on a 249 um scan_en branch (467 ps) and one
AO21 input behind a 90 um wire (327 ps), which repair_design had judged by
their placement estimate. The last pass therefore moves the loads over the
limit on each net to a buffer halfway between driver and loads. A shift
pass was tried between the two and stopped: its three-corner session read
590 hold misses at FF (-71.6 ps) where a one-corner reading of the same
database found none, it added 1,768 cells, and its first routing iteration
ended at 55,228 violations after 25 minutes (the func120 pass: 30,484 after
10). The second func120 pass, run by hand with the stage's own command on
the first pass's output, split the two nets, swapped 16 more cells and
routed to 0 violations in 41.3 minutes. The stage's stamp was then written
for the committed inputs (a04a0ce), whose passes are these two. Finish
swapped the 13 RVT cells of the clock muxes to SLVT.

Stages
======

The figures of each stage are listed below, in ps at SS by the flow's own
timing unless stated.

==========================  =================================================
Stage                       Result
==========================  =================================================
placement                   WNS -21.3, pixel mux, its two port buffers and
                            the test muxes fixed at their ports
clock trees, placement      clk_core 289.2 to 323.4 (34.2), pixel 401.9 mean
parasitics, before repair   and 415.5 latest, hclk 7.1 of skew; port
                            registers within 39.7 of the mean
repair after the trees      2,044 hold buffers in func120, then shift
global route                no overflow, 845,658 um; fanout repair 409
                            buffers, setup -463.4 before repair and -5.3
                            after; 3,437 hold buffers at 13 ps in func120,
                            245 in shift (-36.4 before); setup -28.8
detailed route              6 iterations in 29.5 minutes, 0 violations
threshold swaps, first      1,014 cells to SLVT, setup -67.0 to +1.8
layout (no ECO)             (sign-off: -0.6 on scan_out[11])
ECO pass 1, func120         slew 281 to 12 pins, 267 cells added, routed
                            clean, setup -4.4, hold +7.8 at FF
ECO pass 2, func120         2 nets split, 16 swaps, 28 cells added, routed
                            clean, setup +1.1, slew 0 pins, hold +7.7 at FF
finish                      13 clock mux cells to SLVT; 102,918 cells and
                            153,428 fill and decap cells; SLVT 16.6%; the
                            router's checker marks 361 places
==========================  =================================================

Results
=======

The layout targets of tests/layout all pass on the final layout
(009_port_buffers_eco/layout_checks.rpt). The figures are listed below,
run 008 against the two layouts of this run, at SS unless stated.

=============================  ===============  ===============  ===============
Figure                         Run 008          Run 009, no ECO  Run 009, final
=============================  ===============  ===============  ===============
clk_core skew SS / FF          62.3 / 45.1      57.8 / 44.5      59.0 / 45.7
pixel skew SS / FF             50.2 / 40.0      67.1 / 54.1      64.5 / 51.2
clk_core insertion SS          316.7            331.2            333.2
pixel insertion SS (pix_hi /   396.1 / 398.4    428.5 / 432.1    390.1 / 392.2
pix_lo)                                         (fails)
slew over 320 ps, SS           57 pins          281 pins         none
setup, sign-off                met              -0.6 (1 output)  +1.0 (SS)
hold, sign-off                 -9.8 (24 outputs -11.8 (4 scan_in -8.5 (1 scan_in
                               in shift, FF)    paths, shift FF) path, shift FF)
pixel ports, trunk rule        open             pass             pass
mutants caught                 25 of 30         26 of 30         26 of 30
cells without fill             100,263          102,623          102,918
SLVT share                     16.8%            16.7%            16.6%
=============================  ===============  ===============  ===============

``make signoff`` from a clean checkout of a04a0ce, with every stage up to
date by content, ran the full ``signoff run --record`` (which wrote
runs/signoff.csv) and the layout simulations side by side. The sign-off
ended as below (009_port_buffers_eco/verdict.txt)::

    SIGNOFF FAIL ink_compositor (not signed off): 27 passed; failed: slack

The one failing item is hold in shift at FF on scan_in[14] to
u_merge.pix1_q[4]/SI, -8.5 ps (009_port_buffers_eco/worst_paths.txt). Its
input budget counts from the register nearest the mean arrival of
scan_clk. Sign-off takes u_axi_stage_east.skid_data[51]/CLK (327.4 ps at
FF). The flow chooses that register while it reads the constraints, with
scan_en still held at 1, so that only ungated registers count, and with no
parasitics loaded, and took u_fetch.tile_data[115]/CLK (349.0 ps), which
made the path read +8.1 ps on the first ECO pass's database. The hand-off
SDC already chooses as sign-off does (185dd6f), and the flow's own shift
timing must do the same before the next routed repair. The row is in
signoff/pending. Setup met at +1.0 ps (SS), slew on every pin, and every
other check passed. IR drop is 1.33% on VDD and 1.25% on VSS, and power
94.4 mW.

``make views`` and ``make views-open`` on this layout opened 19 of 19
views (009_port_buffers_eco/views_open.txt). The views check's own timing
of the shift SDC reads hold at FF as -10.3 ps, against sign-off's -8.5 ps
(run 008: -18.4 against -9.8).

The routed netlist with SDF delays (tests/clock_mux_layout) again keeps
every edge across a pixel-clock switch and a test-mode entry, with the
low phase narrowed along the tree by the cells' rise and fall asymmetry:
1,383.9 ps at a pixel register at SS (1,399.2 at FF) against 1,417.2 ps,
and 421.0 ps (434.2) at a clk_core register against 444.4 ps. The check
keeps its measure and fails, as a listed miss
(009_port_buffers_eco/mux_layout.txt). The scan shift simulation passed on
the final database (16 of 16 chains).

Mutants
=======

Mutant 8 (bank 7's fetch-through term stuck) is now caught (6f46c69). The
exhaust run sends one 35-segment stream twice, on bank-7 rows and one row
lower, from the same cache and write-back state, and requires every
segment to be taken the same number of cycles after the first, as
doc/interface.rst section 2 states. A stroke in an unmapped tile holds the
tile manager with the pool full, so that two bank-7 words and a forward
reach the read-modify-write unit back to back, and thick segments behind
them keep the extra cycle visible at seg_ready. On the real RTL no segment
moves; on the mutant segment 29 is taken one cycle later. The check is
relative and tuned to eight lanes: with 16 it would still pass on good RTL
but would no longer see this mutant.

The bench catches 26 of 30, the bar. The survivors change no output by
reading the RTL, and the tool's proof left them undecided:

* 5, ingress column bit 1 held at 0: col_low_q feeds only the compare
  against 2731, and clearing bit 1 crosses that bound only for 2732 and
  2733, whose bit 1 is already 0.
* 11, raster read pointer bit 0 in its wrap compare: the pointer never
  exceeds 8.
* 12, fetcher tile count on start: word_valid stays low until start
  reloads it.
* 23, inverted write clock of a line-buffer macro: each write lands half a
  core cycle early with the same address and data, and the pixel side
  reads a half only after its fill tag, sent after the last write, has
  crossed, so no output changes in a zero-delay simulation.
