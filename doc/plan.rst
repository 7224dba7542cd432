.. ============================================================================
..  plan.rst   Ink overlay compositor specification
.. ============================================================================

=========================================
Ink overlay compositor: specification
=========================================

1. Design
=========

The ink overlay compositor sits on the internal panel's display pipe of a
tablet display processor. It draws the newest stylus strokes into scanout
ahead of the GPU. The ink predictor sends segment descriptors on a
valid/ready stream. Segments are ordered by their top scan line in a
16-entry queue, rasterized as antialiased capsules into a sparse store of
4-bit coverage, fetched one line ahead of the beam into a double line buffer,
and blended in palette colour over the base pixel stream, two pixels per
pixel clock, with a fixed latency.

The block is one flat level, ``ink_compositor``, in ASAP7. It has four
functional clocks, a scan clock and 13 SRAM macros. It also carries two
pipeline stages of the display fabric's 256-bit read-data channel from its
west edge to its east edge. The ports and registers are given in the
interface specification (Ink overlay compositor interface specification).

The main sizes are listed below.

============================  ==========================================
Item                          Value
============================  ==========================================
Panel                         2732 x 2048 pixels
Tile                          32 x 32 pixels, 86 x 64 tiles
Coverage                      4 bits a pixel, merged by maximum
Pool                          64 tile slots in eight 256x128 banks
Lanes (``LANES``)             8, set from the trial synthesis (16 is legal)
Queue                         16 entries in flip-flops
Pixel pipeline                two 30-bit RGB pixels a clock, 6 clocks
Size                          about 87,000 cells (corrected from about
                              50,000 after trial synthesis)
============================  ==========================================

The requirements estimate the block at about 50,000 cells (Requirements:
ink overlay compositor, first paragraph) with 16 lanes, and accept 8 to
24 lanes after trial synthesis. Trial synthesis gave 112,669 cells at
LANES 16 and 87,442 at LANES 8 (runs/001_trial_synthesis.rst). LANES is
therefore 8, the least lane count that the requirements accept (a lane
count must divide the 32-pixel tile, so 8 and 16 are the only accepted
values, section 4.5), and the planned size is
corrected to about 87,000 cells. The units are larger than the first
estimate because the requirements fix their storage and widths (the
16-entry queue of 87-bit entries with its compare registers, eight 128-bit
write-back registers and four bank muxes in the read-modify-write unit,
four copies of the palette, six 10-bit multiply-accumulates in the blend);
no unit was shrunk or padded to approach either figure. The RTL
synthesizes to 86,439 cells (c01de07; release 1.0's RTL, 673a7e5, to
86,114).

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

Every pair of functional clocks is asynchronous. The clocks are listed
below with the contents of their domains.

===========  =========  ============  ==========================================
Clock        Port       Period (ps)   Domain contents
===========  =========  ============  ==========================================
clk_core     clk_core   888.8         ingress, queue, rasterizer, tile store,
                                      line fetcher, line-buffer writes,
                                      pass-through
hclk         hclk       4000          AHB-Lite slave, registers, palette master
pix_hi       pix_hi     2834.4        pixel domain in func120
pix_lo       pix_lo     5668.9        pixel domain in func60
scan_clk     scan_clk   10000         every scan flip-flop in shift
===========  =========  ============  ==========================================

The pixel domain runs on the output of one glitch-free mux that selects
pix_lo while the asynchronous input ``pix_sel_lo`` is high. Each source has a
two-flop synchronizer on its falling edge with cross-coupled enables, so the
output stays low for at least one low phase of each clock across a switch.
Each domain root (core, bus, pixel) then passes a test mux that selects
scan_clk while ``test_mode`` is high. Test muxes are switched only with the
functional clock stopped and scan_clk low.

2.2 Modes
---------

No generated clock is created on a mux output. The selected clock
propagates through the mux, which is fixed by case analysis. The modes are
listed below.

==========  ============================================  ============================
Mode        Case analysis                                 Clocks timed
==========  ============================================  ============================
func120     test_mode 0, scan_en 0, pixel mux on pix_hi   clk_core, hclk, pix_hi
func60      test_mode 0, scan_en 0, pixel mux on pix_lo   clk_core, hclk, pix_lo
shift       test_mode 1                                   scan_clk on every chain
==========  ============================================  ============================

In shift, scan_en is high throughout but is timed as an input with the
other shift ports rather than held by case analysis. OpenSTA passes no
clock edge through a clock gate whose SE is held at 1, so every register
behind a gate would otherwise go untimed.

2.3 Resets
----------

Each domain has its own active-low reset port. Assertion and release of
``core_rst_n`` and ``pix_rst_n`` are both synchronized by two flip-flops in
the domain, and the synchronized reset clears the logic and gates the ports
on the same clock edge. No asynchronously changing signal reaches logic that
keeps running. ``hresetn`` follows AMBA (released on an hclk edge by the
system) and resets the AHB interface directly. The pass-through stages have
the fabric's own synchronous reset ``axiw_aresetn``, which clears only their
valid flags. In test_mode the synchronized resets are held inactive.

