.. ============================================================================
..  013_repairs_rebuild.rst   Layout of the mended RTL and constraints
.. ============================================================================

=====================================================================
Run 013: layout of the mended queue, pool crossing and reset response
=====================================================================

Five faults were mended together so that the block is laid out once (RTL
and constraints at c01de07, with the shift exception of ac33638 below):

==============================  ================================================
Fault                           Mend
==============================  ================================================
queue head at a frame start     the head test takes the frame parity from a
                                register beside the beam terms, so a frame start
                                changes B and P in the same test
                                (rtl/seg_queue.sv)
pool events closer than one     the toggle moves again only once the bus side's
hclk period                     last sample of it has come back; drops meanwhile
                                send one more move (rtl/ink_compositor.sv,
                                rtl/ahb_regs.sv)
hreadyout in reset              ahb_hreadyout = ready_q or not hresetn, with a
                                setup false path on the port-to-port path
hresetn budget                  2,000 ps, 50% of hclk (was 1,800)
scan_en in shift                constraints/shift.sdc times scan_en as an input;
                                the flow's own overrides are removed
==============================  ================================================

The layout is a new run from the mended RTL. No ECO of release 1.0's
layout was made, so no ECO script or metal patch belongs to it.

Tests
=====

Each mend has a test in the project's benches that fails on the RTL and
constraints before it (a8b4a6c) and passes at db2b81f.

=====================  ===========================================  ===========================================
Fault                  Before the mend                              After
=====================  ===========================================  ===========================================
queue head             unit bench: "head waiting at a frame start:  both cases send the head in the new frame;
                       0 sends", "rows 22 to 28 deferred in line    seeds 1 to 3 and 17 mutants as before
                       27: 0 sends"
pool events            bench exhaust: POOL_EXHAUSTED missed in 3    0 of 18
                       of 18 tries at every hclk phase
hreadyout in reset     bench, four-state and register unit bench:   high 0.2 ns after every fall (7 in a wait
                       low 0.2 ns after hresetn fell between edges  state in reset_all) and at power-up
                       and at power-up before the first edge
hresetn budget         judged by sign-off's port check, which the   -
                       project does not repeat
scan_en in shift       tests/constraints/shift_clocks.tcl: 3,353    every endpoint timed, 12,200 register clock
                       register D pins untimed in shift             pins behind 89 gates
=====================  ===========================================  ===========================================

``signoff run --only lock,design,bench,coverage,mutants`` passes at
db2b81f: 99.6% of lines and 98.1% of branches, 26 of 30 mutants and 18 of
20 in control killed, with the survivors of run 010 (5, 11, 12, 23, 95,
96). The bench's exhaust run grew from 71,109 to 75,618 cycles with the
18 tries.

Attempts
========

The runs were ``make gds THREADS=12`` in a clean clone with an empty build
folder and an empty HOME, to be followed by ``make signoff THREADS=8
SIGNOFF_ARGS=--record``.

1. Synthesis stopped at once: ``pool_seen`` was used in the bus register
   instance before its declaration. Verilator had built the bench from it;
   Yosys and Icarus refuse it. The declaration moved up (in c01de07).
2. The flow ran to the first clock tree. Its shift reading after the hold
   repair showed setup at -729.1 ps on the new port-to-port path, which
   the functional modes except and shift did not::

       Startpoint: hresetn (input port clocked by scan_clk)
       Endpoint: ahb_hreadyout (output port clocked by scan_clk)
       5000.0 5685.9 ^ input external delay
         77.5 6058.8 v _154067_/Y (NAND2x1_ASAP7_75t_R)
              6115.0   data arrival time
       -5000.0 5385.9   output external delay
              -729.1   slack (VIOLATED)

   The two half-period budgets of shift leave the path no time, and the
   tester compares only scan_out, so shift.sdc takes the same setup false
   path (ac33638). The run restarted from the cts stage, whose inputs hold
   every mode's constraints.
3. From the clock trees on ac33638. The stage times are below.

