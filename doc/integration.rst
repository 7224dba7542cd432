.. ============================================================================
..  integration.rst   Notes for chip integration
.. ============================================================================

=============================================
Ink overlay compositor: integration notes
=============================================

1. Block
========

``ink_compositor`` is one flat hard block in ASAP7 with 13 SRAM macros
inside. Its signals use M1 to M7, and its supply pins are the M9 straps of
its power mesh. The ports and registers are given in the interface
specification (Ink overlay compositor interface specification), and the
behaviour in the specification (Ink overlay compositor specification).

2. Clocks
=========

The clocks that integration must provide are listed below. Every pair of
functional clocks is asynchronous, and the block synchronizes every
crossing itself.

==========  ============  ==================================================
Clock       Frequency     Requirement
==========  ============  ==================================================
clk_core    1.125 GHz     from the SoC clock controller, running whenever
                          segments or pass-through beats flow
hclk        250 MHz       the fabric's bus clock
pix_hi      352.8 MHz     display PLL, 120 Hz panel timing
pix_lo      176.4 MHz     display PLL, 60 Hz panel timing
scan_clk    100 MHz       test pin, used only with test_mode high
==========  ============  ==================================================

pix_sel_lo may change at any time. Both pixel clocks must run while it
changes, because the glitch-free mux switches on their falling edges. The
panel timing is fixed, so the pixel latency is the same 6 clocks in both
modes. test_mode must change only with the functional clocks stopped and
scan_clk low.

3. Resets
=========

Each domain has its own active-low reset, which may be asserted at any
time and must be held for at least 32 ns with every clock running. The
block synchronizes both edges of core_rst_n and pix_rst_n. hresetn must be
released on an hclk edge, as AMBA requires. axiw_aresetn belongs to the
display fabric and is synchronous to clk_core. The effect of each reset
alone is given in section 2.3 of the specification. After a core reset the
block sweeps its memories for 2,048 core clocks before it takes segments
(STORE_ONLINE in the STATUS register).

4. Edges and pins
=================

Pins are placed on the edge of the neighbour they face, as listed below.

=======  ===========================================================================
Edge     Pins
=======  ===========================================================================
north    seg_*, ahb_*, irq, hclk, hresetn
west     axiw_* (display fabric), then clk_core and core_rst_n just south of them
east     axie_* (far side of the pass-through)
south    base_*, comp_*, pix_hi, pix_lo, pix_sel_lo, pix_rst_n, scan_*, test_mode
=======  ===========================================================================

The pass-through adds two register stages (two clocks at least) between
the axiw_* and axie_* pins and keeps the AXI4 read-data channel's order and
back-pressure.

5. Timing budgets
=================

Each port's budget outside the block is listed below, as a share of the
period of its clock.

======================  ====================  ==================================
Ports                   Clock                 Outside delay, each way
======================  ====================  ==================================
seg_*, axiw_*, axie_*   clk_core              400 ps
ahb_*, irq              hclk                  50% of the period
base_* in               pixel clock           1,134 ps (func120), 2,270 ps (func60)
comp_* out              pixel clock           1,276 ps (func120), 2,551 ps (func60)
other clocked ports     their clock           45% of the period
all ports in shift      scan_clk              50% of the period
======================  ====================  ==================================

6. Test
=======

Scan has 16 chains (scan_in[i] to scan_out[i]): 12 on clk_core, one on
hclk and three on the pixel clock. The chains are stitched by the layout
flow. In shift mode (test_mode and scan_en high) every chain runs on
scan_clk. The clock-mux and reset-synchronizer flip-flops are not on any
chain.

7. Power
========

The block has one supply pair, VDD and VSS. For IR-drop analysis the
macros are taken at 3.0 mW per 256x128 bank, 2.0 mW for the 2048x39 tile
map and 1.0 mW per 128x64 macro. The block's own static drop is held to 3%
of the supply on each rail, and the level above must share out its own
limit with it, since the drops add.