A domain's reset reaches the other two domains through two-flop
synchronizers of the synchronized reset. Each reset must be held low for at
least 32 ns with every clock running, which covers the domain's own
synchronizer (at most 2 cycles), the far synchronizers (at most 3 cycles of
pix_lo, 17 ns) and one far clock period for the pulse to be seen.

The effect of each reset alone is given below.

================  ===========================================================
Reset             Effect
================  ===========================================================
core_rst_n        Clears every core register and then sweeps the tile map,
                  the dirty bitmap and all eight banks to zero (2,048 cycles,
                  section 7.7). seg_ready is low from the edge at which the
                  synchronized reset takes effect until the sweep ends. The
                  bus side answers retire writes and dirty-bitmap reads with
                  an ERROR response while the core is in reset, and an
                  outstanding command is abandoned (a waiting read ends with
                  ERROR). The bus and pixel sides see the reset at their 2nd
                  clock edge after it takes effect, when CORE_OK falls, and
                  a command result that has arrived before then completes
                  its access with OKAY. The pixel side clears both
                  line-buffer fill tags, so base pixels pass unchanged until
                  lines are fetched again. The bus side keeps the margin and
                  sends it again when the core leaves reset. The
                  pass-through is untouched.
pix_rst_n         Clears the sync and enable bits of the pixel pipeline, the
                  line counter, both fill tags and the palette copies.
                  comp_* are driven low. The core ignores the line count
                  until the next frame start has crossed, and the fetcher
                  stops. The bus side finishes any palette commit at once
                  and sends the committed palette again when the pixel
                  domain leaves reset.
hresetn           Resets the registers to their reset values, with
                  hreadyout high during reset. A palette or margin transfer
                  in flight is abandoned, and the reset values are sent
                  again when the bus side leaves reset. The core and pixel
                  sides keep their copies until then.
axiw_aresetn      Clears the valid flags of both pass-through stages.
================  ===========================================================

3. Data flow and pipeline
=========================

Data flows north to south. The units, their clocks and their functions are
listed below.

==============  ========  =======================================================
Unit            Clock     Function
==============  ========  =======================================================
seg_ingress     core      input register slice, box and row window, discard of
                          segments that draw nothing
seg_queue       core      16 sorted entries, one-cycle insert, head split
capsule_setup   core      per-segment constants (length, direction, reciprocals,
                          box, start terms), multi-cycle
span_walker     core      visits the box in columns LANES wide, rows fastest
raster_array    core      LANES raster lanes, span FIFO with credits
tile_manager    core      tile lookup, slot allocation, dirty bits, retire,
                          dirty reads, tile-map port for the fetcher, sweep
coverage_rmw    core      bank read, bank mux, forward, maximum merge,
                          write-back registers, fetch and clear ports
line_fetcher    core      fetches the next line into the line buffer
beam_tracker    core      beam line, frame line count and frame parity
ahb_regs        bus       AHB-Lite slave, registers, palette master
line_counter    pixel     free-running line count and its Gray code, frame start
pixel_merge     pixel     line-buffer read, palette lookup, blend, fixed latency
axi_pipe_stage  core      two-entry register slice of the pass-through (two)
==============  ========  =======================================================

4. Segment descriptor and geometry
==================================

4.1 Descriptor
--------------

A descriptor is 64 bits. Positions are in 1/16 pixel. A pixel with integer
coordinates (px, py) has its centre at (16 px + 8, 16 py + 8) in these units.

=========  =======  =============================================================
Bits       Field    Meaning
=========  =======  =============================================================
63:48      x0       start x, unsigned 12.4
47:33      y0       start y, unsigned 11.4
32:23      dx       end minus start in x, signed 5.4
22:13      dy       end minus start in y, signed 5.4
12:4       width    capsule diameter, unsigned 5.4
3:0        color    palette index
=========  =======  =============================================================

The end point is (x1, y1) = (x0 + dx, y0 + dy). The capsule is every point
within width / 2 of the segment from start to end.

4.2 Box and row window
----------------------

The ingress computes the pixel box that can receive coverage, with
whc = (width + 1) >> 1 and arithmetic shifts (floor):

* px_lo = (min(x0, x1) - whc - 16) >> 4 and px_hi = (max(x0, x1) + whc + 16) >> 4;
* row_lo = (min(y0, y1) - whc - 16) >> 4 and row_hi = (max(y0, y1) + whc + 16) >> 4.

A descriptor is accepted and discarded when width is 0, px_hi < 0,
px_lo > 2731, row_hi < 0 or row_lo > 2047. Otherwise the box is clamped to
the panel (x 0 to 2731, rows 0 to 2047), and the clamped rows are the
descriptor's row window (top, bottom). The queue may later narrow the window
(section 5).

4.3 Setup constants
-------------------

Capsule setup computes the constants below once per segment, in integers.
``>>>`` is an arithmetic shift (floor) and ``isqrt`` the integer square root
(floor).

