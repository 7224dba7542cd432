.. ============================================================================
..  integration.rst   Notes for chip integration
.. ============================================================================

=============================================
Ink overlay compositor: integration notes
=============================================

1. Block
========

``ink_compositor`` is one flat hard block in ASAP7 with 13 SRAM macros
inside. The die is 164.00 x 328.05 um (163.998 um wide in the abstract),
and the core lies 2.16 um inside every edge. Signals use M1 to M7 and the
signal pins stand on M4 and M5. M8 and M9 carry only the power grid, whose
M9 straps are the supply pins. The abstract obstructs M1 to M9 over the
whole die, so the chip routes no wire across the block.

The ports and registers are given in the interface specification (Ink
overlay compositor: interface specification, sections 1 and 5), and the
behaviour in the specification (Ink overlay compositor: specification).
Figures measured on the layout come from run 010 (run 009's routed layout
after the one-corner hold ECO), which `make signoff` signed off (SIGNOFF
PASS) from a clean checkout of commit ac55131.

2. Pins
=======

Each pin faces the neighbour it connects to. The edges are listed below,
with the pins in order along the edge.

=====  =====  =====  =====================  ================================================
Edge   Layer  Pins   Span (um)              Pins in order
=====  =====  =====  =====================  ================================================
north  M5     162    x 16.81 to 147.18      seg_valid, seg_ready, seg_data, ahb_*, irq,
                                            hclk, hresetn (west to east)
west   M4     291    y 150.11 to 177.95     axiw_aresetn, axiw_rdata, axiw_rid, axiw_rlast,
                                            axiw_rready, axiw_rresp, axiw_rvalid, clk_core,
                                            core_rst_n (north to south)
east   M4     288    y 150.20 to 177.85     axie_rdata, axie_rid, axie_rlast, axie_rready,
                                            axie_rresp, axie_rvalid (north to south)
south  M5     165    x 16.81 to 147.18      base_*, comp_*, pix_hi, pix_lo, pix_rst_n,
                                            pix_sel_lo, scan_clk, scan_en, scan_in,
                                            scan_out, test_mode (west to east)
=====  =====  =====  =====================  ================================================

Every pin is 0.024 um wide and reaches 0.240 um into the die from its edge.
The west and east pins stand on every other M4 track (0.096 um apart) in a
29.7 um band centred at y 164.0 um, where the macro rows leave a corridor
for the pass-through. The north and south pins are spread about 0.8 um
apart.

3. Clocks
=========

The clocks that the chip must provide are listed below. Every pair of
functional clocks is asynchronous, and the block synchronizes every
crossing itself. Hold uncertainty is 10 ps on every clock.

==========  =====  ===========  ==================  ==========================
Clock       Edge   Period (ps)  Setup uncertainty   Timed in
==========  =====  ===========  ==================  ==========================
clk_core    west   888.8        26.7 ps             func120, func60
hclk        north  4000.0       120.0 ps            func120, func60
pix_hi      south  2834.4       85.1 ps             func120
pix_lo      south  5668.9       170.1 ps            func60
scan_clk    south  10000.0      300.0 ps            shift
==========  =====  ===========  ==================  ==========================

pix_hi and pix_lo both reach the glitch-free pixel mux in every mode, and
each clocks its own side of the mux synchronizers even when the other is
selected. clk_core, hclk and the pixel mux output each pass a test mux
that selects scan_clk while test_mode is high.

The port budgets of section 5 count from the mean arrival of the clock at
the domain's registers, not from the clock pin. The chip's tree must
therefore deliver its edge to the block's clock pin earlier than to its
own sinks by the block's insertion delay. The insertion measured in run
009 is listed below, with the latest register for comparison.

==========  ==============  ==============  ==============  ================
Clock       Mean SS (ps)    Mean TT (ps)    Mean FF (ps)    Latest SS (ps)
==========  ==============  ==============  ==============  ================
clk_core    299.9           244.0           215.1           333.2
pix_hi      366.8           300.7           266.7           390.1
pix_lo      368.9           302.1           267.5           392.2
==========  ==============  ==============  ==============  ================

