.. ============================================================================
..  design_review.rst   Review findings and their coverage
.. ============================================================================

====================================
Ink overlay compositor: design review
====================================

1. Scope
========

The plan was read against the requirements by reviewers who had no part in
it. They worked concrete cases through it and reported only faults that
they could show. A second review of the plan later added cases C1 to C6.
Each finding below gives the failing case, its severity, the fix now in the
specification (Ink overlay compositor specification) or the reason for
none, and the bench run, assertion or flow run that covers it. Bench runs
are named by their plusargs (``+test=NAME``).

2. Findings
===========

The findings of both reviews are listed below.

====  ==========================================================  ========  ==================================================  ====================================
#     Failing case                                                Severity  Fix                                                 Covered by
====  ==========================================================  ========  ==================================================  ====================================
R1    A queue key that moves with the beam re-splits the head      high      Key {frame bit, top line}. Only the head is         bench queue (split near the beam,
      every cycle and stalls the stream, loses an entry when the             tested. Late rows go to the next frame. A           beam passing a queued entry,
      beam passes it, and lets a segment that crosses the beam               next-frame head waits until the beam has passed     crossing segment on arrival),
      escape the split.                                                      its bottom row (section 5).                         func60; thermometer assertion in
                                                                                                                                 seg_queue
R2    A line count that restarts each frame changes several Gray   high      Free-running Gray count modulo 4,096. Frame         bench func60 and workload (line
      bits at the wrap, so the core can sample a wrong line.                  start and line count cross once a frame            counts that are not powers of two);
                                                                             (section 9.1).                                      Gray-step assertion in line_counter
R3    24 lanes make spans straddle tiles and bank words.           medium    LANES divides 32 (8 or 16) and spans are aligned.   trial synthesis in runs/; assertion
                                                                                                                                 in coverage_rmw
R4    The palette's held data had to stay still from a commit to   medium    Pixel-side pending copy, acknowledged; active copy  bench palette
      vertical blanking, so a later write was half captured.                 loads in vertical blanking (section 9.4).
R5    A reset of one domain alone put the toggle handshakes out    high      Both ends of every handshake are reset together.    bench resets and reset_all
      of step (phantom retire, stale dirty read).                            Core-dependent accesses get ERROR while the core
                                                                             is in reset.
R6    core_rst_n cleared the pass-through and dropped beats.       high      The stages use axiw_aresetn, which clears only      bench passthrough
                                                                             their valid flags.
R7    The first AHB transfer after hresetn was lost, and a         high      The AHB side is reset directly by hresetn, with     bench regs and resets
      segment was taken at the edge where the core reset fell.               hreadyout high in reset. No port takes a transfer
                                                                             from the edge at which the synchronized core reset
                                                                             takes effect (see C3, which replaced the
                                                                             asynchronous port gating).
R8    The tile map at the east edge covered the stage-2 strip.     medium    Tile map about 15 um inside the east edge.          floorplan check in CI
R9    Stage-1 registers arrived 50 ps before the mean clock.       medium    Trunk to a root at the sinks' centroid, balanced    clock-tree stage report, sign-off
                                                                             taps for port registers.                            clocks check
R10   A 0.889 ns bound on the Gray bits left out the skew of both  medium    700 ps bound on every crossing.                     sign-off sdc and constrained checks
      trees.
R11   The size check base allows a 150,000-cell netlist.           medium    Not changed. The cell count is reported against     trial synthesis in runs/ and the
                                                                             the planned 50,000.                                 README
R12   A retire could meet spans of its tile in flight.             medium    The retire waits until no span is in flight         bench retire
                                                                             (section 7.6).
C1    Core reset leaves the tile map, dirty bitmap and banks       high      Sweep of every SRAM word after core reset, with     bench resets (overlay empty and
      uncleared, so stale slots are shared and random ink shows.             seg_ready low and empty lines fetched until it      dirty window zero after a core
                                                                             ends (section 7.7).                                 reset in mid-traffic)