=============  =================================================================
Constant       Definition
=============  =================================================================
length         isqrt(dx * dx + dy * dy), 0 to 724
inverse        floor(2^22 / length), when length > 0
dir_x, dir_y   (dx * inverse) >>> 10 and (dy * inverse) >>> 10; 4096 and 0
               when length is 0
width_sq       width * width
width_inv      floor(2^16 / width)
col_first      px_lo_clamped / LANES
col_last       px_hi_clamped / LANES
row_first      top of the row window
row_last       bottom of the row window
along_start    qx * dir_x + qy * dir_y, at the first span
across_start   qy * dir_x - qx * dir_y, at the first span
=============  =================================================================

Here qx = 16 * (col_first * LANES) + 8 - x0 and qy = 16 * row_first + 8 - y0
are the offsets of the first span's lane 0 pixel centre from the start point.

4.4 Coverage of a pixel
-----------------------

For a pixel with offsets qx = 16 px + 8 - x0 and qy = 16 py + 8 - y0:

1. A = qx * dir_x + qy * dir_y and E = qy * dir_x - qx * dir_y.
2. a = A >>> 12 and e = E >>> 12 (1/16 pixel).
3. t = a when a < 0, a - length when a > length, else 0.
4. e and t are each saturated to the range -1023 to 1023.
5. d2 = e * e + t * t.
6. diff = width_sq - 4 * d2, saturated below at -2^19.
7. c = ((diff * width_inv) >>> 18) + 8, and the coverage is c clamped to
   0 to 15.

This is clamp((r^2 - d^2) * k + 1/2) in sixteenths, with r = width / 2 and
k = 1 / (2r). Pixels beyond x = 2731 get coverage 0. The saturations in
steps 4 and 6 never change a result, because coverage is already 0 there.

4.5 Spans and lanes
-------------------

The walker visits columns col_first to col_last and, within each column,
rows row_first to row_last (rows fastest). A span is one (column, row)
pair and covers pixels col * LANES to col * LANES + LANES - 1 of one row.
LANES divides the 32-pixel tile, so a span never straddles a tile or a bank
word. Lane i of a span computes its pixel's coverage from the span's terms
as A = along + i * 16 * dir_x and E = across - i * 16 * dir_y, which equals
step 1 exactly. The walker keeps along and across exactly by adding
16 * dir_y and 16 * dir_x for each row, and 16 * LANES * dir_x and
-16 * LANES * dir_y for each column from the column's top.

A span whose lanes all have coverage 0 is dropped before the tile manager,
so it allocates nothing. Lane i of a span supplies nibble i (bits 4i+3 to
4i) of the span's coverage.

5. Segment queue
================

5.1 Keys and insertion
----------------------

Each entry holds the descriptor, its row window and a frame bit. Its key is
{frame bit XOR frame parity, top}, 12 bits, so entries for the current
frame sort ahead of entries for the next frame. An insertion places the new
entry before the first entry whose key is greater, and after every entry
with an equal key. The insertion takes one cycle: 16 parallel 12-bit
compares, a select from the compare vector and a shift of the entries. The
compares are made in an arrival register one cycle ahead and kept in step
with the entries, so the insert cycle itself is the select and the shift.
A new descriptor is inserted with the current frame parity.

The insertion port takes one entry a cycle, either from the ingress or a
re-insertion from the head. A re-insertion has priority, and the ingress
waits that cycle. With 16 entries held, the ingress waits unless the head
leaves in the same cycle without a re-insertion.

5.2 Beam and head test
----------------------

