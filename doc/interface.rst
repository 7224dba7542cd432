.. ============================================================================
..  interface.rst   Ports, registers and ordering rules
.. ============================================================================

==================================================
Ink overlay compositor: interface specification
==================================================

1. Ports
========

Every port except the clocks, the asynchronous inputs and scan is
registered at the block boundary. The ports are listed below by edge.

=====================  ====  =====  ========  =======================================
Port                   Dir   Width  Clock     Function
=====================  ====  =====  ========  =======================================
seg_valid              in    1      clk_core  segment offered
seg_ready              out   1      clk_core  segment taken when both are high
seg_data               in    64     clk_core  segment descriptor
ahb_hsel               in    1      hclk      AHB-Lite slave select
ahb_haddr              in    12     hclk      byte address
ahb_htrans             in    2      hclk      transfer type
ahb_hwrite             in    1      hclk      write
ahb_hsize              in    3      hclk      size (word accesses only)
ahb_hburst             in    3      hclk      burst (not used)
ahb_hprot              in    4      hclk      protection (not used)
ahb_hwdata             in    32     hclk      write data
ahb_hready             in    1      hclk      bus ready
ahb_hreadyout          out   1      hclk      slave ready
ahb_hresp              out   1      hclk      ERROR when high
ahb_hrdata             out   32     hclk      read data
irq                    out   1      hclk      interrupt, active high
hclk                   in    1      -         bus clock, 250 MHz
hresetn                in    1      hclk      bus reset, active low
axiw_rdata             in    256    clk_core  pass-through data, fabric side
axiw_rid               in    27     clk_core  pass-through ID
axiw_rresp             in    2      clk_core  pass-through response
axiw_rlast             in    1      clk_core  pass-through last beat
axiw_rvalid            in    1      clk_core  pass-through valid
axiw_rready            out   1      clk_core  pass-through ready, fabric side
axiw_aresetn           in    1      clk_core  fabric reset of the pass-through
clk_core               in    1      -         core clock, 1.125 GHz
core_rst_n             in    1      async     core reset, active low
axie_rdata             out   256    clk_core  pass-through data, far side
axie_rid               out   27     clk_core  pass-through ID
axie_rresp             out   2      clk_core  pass-through response
axie_rlast             out   1      clk_core  pass-through last beat
axie_rvalid            out   1      clk_core  pass-through valid
axie_rready            in    1      clk_core  pass-through ready, far side
base_pix               in    60     pixel     two 30-bit RGB pixels
base_de                in    1      pixel     data enable
base_hsync             in    1      pixel     horizontal sync, active high
base_vsync             in    1      pixel     vertical sync, active high
comp_pix               out   60     pixel     composited pixels
comp_de                out   1      pixel     data enable, delayed
comp_hsync             out   1      pixel     horizontal sync, delayed
comp_vsync             out   1      pixel     vertical sync, delayed
pix_hi                 in    1      -         pixel clock for 120 Hz, 352.8 MHz
pix_lo                 in    1      -         pixel clock for 60 Hz, 176.4 MHz
pix_sel_lo             in    1      async     selects pix_lo when high
pix_rst_n              in    1      async     pixel reset, active low
scan_clk               in    1      -         scan clock, 100 MHz
scan_en                in    1      scan_clk  scan shift enable
test_mode              in    1      static    test clocks and resets
scan_in                in    16     scan_clk  chain inputs
scan_out               out   16     scan_clk  chain outputs
=====================  ====  =====  ========  =======================================

The north edge holds seg_*, ahb_*, irq, hclk and hresetn. The west edge
holds axiw_* and, just south of them, clk_core and core_rst_n. The east edge
holds axie_*. The south edge holds base_*, comp_*, pix_*, scan_* and
test_mode.

2. Segment stream
=================

A segment is taken at a rising edge of clk_core at which seg_valid and
seg_ready are both high. seg_valid must stay high, with seg_data unchanged,
until the segment is taken. seg_ready does not depend on seg_valid in the
same cycle. A burst into an empty queue is taken at one segment a clock for
at least 16 segments. The descriptor format and the drawing rules are in
the specification (Ink overlay compositor specification, sections 4 to 7).
A segment taken in the two cycles before a core reset takes effect is lost
with the rest of the core's state.