The Liberty views give the insertion of every clock, hclk included, as
their clock-tree-path arcs. Skew inside clk_core, the pixel domain and
hclk is 59.0, 64.5 and 9.2 ps at SS, within the 80 ps target.

4. Resets
=========

Each domain has its own active-low reset, which may be asserted at any
time and must be held for at least 32 ns with every clock running. The
block synchronizes both edges of core_rst_n and pix_rst_n. hresetn must be
released on an hclk edge, as AMBA requires. axiw_aresetn belongs to the
display fabric and is synchronous to clk_core. The effect of each reset
alone is given in the specification (Ink overlay compositor:
specification, section 2.3). After a core reset the block sweeps its
memories for 2,048 core clocks before it takes segments (STORE_ONLINE in
the STATUS register).

core_rst_n, pix_rst_n and pix_sel_lo are asynchronous. Each reaches only
its synchronizer, within 700 ps of the pin and with no hold check, so the
chip may drive them from any clock or none.

The pixel mux has no reset. From power-up its enables settle within four
periods of the slower pixel clock (22.7 ns), which the 32 ns reset pulse
covers when both pixel clocks run through it.

5. Port budgets
===============

The outside delay of each group of clocked ports is listed below for each
mode. It is the largest delay allowed outside the block, counted from the
mean clock arrival of section 3. The smallest is 0 ps. In shift every
clocked port counts from scan_clk.

=================================  ========  ==========  ==========  ==========
Ports                              Clock     func120     func60      shift
=================================  ========  ==========  ==========  ==========
seg_*, axiw_*, axie_*              clk_core  400 ps      400 ps      5,000 ps
scan_in[11:0], scan_out[11:0]      clk_core  400 ps      400 ps      5,000 ps
ahb_*, irq                         hclk      2,000 ps    2,000 ps    5,000 ps
hresetn                            hclk      2,000 ps    2,000 ps    5,000 ps
scan_in[12], scan_out[12]          hclk      1,800 ps    1,800 ps    5,000 ps
base_*                             pixel     1,134 ps    2,270 ps    5,000 ps
comp_*                             pixel     1,276 ps    2,551 ps    5,000 ps
scan_in[15:13], scan_out[15:13]    pixel     1,276 ps    2,551 ps    5,000 ps
scan_en                            scan_clk  held at 0   held at 0   5,000 ps
test_mode                          none      held at 0   held at 0   held at 1
=================================  ========  ==========  ==========  ==========

The budgets assume a BUFx4_ASAP7_75t_R driving every input and 4 fF on
every output. The shift constraints (constraints/shift.sdc) time scan_en as
an input rather than holding it at 1 by case analysis, because OpenSTA
passes no clock edge through a clock gate whose SE is held at 1 and would
leave every gated register untimed. hresetn drives ahb_hreadyout high
without waiting for an hclk edge. That port-to-port path has no setup check
(its hold check stays): in the functional modes because the fall of hresetn
is sampled by no component and its rise leaves ahb_hreadyout high, and in
shift because only scan_out is compared.
The SDC views carry the budgets against a register clock pin of the block's
netlist chosen at the mean arrival, so they hold for that netlist only.

Sign-off also bounds every register on a port path to 44.4 ps from the
domain's mean clock arrival; its clocks check passes on run 010's layout.
The register nearest the mean differs by corner (in shift at FF it is
u_axi_stage_east.skid_data[51]/CLK), and the written SDC names the one that
the flow's timing of that view chose.

6. Pass-through
===============

The pass-through carries the display fabric's read-data channel in two
register stages. The west stage stands beside the west pins and the east
stage beside the east pins, with about 130 um of M6 between them. Beats
leave in order after at least two clocks (Ink overlay compositor:
interface specification, section 3). axiw_rready is registered, and
axie_rready reaches only the east stage, so no path runs from edge to
edge inside one clock.