The beam tracker gives the beam line B (the line being displayed, counted
from the frame's first active line), the line count L of the last complete
frame (0 until known) and the frame parity P, which flips at each frame
start. M is the deadline margin in lines. Only the head is tested, once a
cycle, with B, L, M and P registered together, so a frame start changes B
and P in the same test. Rows below lim = B + M cannot be drawn before the
fetcher reads them in this frame.

For a head of the current frame (frame bit equal to P):

* top >= lim: the whole entry goes to the rasterizer.
* top < lim <= bottom: rows lim to bottom go to the rasterizer, and rows
  top to lim - 1 are re-inserted with the next-frame bit, in the same cycle.
* bottom < lim: the whole entry is re-inserted with the next-frame bit,
  even while the rasterizer is busy.

A head of the next frame is held until the beam has passed its bottom row
(bottom < B), so drawing it never tears a line that is being fetched. Then
rows below lim2 = B - L + M, the margin measured from the next frame's line
0, would be late for the next frame too, which can only happen in the last
M lines of a frame. With L known:

* top >= lim2: the whole entry goes to the rasterizer.
* top < lim2 <= bottom: rows lim2 to bottom go to the rasterizer and rows
  top to lim2 - 1 are re-inserted with the next-frame bit.
* bottom < lim2: the head is held until the frame parity flips.

With L unknown, only the first condition is applied to a next-frame head.
While the beam is not valid (after a reset of either domain, until a frame
start has crossed), every head goes to the rasterizer whole.

At a frame start every entry of the ending frame has normally been
deferred, because the beam passes every row in vertical blanking, and the
next-frame entries become entries of the new frame. An entry that is left
over (a row window below the frame's own line count, in short test frames)
keeps its place, and insertion by the first greater key keeps every entry.
The compare vector is a thermometer in every other case.

M must be at least 9 lines at the shortest line of section 8.1 (272 pixel
clocks at 120 Hz, 867 core clocks) and at least 4, the reset value, at the
panel's line of about 1,400 pixel clocks, so that a row sent at lim is
merged before it is fetched. The row is fetched when the beam moves to
lim - 1, at least M - 2 lines after the test. Up to then the rasterizer can
hold three segments: the one being walked, one in the setup's output
register and the head. Each has at most 670 spans (10 columns of 67 rows)
and 16 lookup misses. A span takes at most two core clocks, one of them for
a write-back register drain (section 7.5), and a miss at most five more.
With 38 clocks from the head to its first span, 14 through the pipeline and
3 for the test, the three segments are merged within
38 + 3 x 1,420 + 14 + 3 = 4,315 clocks. Each line's fetch also holds spans
for at most 3 clocks a bank read, 192 clocks, so M - 2 lines must cover
4,315 + 192 (M - 1) clocks. Retires and a full pool add their own time and
are not counted.

6. Rasterizer
=============

Capsule setup accepts the head, computes the constants of section 4.3 over
several cycles, one segment at a time, and hands them to the walker. It
works on the next segment while the walker draws the current one. Capsule
setup takes 37 core cycles a segment (19 when dx and dy are both 0), so a
segment of fewer than 37 spans is drawn at one segment per 37 cycles. The
walker issues one span a clock while the raster array gives it a credit. The
raster array holds LANES lanes, each pipelined for the core clock, and a
span FIFO that absorbs every span in flight when the tile manager stalls.
The walker starts no new segment while the tile manager holds it for a
retire.

7. Tile store
=============

7.1 Tile map
------------

The 2048x39 tile map holds three tiles a word. Tile (tx, ty) is in word
ty * 29 + tx / 3, field tx mod 3, at bits 13f + 12 to 13f. A field holds
valid (bit 0), slot (bits 6:1), colour (bits 10:7) and two zero bits. Words
1,856 to 2,047 are unused. The tile index used by the retire command is
ty * 86 + tx.

7.2 Dirty bitmap
----------------

The 128x64 dirty bitmap holds one bit a tile, at word ty * 2 + tx / 64, bit
tx mod 64. The bit is set when the tile gets a slot and cleared when the
tile is retired.

7.3 Slot allocation
-------------------

A span first looks up its tile in a small lookup cache, then in the tile
map. A tile that is not mapped gets the lowest free slot of the 64-bit free
mask, and its field is written with the slot and the span's colour. A tile
keeps that colour until it is retired. A lookup miss stalls the spans while
the tile map is read and, for an allocation, written.

When no slot is free, the span is dropped, the walker continues, and the
sticky status bit POOL_EXHAUSTED is set. The tile stays unmapped, so a
later span of it tries again.

7.4 Coverage banks
------------------

Row r of slot s is in bank r mod 8 at address 4 s + r / 8. A bank word holds
the 32 pixels of a tile row, pixel i in bits 4i+3 to 4i. A span lands in
part (col * LANES mod 32) / LANES of the word.

7.5 Read-modify-write
---------------------

The read-modify-write pipeline takes one span a clock in four stages:
address and bank read, bank mux with forward, maximum merge, write-back.
The merge takes each nibble of the span's part as the maximum of the old and
new values and keeps the other parts.

Each bank has a one-word write-back register with an address tag and a
dirty flag. A merged word always goes to its bank's register. When its bank
is free in that cycle the word is also written through and the register
stays clean. A dirty register drains into the bank in a cycle with no read
of that bank, and stays as a clean copy. A read of a word that is in the register, clean or
dirty, is served from it, and so is any read of a word that an older span
is still merging. A new word for a bank whose register is dirty with
another address and whose bank is read in that cycle stalls the input for
one cycle while the register drains. A read served by forwarding does not
use the bank. The bank of a row is the row modulo 8, so one bank is read for
two different words in consecutive cycles only by a one-row column pair that
starts on an odd part, by a column of 8k + 1 rows, or across a segment
boundary. The reference model counts one such stall in the workload case.

The line fetcher uses bank cycles that the spans leave free. After it has
waited 8 cycles for one bank, the spans stall until it is served. A fetch
read of a word that is in a write-back register is served from the
register. Spans still in the pipeline are not seen by the fetch, which is
safe because the queue never draws a row within the margin of the beam.

7.6 Retire
----------

A retire names a tile index. The tile manager holds the walker at its next
segment boundary and waits until the walker, the raster array and the
read-modify-write pipeline are empty. It then reads the tile's field. A tile
that is not mapped needs nothing more. Otherwise the field and the dirty bit
are cleared, the lookup cache is flushed, the slot's 32 rows are written to
zero in all eight banks (write-back registers of that slot are dropped) and
the slot is freed. The retire is then acknowledged. A later span of the
tile allocates a new slot. An index of 5,504 or more is acknowledged with no
effect, without holding the walker or waiting for the pipeline.

A line fetch can read the tile's field just before the map write and read
its row after it. That row is still read before the slot can hold another
tile's coverage, so the retire does not wait for fetches. When the fetcher
reads a map word, at most six tiles that it already holds come before the
last tile of that word. Each bank read takes two cycles while no span is in
flight, and the clear stops fetch reads for four cycles, so the row is read
at most 16 cycles after the map write. A span that takes the freed slot
waits for the acknowledgement, the walker, the seven raster stages and a
lookup miss, and enters the read-modify-write pipeline at least 24 cycles
after the map write. A change to the fetcher's read-ahead or to that path
must keep this order.

Both bounds are proven by the formal check ``fetch_retire``
(tests/formal/run.sh), by induction over the walker, the raster array, the
tile manager, the read-modify-write unit and the line fetcher. The proof
also holds with a fetch bound of 13 cycles, and traces from reset reach 13
and 24 cycles, so the check fails with a fetch bound of 12 or a span bound
of 25.

7.7 Sweep
---------

After a core reset the tile manager writes zero to every tile-map word
(2,048 cycles) and dirty-bitmap word, and the read-modify-write unit writes
zero to every bank word (256 cycles). STORE_ONLINE rises when both are done.
Until then seg_ready is low, commands wait in the core, and the fetcher
writes empty lines.

8. Line fetch and line buffer
=============================

8.1 Schedule
------------

When the beam moves to line B, the fetcher fetches line n = B + 1, or
B + 1 - L when B + 1 is at least a known L. Between the last hsync of a
frame and the crossing of the next frame start the beam reads L, which is
line 0 of the next frame, so line 1 is fetched then. A line number of 2,048
or more is not fetched.
A new line that comes while a fetch is running is started once the running
fetch ends, and replaces a line that is still waiting. For each tile of the
tile row n / 32 the fetcher reads the map word, and for a mapped tile reads
row n mod 32 from its bank, then writes two coverage words and, every 16
tiles, one colour word into half n mod 2 of the line buffer. An unmapped
tile gives zero coverage and colour 0. When the line is complete the fetcher
sends its fill tag (half, line) to the pixel domain.

At 120 Hz a line is about 1,400 pixel clocks, or 4,464 core clocks. A fetch
reads 29 map words and one bank word for each mapped tile, of which the pool
allows 64. Without stalls it takes two core clocks for each mapped tile, one
for each other tile and 8 to start and end, at most 158 clocks from its
start to the fill tag. A map read waits at most one clock for the tile
manager and a bank read at most 10, 8 for spans and 2 for write-back
register drains (section 7.5), so a fetch takes at most
158 + 29 + 10 x 64 = 827 clocks. The new line count starts the fetch within
one pixel clock, 700 ps and six core clocks of the hsync edge, and the fill
tag is taken and the first words of the line are read within one core clock,
700 ps and eight pixel clocks of the fetch's end. From the hsync edge of
line n to the first pair of line n + 1 this takes at most 9 pixel clocks,
834 core clocks and 1.4 ns, or 271.0 clocks of pix_hi and 140.0 of pix_lo.
Because the hsync edge of line n + 1 comes before its first pair, a line
must last at least 272 pixel clocks. Every fetch then ends before its line
is shown.

8.2 Organization
----------------

A line is 171 coverage words (16 pixels each, pixel p in bits 4(p mod 16)+3
to 4(p mod 16)) and 6 colour words (16 tiles each, tile t in bits
4(t mod 16)+3 to 4(t mod 16)). Colour word c is line word 171 + c. Word w of
half h is in macro w mod 3 at address 64 h + w / 3. The two coverage words of
a tile therefore go to different macros.

9. Pixel pipeline
=================

9.1 Line count and frame start
------------------------------

The pixel inputs are registered at the boundary. The line count is a 12-bit
binary count that increments at each rising edge of base_hsync and is never
cleared by vsync. Its Gray code is registered and crosses to the core, so
exactly one bit changes per line. The first rising edge of base_de after a
rising edge of base_vsync is a frame start. The count at that line is the
frame's start count. The frame's line count is the difference from the
previous start count, modulo 4,096. Both cross to the core once a frame. The
line index in the pixel domain is the count minus the start count, modulo
4,096, and the core computes the beam line the same way from the Gray count.

9.2 Blend
---------

A line's first pixel pair arrives with the rising edge of base_de.
base_pix[29:0] is the left pixel, and R, G and B are bits 29:20, 19:10 and
9:0. For each channel, with base value b, palette value p and coverage a:

    out = ((p * a + b * (15 - a)) + 7) * 4369 >> 16

The palette entry is the colour index of the pixel's tile. A line is
blended only when the blend is enabled for the frame and the fill tag of
half (line index mod 2) names the line index. Otherwise base pixels pass
unchanged. Sync and enable signals travel with the pixels.

9.3 Latency
-----------

The pipeline has the same six register stages in both modes. comp_* sampled
at a rising edge carries the result of the base_* sampled 6 rising edges
earlier, which is within the limit of 7 pixel clocks and equal in func120
and func60.

9.4 Palette and enable
----------------------

The bus side holds the working palette. A commit copies it into a held
copy and sends that to the pixel domain, which captures it into a pending
copy within a few pixel clocks and acknowledges. The active copy loads
from the pending copy at the next rising edge of base_vsync. BLEND_EN is
synchronized into the pixel domain and sampled at each frame start.

10. Clock-domain crossings
==========================

Every crossing is listed below with its scheme. Each is bounded in the
constraints by set_max_delay -ignore_clock_latency of at most 700 ps, with
set_false_path -hold.

=========  ========  ==============================  ==========================================
From       To        Signals                         Scheme
=========  ========  ==============================  ==========================================
pixel      core      12-bit Gray line count          two-flop synchronizer, skew bound
pixel      core      frame start count, line count   held data, synchronized toggle
bus        core      deadline margin                 held data, toggle, resent on link-up
bus        core      retire and dirty-read commands  held data, toggle, response back
core       bus       store online                    two-flop synchronizer, level
core       bus       pool event                      toggle, acknowledge back
bus        pixel     480-bit palette                 held data, toggle, acknowledge, resent
bus        pixel     BLEND_EN                        two-flop synchronizer, static
core       pixel     line-buffer fill tag            held data, toggle
core       pixel     coverage                        line buffer, by the fetch schedule
any        any       synchronized resets             two-flop synchronizer
outside    domain    core_rst_n, pix_rst_n           reset synchronizer
outside    pixel     pix_sel_lo                      clock mux synchronizers
=========  ========  ==============================  ==========================================

The 700 ps bound ignores the skew of both trees (up to 80 ps each), so the
Gray bits stay within one core period of each other as sampled.

The pool event toggle moves only while it equals its acknowledge, the bus
side's last sample of it, returned through a two-flop synchronizer. Spans
dropped while a move is in flight set one further move, sent once the
acknowledge arrives. Drops can come 4 core clocks (3.6 ns) apart, inside one
hclk period, and two moves between bus samples would otherwise cancel.

11. Memories
============

The 13 macros are listed below. Each is behind a wrapper module. The project
has its own behavioural models, since the shipped models are missing, have
other ports or OR the write data into the word.

===========  ===================  =====  ==========================================
Role         Macro                Count  Organization
===========  ===================  =====  ==========================================
tile map     fakeram7_2048x39     1      3 tiles a word, 1,856 words used
dirty        fakeram7_128x64      1      one bit a tile, two words a tile row
banks        fakeram_256x128      8      64 slots x 32 rows x 32 pixels
line buffer  fakeregfile_128x64   3      two halves of 177 words
===========  ===================  =====  ==========================================

All four Liberty views have one table for every corner (read 218 ps after
the clock, setup 50 ps). They are derated by 10% as typical-only views, and
figures that rest on them are estimates.

12. Floorplan
=============

Utilization is (standard cells after scan replacement + macros) / core
area, 53% at the start. The macros take 15,830 um2 (8 x 1,404.5 for the
banks, 3,387 for the tile map, 361 for the dirty bitmap and 3 x 281 for the
line buffer). The outline is twice as tall as it is wide, because the
166.6 um tile map cannot stand in a block half as tall as it is wide. The
final outline is fixed at RTL freeze from the synthesized area: a die of
164.00 x 328.05 um with a 159.68 x 323.73 um core (RTL 673a7e5, 10,673.3
um2 of standard cells before scan). The core keeps that size since the freeze.
Synthesis that keeps the state machines in their RTL encoding gives 10,653.4
um2 from the same RTL.

The eight banks stand in two rows of four across the middle, each pair
mirrored so that its pins face a shared channel where the read-modify-write
logic sits. The west pass-through stage is placed beside its pins at the
west edge and the east stage at the east edge, and the wires between them
run on M6 over the banks, which obstruct only M1 to M4. The tile map stands
about 15 um inside the east edge with its pins facing west, and the strip
between it and the edge holds the east stage and the axie pins. The line
buffers stand in the south band between the fetcher and the pixel merge.

The power grid has M1 and M2 rails, M5 and M6 straps, straps over every
macro on its M4 pins, and an M8 and M9 mesh whose M9 straps are the supply
pins. Signals use M1 to M7.

13. Timing budgets
==================

Period, uncertainty (26.7 ps) and 5% on-chip variation leave about 790 ps
of data path at SS for clk_core. The paths that bind are listed below.

=========================================  =====================================
Path                                       Estimate at SS
=========================================  =====================================
bank read, bank mux, forward mux, wire     240 + 80 + 30 + 60 = 410 ps + setup
queue insert                               compare 200, select 60, fan-out 80,
                                           shift mux 40, plus clock-to-output
                                           and setup, about 450 ps
pass-through west to east stage            about 150 ps over 130 um of M6
input port to first register               400 ps outside, buffer and setup
=========================================  =====================================

Sign-off holds every register on a port path within 44 ps (5% of the
period) of the domain's mean clock arrival. Targets are 350 ps insertion on
clk_core, 420 ps on the pixel tree through its mux and 80 ps skew in every
domain and both pixel modes. SLVT is at most 32% of cells. Static IR drop is
at most 3% per rail, with 3.0 mW per bank, 2.0 mW for the tile map and
1.0 mW per 128x64 macro.

13.1 Clock trees
----------------

Each tree is built from the floorplan rather than by the tree builder. The
test mux, and for the pixel clock the glitch-free mux, stand as fixed cells
in the rows beside the clock port, so the port net is a few um long. A root
buffer beside the mux drives a trunk to the centre of the domain's sinks,
where an H-tree starts. Each H-tree level halves its box across the longer
side, or quarters it where the box is nearly square, until there is a tap
for every eight leaf drivers. A leaf driver serves at most 16 registers
within 20 um. Free registers get a buffer, and gated registers get their
clock gate, which is cloned for each such cluster and placed at its
registers. Gated and free registers therefore pass the same number of
stages, with no delay cells. The root, H-tree and tap nets take a
non-default rule of twice the spacing on M5 to M7 and twice the width on M7.
M2 to M5 take rectangles only, and the rules bar an even multiple of the
minimum width across M6, so those layers keep the minimum width. The tree
cells are SLVT (BUFx24 in the H-tree, BUFx16f at the taps, BUFx10 and ICGx4
at the leaves, and since release 1.0 two CKINVDCx12 on every path, section
13.2), which adds about 700 cells to the SLVT share. pix_hi and
pix_lo each drive a BUFx12f buffer beside the glitch-free mux, so that the
mux synchronizers sit behind a tree cell, and the combinational cells of
the muxes at the ports, which the RTL instantiates in RVT, are swapped to
SLVT at finish.

The stages of each tree add up to its insertion as below, at SS with
placement parasitics (run 008, before timing repair, without the pixel
port buffer). A stage's delay includes the wire that it drives. On the
routed layout of run 009 the port buffer adds 16.5 ps to the pixel clock,
and the swap of the mux cells to SLVT at finish takes 38.4 ps off its
latest register (428.5 to 390.1 ps at SS).

==============================  ============  ==========================
Stage                           clk_core ps   pixel clock (pix_hi) ps
==============================  ============  ==========================
port net                        2             4
glitch-free mux                 --            51
test mux                        33            33
root buffer and trunk           24 + 45       26 + 91
H-tree levels below the top     45, 52, 39    47, 46
tap                             32            35
leaf buffer or clock gate       19 to 35      23
insertion (latest register)     322           395
target                          350           420
skew (all registers)            43            38 (pixel mux flops apart)
==============================  ============  ==========================

The pixel trunk climbs 160 um to the centre of its sinks, because the
palette's 480 pending registers stand at the north edge beside the bus
registers that load them, while the rest of the domain stands along the
south edge. A placement band for the pixel registers at the south edge was
tried and dropped: the placer kept every other cell out of the band, and
the wire length rose by 44%.

13.2 Clock duty cycle
---------------------

Every clock port carries a 50% clock, and every register and clock gate
must see a high and a low phase no shorter than the input's. Each cell on
the way delays one edge more than the other, and the differences add up
along the path. The table below gives each stage's delay of the edge that
the clock's rising edge launches (R) less that of the edge that its falling
edge launches (F), with the wire that it drives, from the annotated SDF of
run 010's routed layout at SS, with the sums at FF (tests/clock_mux_layout,
stage_table.txt). A negative sum shortens the low phase at the register.
At FF the first pixel H-tree stage still gives -9.3 ps, from the same
slew, while the other buffer stages give 0 to -3.3 ps, the more the higher
their input slew.

================================  ===============  ==================  ============
Stage (cell)                      pixel leaf ps    core leaf ps        bus leaf ps
================================  ===============  ==================  ============
port buffer (BUFx12f), 20 ps      -1.7             --                  --
mux gate and merge (AND2, OR2)    -1.9, -2.8       --                  --
test mux (AO22x2)                 +0.5             0.0                 0.0
root (BUFx24)                     -2.1             -2.6                -2.8
first H-tree stage, its slew      -10.5, 141 ps    -5.0, 61 ps         -3.0, 22 ps
other H-tree stages               -5.2, -4.0       -4.6, -3.9, -2.9    -2.8, -2.8
tap (BUFx16f)                     -3.8             -2.6                -2.2
leaf buffer (BUFx10)              -2.0             -1.9                -1.9
sum at the register               -33.2            -23.4               -15.4
sum at FF                         -18.0            -10.2               -1.3
================================  ===============  ==================  ============

Every buffer stage gives -2 to -5 ps, and the first pixel H-tree stage gives
-10.5 ps, because the 194 um trunk from the root beside the port to the
centre of the pixel sinks reaches it with a 141 ps slew. An inverter delays
its rising output more than its falling one by 2.5 ps at a 20 ps slew,
4 to 5 ps at 50 ps and 12 ps at 140 ps (CKINVDCx16 at SS, Liberty tables),
so in a chain of inverters the error changes sign from stage to stage and
cancels where neighbouring stages see similar slews and loads.

Three changes were judged at the clock-tree stage, each on its own, from
run 010's placement or, for the muxes, from synthesis, with the stage's
placement parasitics and the same simulation. Their predictions, made from
the table and the Liberty figures before the runs, are given below.

1. Trunk repeaters: the trunk is split into equal parts of at most 65 um
   (two repeaters on the pixel trunk, one on the core trunk, none on the
   bus trunk). With BUFx24 repeaters the first pixel H-tree stage is
   expected to fall from -10.5 to about -4 ps, but each repeater adds about
   -3 ps, so the pixel leaf stays near -33 ps and the core leaf worsens by
   about 2 ps. The goal is the slew, under 65 ps at every H-tree input; the
   change serves the next one.
2. Inverting tree: root, H-tree and taps as inverters (CKINVDCx16, CKINVDCx8
   at the taps), with the leaf buffers and clock gates kept, so that every
   register and clock gate keeps the clock's polarity and the leaf
   clusters, and with them the skew, stay as they are. Where the tree below
   the root inverts an odd number of times (pixel and bus, four stages),
   the root stays a BUFx24. Predicted: pixel leaf about -15 ps (the first
   H-tree inverter still sees the long trunk), core leaf within 3 ps of
   zero, bus leaf about -5 ps.
3. Muxes: the glitch-free mux's gates and merge as NAND2 into NAND2 and the
   pixel port buffer as an inverter pair, with the cells of the clock path
   at the ports in SLVT from placement on, so that the tree stage sees the
   cells that are signed off. The test muxes stay AO22x2, whose two edges
   already differ by under 0.5 ps. Predicted: pixel mux output from -6.0
   to about -1 ps, pixel leaf about -28 ps.

The inverting tree of change 2 loaded the H-tree with inverter inputs of
9.5 fF and raised its slews, so a second form (2b) was built and predicted
before it ran: two CKINVDCx20 on every path, at the root and at one H-tree
level chosen per domain from the table, with the rest in buffers (pixel
leaf about -7 ps, core leaf about +4 ps, bus leaf about +1 ps). The buffers
between the two inverters carry the clock inverted, so they add the
opposite error. The combinations that followed, and their predictions, are
recorded in run 011.

The tree that the flow builds since release 1.0 keeps every buffer and
clock gate of release 1.0's tree and places two CKINVDCx12 inverters on
every path from the test mux to a register, as listed below. The pixel
trunk is split at its middle by the first inverter, so that the first
H-tree stage no longer sees the long trunk's slew. Every register and clock
gate keeps the clock's polarity.

==========  ===========================================  ======================
Domain      Inverters                                     Stages carried
                                                          inverted
==========  ===========================================  ======================
clk_core    first and third H-tree levels                 second H-tree level
pixel       trunk repeater (194 um trunk, halves of 97    first H-tree level
            um), second H-tree level
hclk        root, second H-tree level                     first H-tree level
==========  ===========================================  ======================

At the tree stage, from run 010's placement and before the mux cells'
swap to SLVT, this tree was predicted at -19 ps at the pixel leaf, -5 ps
at the core leaf and -2 ps at the bus leaf at SS, and read -19.0, -5.4 and
-1.0 ps (run 011, run 8), against -41.5, -23.9 and -15.7 ps for release
1.0's tree read the same way. The SLVT swap at finish takes a further
6.3 ps off the pixel path. The mode-switch measure passes only at zero
distortion, so the clock-mux simulation on the layout is expected to fail
with this tree too, by about 11 to 13 ps at the pixel leaf where release 1.0's
tree misses by 33 ps.

Insertion and skew are judged at the tree stage by the offsets that run
010 showed from its tree stage to its routed layout, read the same way:
15.1 ps less insertion on clk_core, 56.1 ps less on the pixel tree (38.4 ps
of it from the SLVT swap) and 20.1 ps more clk_core skew. Routed and read
against run 010 at the same stage, the tree kept insertion 4 to 6 ps lower
and clk_core skew 5.0 ps higher, and the pixel leaf read -17.6 ps against
-39.2 ps (run 011).

14. Test
========

Scan has 16 chains: 12 on the core, one on the bus and three on the pixel
domain. No chain crosses a domain and no chain ends on a synchronizer's
first stage. The clock-mux and reset-synchronizer flip-flops stay out of
the chains. Clock gates are ICG cells whose test enable is scan_en.