Once the queue is full, segments are taken at the rate at which they are
drawn. That rate depends on the bank of a row (the row modulo 8) only
through the read-modify-write stalls of the specification (section 7.5),
whose rule compares banks and words with each other and treats the eight
banks alike. Every other stage sees a row only by its place in the box and
by its tile. A stream moved down by one pixel row is therefore taken at the
same cycles, counted from its first segment, as the stream itself, when
all of the following hold for both:

* no frame start has reached the core since its reset, so the beam is not
  valid (specification, section 5.2), and no bus command is outstanding;
* the core is idle when the stream is offered, with the same tiles mapped;
* every box lies inside one tile row, short of its last row, and inside
  the panel;
* neither the lookup cache nor a write-back register holds a tile or word
  of the stream.

This holds with the pool full, when the spans of unmapped tiles are
dropped.

3. Pass-through
===============

Each stage is a two-entry register slice. A beat is taken on the west side
when axiw_rvalid and axiw_rready are both high, and given on the east side
when axie_rvalid and axie_rready are both high. Beats leave in order,
unchanged, after at least two clocks, at one beat a clock while axie_rready
stays high. axiw_rready is registered. axiw_aresetn empties both stages.
core_rst_n has no effect on them.

4. Pixel streams
================

base_* are sampled at every rising edge of the pixel clock. comp_* sampled
at a rising edge carry the result of base_* sampled 6 rising edges earlier
(section 9 of the specification), in both pixel modes. During a pixel reset
comp_* are low. comp_pix is free while comp_de is low. A line's first pair
is the one sampled with the rising edge of base_de. Horizontal blanking must
last at least 8 pixel clocks, so that the pipeline can read the first words
of the next line. A line must last at least 272 pixel clocks, from one
rising edge of base_hsync to the next, so that the next line is fetched in
time (specification, section 8.1).

5. Registers
============

5.1 Bus protocol
----------------

The slave is AHB-Lite with a 4 KB map. NONSEQ and SEQ transfers are
accepted, IDLE and BUSY are answered with a zero-wait OKAY. Every access is
treated as a 32-bit word access at haddr[11:2]. Writes to read-only fields
and unmapped addresses are ignored, and reads of unmapped addresses return
0, with OKAY. A read returns the effect of a write whose data phase is its
address phase. An ERROR response takes two cycles, with hreadyout low in the
first. hreadyout is high during hresetn, and a transfer in the first cycle
after its release is accepted.

5.2 Register map
----------------

The registers are listed below.

========  =============  ======  ======  ============================================
Offset    Name           Access  Reset   Fields
========  =============  ======  ======  ============================================
0x000     CTRL           RW      0       [0] BLEND_EN, [1] IRQ_EN
0x004     STATUS         RO/W1C  0       [0] POOL_EXHAUSTED (W1C), [1] STORE_ONLINE,
                                         [2] CMD_BUSY, [3] PALETTE_BUSY, [4] CORE_OK,
                                         [5] PIXEL_OK
0x008     MARGIN         RW      4       [7:0] deadline margin in lines, less than
                                         the frame's line count, and at least 9 at
                                         the shortest line and 4 at the panel's
                                         (specification, section 5.2)
0x00C     RETIRE         RW      0       [12:0] tile index; a write retires the tile
0x010     COMMIT         WO      -       [0] write 1 to commit the palette, reads 0
0x040     PALETTE[0-15]  RW      0       [29:0] RGB of entry i at 0x040 + 4i
0x800     DIRTY[0-255]   RO      -       word k at 0x800 + 4k holds bits 32(k mod 2)+31
                                         to 32(k mod 2) of bitmap word k / 2
========  =============  ======  ======  ============================================

irq is high while POOL_EXHAUSTED and IRQ_EN are both set. CORE_OK and
PIXEL_OK show that the core and pixel domains are out of reset.
STORE_ONLINE shows that the core has finished its sweep. CMD_BUSY shows
that a retire or dirty-bitmap read is outstanding. PALETTE_BUSY shows that a
palette is on its way to the pixel domain, after a commit or around a pixel
reset (section 5.4).

5.3 Wait states and errors
--------------------------

The accesses that wait or fail are listed below. Every other access
completes with no wait state.