==============  ========  ===========  ==========================================
Stage           Time s    Run 012 s    Result
==============  ========  ===========  ==========================================
synth           197       96           86,439 cells (run 010: 86,114), 12,183
                                       flops, SLVT 19.6% before placement
floorplan       27        11           -
pdn             180       104          -
scan            80        49           -
global_place    1,559     989          -
detail_place    135       80           setup -0.2 ps (placement estimate)
cts             803       434          shift hold -144.7 ps, 1,402 buffers
groute          4,005     2,924        0 overflow; setup -176.3 ps before
                                       repair
route           3,708     3,142        0 violations; peak 17.4 GiB
==============  ========  ===========  ==========================================

Every stage took 1.2 to 2.1 times run 012's on this machine, single-thread
ones the most, so 12 threads did not bring the run back to run 012's
pace. Stages made here must be continued at 12 threads.

The routed ECO's first pass began (build/flow/logs/eco.log)::

    eco func120 before repair: setup -62.5 ps, slew 60 pins, hold slow 33.6 ps (0) typical 19.0 ps (0) fast 4.3 ps (0)
    eco func120 after threshold swaps: setup 3.2 ps, slew 58 pins, hold slow 33.6 ps (0) typical 19.0 ps (0) fast -4.5 ps (2)

Run 012 began its ECO at -77.7 ps and 70 slew pins, and its swaps reached
+2.8 ps. The first pass then routed every wire again, as the flow's first
pass does::

    eco func120 after slew repair: setup 3.2 ps, slew 1 pins, ...
    eco func120 after hold repair: setup 3.2 ps, slew 1 pins, hold slow 33.6 ps (0) typical 20.1 ps (0) fast 12.0 ps (0)
    eco func120: 203 cells new or moved, 408 nets to route again
    eco detailed route: 0 violations left
    eco func120 after routing: setup -4.2 ps, slew 0 pins, hold slow 33.2 ps (0) typical 19.1 ps (0) fast 4.0 ps (0)
    eco func120: 202 cells added, SLVT 16.9%, 84.5 minutes

No pin is over the slew limit after this routing (run 012: 37), and setup
at SS is 7.4 ps below the repair's own estimate. The second pass, the
first to keep the wires of the nets it does not touch, repaired on that
routing and was routing when the run was ended::

    eco func120 after threshold swaps: setup 1.4 ps, slew 0 pins, ...
    eco func120 after hold repair: setup 1.4 ps, slew 0 pins, hold slow 33.2 ps (0) typical 20.1 ps (0) fast 12.0 ps (0)
    eco func120: 53 cells new or moved, 105 nets to route again
    eco: u_rmw.g_bank\[0\].data\[10\]/D had no access point, u_rmw.merged\[10\] is routed again

Continuation from the routed ECO
================================

On 2026-12-28 the run was continued in a clean clone of main, its build
folder linked to the one above (every stage up to route up to date by
content, 12 threads, empty HOME), with ``make gds THREADS=12`` and then
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (/var/cache/rel14_run.sh
outside the repository). The routed ECO had been ended in its second pass,
and its stage starts again from 6_2_route, so bfe6daa lists each finished
pass of the ECO and hold stages under the stage's digest and goes on after
the last one. Pass 1's database of the ended run (inputs unchanged) was
listed by hand under the new digest (``stamp.py --digest``) and kept.

4. Pass 2 on bfe6daa repeated the ended run's repair to the figure (setup
   +1.4 ps in the ECO's reading, 53 cells, 105 nets), which shows the
   repair repeats at 12 threads. Its first route stopped 30% into its first
   iteration at u_rmw.g_bank[0].data[10]/D (DRT-1231, an unchanged flop),
   after the violations had risen from 0 at 20% to 35 at 30%. The next
   route began with them and ended after 64 iterations with the same 35
   (21 shorts, 2 spacing, 2 end-of-line spacing, 9 end-of-line keep-out, 1
   cut short, on 24 nets, among them u_raster.g_gate[1].u_gate.gclk_clone7)::

       violation type: Short srcs: net:_009017_ net:_045184_
         bbox = (31.9040, 120.0000) - (31.9890, 120.0320) on Layer M6
       ... 10 more on this pair, 4 um apart along y = 120.0 ...

   With 8607c10, a route that ends with violations removes the wires of
   the nets at them and routes again; twice this gave the same 35
   violations at the same places, and the fourth route was stopped. 1f89aa9
   rejects a later ECO pass whose routing leaves violations, and the
   stage's result is then the pass before it. Pass 2 was listed as
   rejected by hand from that log (eco_steps.tcl unchanged since), so the
   ECO's layout is pass 1's: setup -4.2 ps at SS in the ECO's three-corner
   reading, +1.23 ps in the one-corner setup check that eco_hold makes
   first, no pin over the slew limit, hold +4.0 ps at FF in func120.