C2    A receiving domain's reset loses the palette and margin, or  high      The bus side keeps its values through other         bench resets (palette and margin
      a palette write waits until the panel starts.                          domains' resets and sends them again on link-up.    after a pixel or core reset alone;
                                                                             No write waits while the far domain is in reset.    writes during a pixel reset)
C3    Asynchronously asserted resets reach logic that keeps        high      Assertion and release are both synchronized, and    sign-off crossings check; bench
      running (pixel-reset flag in the core, core reset in the               ports are gated from the synchronized reset on the  resets (segment offered at the
      AHB error logic) and make seg_ready fall mid-cycle.                    same edge as the logic (section 2.3).               edge the reset takes effect)
C4    Pool exhaustion had no outcome, and a span waiting for a     high      A span with no free slot is dropped, the walker     bench exhaust (retire after
      slot deadlocks with a retire of a tile in the same segment.            goes on, POOL_EXHAUSTED and irq report it           exhaustion completes)
                                                                             (section 7.3).
C5    The pixel merge cannot tell that a line-buffer half was      medium    A fill tag (half, line) per half, cleared by either bench resets (base passes unchanged
      not filled after a reset, so old lines repeat.                         domain's reset; base passes unless it matches       after a core reset alone and after a
                                                                             (section 9.2).                                      pixel reset in mid-frame)
C6    At the end of vertical blanking, top rows of the next frame  medium    The margin is also applied from the next frame's    bench queue (segment for rows 0 to
      are drawn without the margin and line 0 tears.                         line 0 in the last lines of a frame (section 5.2).  63 in the last blanking line)
====  ==========================================================  ========  ==================================================  ====================================

3. Clock duty cycle
===================

A review of the plan to reduce the duty-cycle distortion of the clock muxes
and trees (specification, section 13.2) worked cases through it against the
routed SDF of run 010. Its findings are listed below. Run 011 holds the
three attempts and their figures.

====  ==========================================================  ========  ==================================================  ====================================
#     Failing case                                                Severity  Fix                                                 Covered by
====  ==========================================================  ========  ==================================================  ====================================
D1    With a 50% input the mode-switch measure passes only at     high      The measure, its limits and nodes stay. The item    run 011 (figures of every attempt at
      exactly zero distortion. The core test mux misses by 0.12             stays listed with its best figure at every node,    every node)
      ps at SS and the pixel test mux by 0.09 ps at FF, with no             and each attempt has a stated goal.
      tree before either.
D2    The first pixel H-tree stage after the long trunk gives     high      The trunk is split by repeaters first, and the      run 011, attempt 1's simulation
      about -10 ps at SS, and an inverter at that slew gives                predictions use each stage's measured slew.
      about +11 ps, so polarity alone leaves 8 to 10 ps.
D3    Gated and free sinks share taps. A one-for-one inverter     high      Leaf buffers and clock gates are kept, and every    run 011, attempt 2's simulation and
      swap gives the core's free registers an odd inversion                 path passes an even number of inverters above the   tests/layout; gated-register nodes
      count and inverts the pixel and bus gates' clock, and the             taps. A register behind a clock gate is measured    in tests/clock_mux_layout
      gated leaf is never measured.                                         in the core and pixel domains (the bus domain has
                                                                            no clock gate).
D4    The mux cells are RTL instances swapped to SLVT at finish,  medium    Inverting pairs in the mux, and the clock path's    run 011, attempt 3's simulation
      after the tree stage (OR2x2 pin A: -6.4 ps in RVT, -1.4 ps            cells at the ports swapped to SLVT where placement
      in SLVT at SS), so a tree-stage judgement sees other                  fixes them, before the tree. The RTL keeps RVT
      cells.                                                                names because the kit's simulation models are RVT
                                                                            only. Attempt 3 is judged from synthesis.
D5    Insertion at the tree stage differs from the routed         medium    Insertion and skew are judged by the offsets from   run 011 (tree-stage reference); the
      figure, and a hold session at FF cannot see setup at SS,              run 010's tree stage to its routed layout. Setup    rebuild's stage reports and sign-off
      which sign-off reads at +1.1 ps.                                      at SS is read after each hold session.
====  ==========================================================  ========  ==================================================  ====================================