Both edges take the clk_core budget of section 5, at most 400 ps and at
least 0 ps outside. The worst slack at each edge on run 010's layout is
listed below, measured in func120 with the hand-off netlist, SPEF and SDC
(`make views-open` writes the table to views_open/passthrough.rpt in the
run folder; tests/views/edges.py).

===============================  ===========  ==========  ==========  ==========
Ports                            Check        SS (ps)     TT (ps)     FF (ps)
===============================  ===========  ==========  ==========  ==========
axiw_* inputs (west)             setup        10.1        128.9       178.2
                                 hold         100.8       63.6        37.8
axiw_rready output (west)        setup        300.8       349.4       377.2
                                 hold         130.2       88.1        64.3
axie_* outputs (east)            setup        197.9       285.2       333.3
                                 hold         92.0        60.4        42.1
axie_rready input (east)         setup        20.8        137.0       201.7
                                 hold         77.1        46.7        27.5
===============================  ===========  ==========  ==========  ==========

Every edge meets its budget at every corner, so the chip may use the full
400 ps at both edges. The west inputs have the least margin, 10.1 ps of
setup at SS.

7. Clock switching and test mode
================================

7.1 Pixel clock mux
-------------------

pix_sel_lo may change at any time, and both pixel clocks must run until
the switch completes. Outside a switch and the power-up reset, the
unselected pixel clock may stop. Each side of the mux synchronizes its
enable on the falling edges of its own clock. The old clock's enable falls
at its second or third falling edge after the change, and the new clock's
enable rises at its second or third falling edge after that, so a switch
takes at most three periods of each clock (25.5 ns). The mux output stays
low for at least one low phase of each clock across a switch, so no pulse
is shorter than the faster clock's high phase. The pixel domain sees no
edge meanwhile and pixels presented then are not sampled, so pix_sel_lo
should change only between frames or during a pixel reset. The panel
timing is fixed, so the pixel latency is 6 clocks in both modes.

The switching has been simulated with the kit's cell models (shortest
pulse 1,417.2 ps against the 1,417.2 ps high phase of pix_hi) and on the
routed netlist of run 010 with SDF delays at SS and FF. On the layout a
switch adds no short pulse, but the clock cells delay a fall a few ps more
than a rise, so the low phase of a 50% clock narrows along the tree: at a
pixel register it is 1,383.9 ps at SS (1,399.2 at FF) against the 1,417.2 ps high phase of
pix_hi, and at a clk_core register 421.0 ps (434.2 at FF) against 444.4 ps.

7.2 Test mode
-------------

The test muxes are plain AND-OR gates, so test_mode must change only while
every clock that reaches them is stopped low. Shift is entered in the
following order.

1. Stop clk_core, hclk, pix_hi, pix_lo and scan_clk low, each after a full
   high phase.
2. Raise test_mode and scan_en.
3. Start scan_clk. The functional clocks may run again, because the test
   muxes hold them off.

Shift is left in the following order.

1. Stop scan_clk and every running functional clock low.
2. Lower scan_en and test_mode.
3. Start the functional clocks, then assert core_rst_n, pix_rst_n,
   hresetn and axiw_aresetn for at least 32 ns. The registers hold scan
   data, and test_mode kept the synchronized resets inactive.

Only shift is constrained. Capture (test_mode high, scan_en low) has no
mode of its own in the constraints. Scan has 16 chains (scan_in[i] to
scan_out[i]), 12 on clk_core, one on hclk and three on the pixel clock.
The clock-mux and reset-synchronizer flip-flops are not on any chain.

8. Power
========

The block has one supply pair, VDD and VSS. The corners of the hand-off
views are listed below.

=======  ========  ===========
Corner   Supply    Temperature
=======  ========  ===========
SS       0.63 V    100 C
TT       0.70 V    25 C
FF       0.77 V    0 C
=======  ========  ===========