==========================================  ===========================================
Access                                      Response
==========================================  ===========================================
write to RETIRE, core in reset              ERROR
read of DIRTY, core in reset                ERROR
write to RETIRE, a command outstanding      waits until the command is acknowledged
read of DIRTY                               waits for any outstanding command, then
                                            for its own result (ERROR if CORE_OK
                                            falls first)
write to MARGIN, a margin transfer          waits until the transfer is acknowledged
outstanding, core out of reset
write to PALETTE or COMMIT while a commit   waits until it is acknowledged
or the palette sent again is outstanding,
pixel domain out of reset
==========================================  ===========================================

A retire write completes as soon as the command is sent, and CMD_BUSY shows
that it is still outstanding. With the core or pixel domain in reset the
margin or palette is kept on the bus side and sent when that domain leaves
reset, and the write does not wait. A write answered ERROR changes no
register.

5.4 Status around a pixel reset
-------------------------------

PIXEL_OK and PALETTE_BUSY follow a pixel reset with fixed delays, counted in
rising edges of hclk and of the selected pixel clock. The reset takes effect
at the second pixel clock edge that samples pix_rst_n low, and its release
at the second edge that samples it high. The palette crossing holds a
request that changes state with every palette it sends to the pixel domain,
which is every commit made while PIXEL_OK reads 1 and the palette sent again
each time the pixel domain or the bus side leaves reset. A pixel or bus
reset returns the request to its first state. A pixel reset clears the
request on the bus side and its acknowledge on the pixel side at different
times, and PALETTE_BUSY reads 1 while the two differ.

The values read with no commit written are listed below. A bus cycle is
named by the hclk edge that starts it, and a STATUS read returns the values
of the cycle of its address phase, together with the effect of a write that
completes in that cycle.

========  ============  ===================================================
PIXEL_OK  PALETTE_BUSY  Bus cycles
========  ============  ===================================================
1         0             before the 2nd hclk edge after the reset takes
                        effect
0         0             from the 2nd hclk edge after the reset takes effect
0         1             from the 3rd hclk edge after the reset takes effect
                        to the 2nd hclk edge after the 2nd pixel clock edge
                        that follows the reset taking effect, with the
                        request in its second state
1         0             from the 2nd hclk edge after the release takes
                        effect
1         1             from the 3rd hclk edge after the release takes
                        effect to the 3rd hclk edge after the 3rd pixel
                        clock edge that follows the 3rd hclk edge after the
                        release
========  ============  ===================================================

Every other cycle of the reset reads 0 for both bits, and PALETTE_BUSY
returns to 0 after the palette sent again. The interval at the entry is
empty when its end comes no later than its start, so at 120 Hz it lasts 0
or 1 bus cycles and at 60 Hz 1 or 2, by the phase of the clocks. Where an
edge of one clock falls on an edge of the other, the order in which the
synchronizers see them is not defined. A commit written during the reset
does not wait (section 5.3) and is carried by the palette sent again.

6. Ordering where requests meet
===============================

Where requests can meet on one address or resource, the outcome is given
below.

==========================================  ===========================================
Requests                                    Outcome
==========================================  ===========================================
two spans into one bank word                both merged, by maximum, in arrival order;
                                            the second reads the first's result
retire against spans of its tile            the retire waits until no span is in the
                                            walker, the raster array or the
                                            read-modify-write pipeline; every earlier
                                            span is cleared with the slot, and every
                                            later span allocates a new slot
fetcher against spans on one bank           spans first; the fetch waits at most 8
                                            cycles, then spans stall and at most two
                                            forced write-back drains go first. The
                                            fetch sees write-back registers but not
                                            spans still in the pipeline
palette write against a pending commit      the write waits for the acknowledge, so
                                            the commit carries the palette as it was
                                            when COMMIT was written
dirty read against a dirty-bit update       served in the order they reach the bitmap
                                            port; the read returns every allocation
                                            and retire that completed before it
split against insertion                     the re-insertion has the insertion port
                                            and the segment offered waits a cycle
two commits before a frame start            the later one is shown
retire of an unmapped tile                  acknowledged with no effect
W1C of POOL_EXHAUSTED against a pool        the bit stays set
event in the same bus cycle
==========================================  ===========================================