5. The first hold pass (shift at FF, 1f89aa9) read two misses,
   u_tiles.map_write_word[16]/SI at -2.7 ps and
   u_axi_stage_east.main_valid/D at -2.1 ps, and added 39 buffers. Its
   route stopped at the same pin, again 30% into the first iteration, with
   49 violations; the next route in that session began with them and had
   226 at the end of its first iteration. It was stopped.
6. With 207abc0 a hold pass whose route stops at a pin without access
   point ends its session, and make runs the pass again from its input with
   that pin's net (u_rmw.merged[10]) cleared before routing. The repeated
   pass routed to 0 violations (177 after the first iteration, then 20, 17,
   0) and read hold +5.1 ps at FF in shift, in 34.0 minutes. The setup
   check then read -6.03 ps at SS against +1.23 ps before, and the pass was
   rejected by the rule of the time (a loss over 1 ps to below 0 ps),
   which would have left both hold misses in the layout.
7. de335c6 rejects a hold pass only below -10 ps, within what finish's
   threshold swaps have recovered without new wires (10.7 ps in run 012,
   5.6 ps in this run's ECO pass 2), and writes the worst setup path of
   every reading to reports/NAME_setup.rpt. The hold stage started again
   from the ECO's layout.

   The passes that followed read nothing within the 6 ps margin, so the
   stage kept the shift pass alone (59.9 minutes in all)::

       eco hold shift fast before repair: hold -2.7 ps (2 endpoints), setup 576.3 ps
       eco hold shift fast after routing: hold 5.1 ps (0 endpoints), setup 576.3 ps
       eco hold: pass shift:fast kept, setup at SS -6.03 ps
       eco hold func120 fast before repair: hold 6.1 ps (0 endpoints), setup 174.3 ps
       eco hold func60 fast before repair: hold 6.1 ps (0 endpoints), setup 174.3 ps
       eco hold shift typical before repair: hold 15.8 ps (0 endpoints), setup 528.7 ps
       eco hold func120 typical before repair: hold 19.1 ps (0 endpoints), setup 122.7 ps

8. finish (558 s) set 13 clock-mux cells to SLVT and swapped 49 cells to
   SLVT for setup (its reading: -11.5 ps, then +0.9 ps; SLVT 16.9%), and
   gds took 25 s. The first ``make signoff THREADS=8`` began to build the
   clock tree again and was stopped at once: the stages whose command runs
   OpenROAD inside ``sh -c`` (cts, groute, eco, eco_hold) keep the thread
   count in their digest, so a folder built at 12 threads must be signed
   off at 12 (``make signoff THREADS=12 SIGNOFF_ARGS=--record``). The cts
   database was untouched; its stamp was written again with the digest it
   had, and every stage read up to date.

Sign-off
========

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on this layout: SIGNOFF
FAIL, 24 checks passed and three failed on one item each (verdict.txt)::

    FAIL  crossings    15 of 16 items passed
            fail unlisted/shift: 8 crossings with no [[crossing]] entry: core_rst_n
                 (asynchronous) to u_core_reset_sync.reset_meta (scan_clk), ...

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        59 of 60 items passed
            fail hold/shift/FF: -0.001621 ns (at least 0), seg_valid to u_ingress.main_valid_q/D;
                 2 of 38980 endpoints miss, by 0.001853 ns in all

* crossings in shift: with scan_en timed in shift, the reset
  synchronizers and the pixel mux's synchronizers show crossings in shift
  that the configuration's entries, written for the functional modes, do
  not name. They need entries of their own for shift in
  signoff/ink_compositor.toml, with a written reason each.
* port_buffers: placement's buffer_ports reads the main mode's
  constraints, in which scan_en is held at 0, and skips an input under
  case analysis. While shift also held it (release 1.0), the rule did not
  apply to scan_en; now that shift times scan_en as an input, it does.
  The port needs its buffer inserted by name (insert_buffer), at
  placement or by an ECO on the routed layout.
* hold in shift at FF: the path runs from seg_valid through four hold
  buffers, all in SLVT, to u_ingress.main_valid_q/D, against the same
  reference register (u_rmw.fetch_copy[52]/CLK) that the hold pass used.
  The hold pass left every shift endpoint at 5.1 ps or more; finish's
  threshold swaps then repaired setup in func120 with no hold check in
  shift, and the miss is theirs. The swaps need a hold guard in every
  mode, or a hold pass after them.

Figures of this layout (the sign-off's timing, tests/layout, make
mux-layout, make views-open):

===============================  ==============================  ==============================
Figure                           Run 010 (release 1.0)           Run 013
===============================  ==============================  ==============================
setup, worst (func120, SS)       +1.1 ps                         +1.4 ps
hold, worst                      +7.7 ps (FF)                    -1.6 ps (shift, FF); +6.1 ps
                                                                 in func120 and func60 at FF
clk_core skew / insertion (SS)   59.0 / 333.3 ps                 60.9 / 334.8 ps
pixel skew / insertion (SS)      64.5 / 390.1 ps (pix_hi)        55.3 / 373.5 ps (pix_hi),
                                                                 375.7 ps (pix_lo)
hclk skew (SS)                   9.2 ps                          10.3 ps
Gray line-count spread (SS)      123.5 ps                        135.3 ps
SLVT share                       16.6%                           16.9%
utilization, routed              55.2%                           55.4%
cells (without fill and decap)   102,954                         104,113
pixel leaf low phase (SS)        1,383.9 ps (limit 1,417.2)      1,404.4 ps
core leaf low phase (SS)         421.0 ps (limit 444.4)          436.8 ps
pass-through west inputs setup   10.1 ps (SS)                    6.9 ps (SS)
===============================  ==============================  ==============================

The clock-mux simulation on the routed netlist (mux_layout.txt) still
fails at zero tolerance, by 12.8 ps at the pixel leaf where release 1.0
missed by 33.3 ps; every switch is clean. The new tree's figures after
routing (insertion, skew) are now measured, no longer predicted. The
views open in the tools that consume them (views_open.txt); the hand-off
SDC of shift at FF reads the same -1.6 ps hold path. Scan shift through
every chain on the routed database, the four-state reset simulation and
the cell-model clock-mux simulation pass.

Early sign-off
==============

The landing checks of db2b81f (``.ci/run`` on a clean checkout, 46.7
minutes, 10 of 10 steps) include ``signoff run --early`` on their own
placement of this RTL: sdc (36 items, among them the port budgets with
hresetn at 2,000 ps), constrained (26) and exceptions (3, the two new
false paths among the rest) pass in every mode, and the scan shift
simulation passes on the placed database.

What failed or was not checked
==============================

* Sign-off fails on three items (above), listed in signoff/pending, so the mends are still not on a
  signed-off layout, and no release was made from this layout.
* The hold stage's rejection floor (-10 ps) was set from two swap
  sessions' recovery, not from a rule of the specification.
* Pass 2 of the routed ECO and the restarted hold pass rest on progress
  files written by hand from the logs of runs that were stopped (items 4
  and 4 to 6 above); a run from an empty folder with the committed flow
  makes those passes itself.
* The shift false path and the functional one rest on their written
  reasons and on the benches' checks of ahb_hreadyout in reset; no timing
  of the excepted path was made beyond the reading above.