The supply pins are eight VDD and eight VSS straps on M9, each 1.6 um wide,
running from y 2.151 to 325.899 um. The straps of one net are 21.6 um
apart, with the first VSS strap at x 5.36 um and the first VDD strap at x
8.56 um. The chip's grid must connect every strap, because the block's
grid has no other supply entry. The layers of the block's grid are listed
below.

=======  ==========  ===========  ============  ==========  =========================
Layer    Direction   Width (um)   Spacing (um)  Pitch (um)  Use
=======  ==========  ===========  ============  ==========  =========================
M1, M2   horizontal  0.018        -             row         cell rails
M5       vertical    0.120        0.072         5.4         straps, 2.7 over macros
M6       horizontal  0.288        0.096         5.4         straps
M7       vertical    0.544        0.352         21.6        straps
M8       horizontal  1.600        1.600         21.6        straps
M9       vertical    1.600        1.600         21.6        straps and supply pins
=======  ==========  ===========  ============  ==========  =========================

The macros block M1 to M4 only. The M5 straps over them drop onto their M4
supply rails.

The static IR drop of run 010 is 1.33% of the supply on VDD and 1.25% on
VSS (9.3 mV). It is an estimate from the power of the sign-off workload at
TT (94.4 mW), in which every macro instance carries the power listed below
on top of its Liberty view's own, 30.0 mW in all.

====================  =====  ===============  ==========
Macro                 Count  Power each (mW)  Total (mW)
====================  =====  ===============  ==========
fakeram_256x128       8      3.0              24.0
fakeram7_2048x39      1      2.0              2.0
fakeram7_128x64       1      1.0              1.0
fakeregfile_128x64    3      1.0              3.0
====================  =====  ===============  ==========

The block's own drop is held to 3% of the supply on each rail, and the
chip must share its own limit with it, since the drops add.

9. Hand-off views
=================

The views are written from the final layout into ``build/flow/views`` by
``make views``. Each view and the target that writes it are listed below.

=================================  ===================  ==========================================
File                               Target               Contents
=================================  ===================  ==========================================
ink_compositor.gds                 views-gds            stream of the layout, in which the four
                                                        SRAM masters are empty cells for the
                                                        macros' own layouts to replace
ink_compositor.lef                 views-lef            abstract with pins, M9 supply straps and
                                                        obstructions on M1 to M9
ink_compositor.v                   views-netlist        netlist without fill, decap, tap cells or
                                                        supply connections, for timing
ink_compositor_physical.v          views-netlist        netlist with every cell and the VDD and
                                                        VSS connections
ink_compositor.spef                views-spef           parasitics of every net
ink_compositor_slow.lib            views-lib-slow       timing model at SS
ink_compositor_typical.lib         views-lib-typical    timing model at TT
ink_compositor_fast.lib            views-lib-fast       timing model at FF
ink_compositor_func120.sdc         views-sdc-func120    constraints of func120
ink_compositor_func60.sdc          views-sdc-func60     constraints of func60
ink_compositor_shift.sdc           views-sdc-shift      constraints of shift
=================================  ===================  ==========================================

The platform's extraction rules hold a single RC corner, so the one SPEF
serves SS, TT and FF alike, and only the cell libraries change with the
corner. Each Liberty view is written in a session of its own corner from
the func120 constraints, without the port driving cells. Its pixel arcs
are therefore related to pix_hi, and func60 is timed with the netlist,
SPEF and func60 SDC. The Liberty views list VDD and VSS as input pins of
zero capacitance, which the chip's tools must treat as supply
connections.

``make views-open`` opens every view once in the tool that reads it: the
abstract in OpenROAD with the technology and macro LEFs, the stream in
KLayout, both netlists in Yosys, each Liberty view and each SDC in
OpenSTA, and the netlist with the SPEF and every mode's SDC in OpenSTA at
each corner, where it also tables the pass-through edges' worst slack
(section 6). It fails on a view that does not open, on a loaded net
without parasitics, on an unconstrained endpoint and on a pass-through
edge without a slack at any corner.
