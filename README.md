# Ink overlay compositor

`ink_compositor` draws the newest stylus strokes of a tablet straight into
the internal panel's scanout, ahead of the GPU. Segment descriptors from the
ink predictor are sorted by scan line in a 16-entry queue, rasterized as
antialiased capsules into a sparse store of 4-bit coverage (a 2048x39 tile
map, a 128x64 dirty bitmap and eight 256x128 banks), fetched one line ahead
of the beam into a three-macro double line buffer and blended in palette
colour over the base pixel stream, two pixels per pixel clock. It is one
flat ASAP7 block at 1.125 GHz with 13 SRAM macros, closing two panel modes
(func120 on pix_hi, func60 on pix_lo) behind a glitch-free pixel-clock mux,
and scan shift, on one layout. It also carries two stages of the display
fabric's 256-bit read-data channel from its west edge to its east edge.

![floorplan with clock trunks](runs/floorplan.png)

runs/floorplan.png (`make picture`) shows the 13 macros, the density of
standard cells and each domain's clock trunk from its port to the taps;
runs/layout_routed.png is the routed layout. Both are drawn from run 013.

## Status

Release 1.0 is commit 3f3bc91 (run 010): **SIGNOFF PASS** with 28 checks
passed by `make signoff`, and 29 with the release bars by `signoff run
--release` (runs/010_hold_eco.rst). The design is not signed off on one
item of the project's own, the clock-mux simulation on the routed netlist
(Open items), which stands in signoff/pending as `clock_mux_layout`.

Release 1.0's RTL (673a7e5) has five faults that c01de07 and ac33638 mend:
a queue head waiting at a frame start was deferred a whole frame, two pool
drops inside one hclk period could leave POOL_EXHAUSTED and irq low,
ahb_hreadyout stayed low after an hresetn fall until the next hclk edge,
hresetn was constrained at 1,800 ps instead of the bus's 2,000, and the
shift constraints held scan_en at 1, leaving every gated register untimed
in shift. The mended design's layout (run 013, flow de335c6) is finished
and streamed out, and `make signoff` on it gives **SIGNOFF FAIL** with 24
checks passed and three items failed: scan_en has no port buffer
(electrical), hold in shift at FF is -1.6 ps on 2 of 38,980 endpoints
(slack), and 8 crossings in shift have no entry (crossings)
(runs/013_repairs_rebuild.rst). The flow and the sign-off configuration
now mend all three (runs/014_shift_mends.rst): the hold stage's main-mode
pass buffers scan_en and test_mode (56160b5), finish's threshold swaps
are read for hold in every mode and corner and keep the cells of short
hold paths (2a75188), and the shift crossings have entries (3d10363), with
which `signoff run --only crossings` passes on run 013's layout. The
layout with these mends (run 014) is not built yet, so the mends are not
on a signed-off layout, and the port buffer and shift hold rows stay in
signoff/pending. The table gives run 013's figures where a row names it,
and release 1.0's (run 010) elsewhere.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Size | about 50,000 cells, corrected to about 87,000 at LANES 8 (doc/plan.rst, section 1) | 86,439 synthesized; 104,113 routed with taps, tree and repair cells | 001, 013 | as corrected |
| Setup, func120 / func60 / shift | WNS >= 0 at SS, TT, FF | +1.4 ps at SS in func120, the worst | 013 | met |
| Hold | >= 0 at SS, TT, FF | -1.6 ps at FF in shift on 2 endpoints; +6.1 ps at FF in func120 and func60 | 013 | missed (signoff/pending) |
| Slew | Liberty's 320 ps | no pin over | 010 | met |
| Port buffers, port budgets, uncertainty, crossings, clock trees | as the locked limits | sdc, constrained, exceptions, clocks pass; crossings pass with the shift entries (`--only crossings`, 3d10363); port_buffers fails on scan_en | 013 | missed (signoff/pending) |
| Skew | 80 ps per domain, both pixel modes | clk_core 60.9, pixel 55.3, hclk 10.3 ps at SS | 013 | met |
| Insertion delay | 350 ps clk_core, 420 ps pixel | 334.8 and 375.7 ps at SS | 013 | met |
| Gray line-count spread | one core period (888.8 ps) | 135.3 ps at SS | 013 | met |
| SLVT share | at most 32% | 16.9% | 013 | met |
| Static IR drop | 3% per rail | 1.33% VDD, 1.25% VSS; 94.4 mW on the workload at TT | 010 | met |
| Utilization, outline | 53%, 2:1 | 53.0% placed (run 006), 55.4% routed; 164.00 x 328.05 um | 006, 013 | met |
| Pixel latency | at most 7, equal in both modes | 6 pixel clocks | bench, 010 | met |
| Queue insertion, pixel rate | one segment a cycle, no stall | 100%, 100% | bench, 010 | met |
| Clock-mux switching | no pulse shorter than the faster clock's high phase | cell models: 9 of 9 pass; routed netlist: switches clean, low phase 1,404.4 ps against 1,417.2 ps at the pixel leaf at SS | 013 | missed on the layout (Open items) |
| Bench | BENCH PASS in every run | 12 of 12 runs | 010 | met |
| Reset, four-state | no control output unknown after reset | 82 checks pass; 84 with the hreadyout checks at db2b81f | 010 | met |
| Scan shift | every chain shifts | 16 of 16 chains on the routed database | 013 | met |
| Coverage | 90% of lines and branches | 99.6% lines, 98.1% branches | 010 | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | 010 | met |
| Routing, DRC, LVS, RTL correspondence | SIGNOFF PASS | pass; 0 routing violations; 50,039 DRC markers in 16 rules that stock blocks also break are not judged by the tool; 12,245 of 12,301 registers' next states proved, 0 differences in 64 random runs | 010 | met |

## Tools

The project needs the installed EDA tools (Yosys with read_slang, OpenROAD
and OpenSTA, Verilator 5.046, Icarus Verilog, KLayout), the ASAP7 kit at
`$PDK_ROOT/asap7` with the platform files at `$FLOW_HOME/platforms/asap7`,
Python 3 with pytest, and the machine's `signoff` command, which is the
project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Test command

```
make ci
```

runs the landing checks side by side on 15 cores (tests/ci_steps.py): the
flow through placement, `signoff run --only lock,design,bench,coverage,mutants`,
the model tests, the unit benches with their broken RTL copies, the formal
check of the fetch-against-retire bounds, the port buffers and the finish
stage's hold guard on a test design (tests/flow_steps), and on the placed database
`signoff run --early`, the scan shift simulation, the floorplan and scan
check and the placement timing reports, and on the synthesized netlist the
check that shift times every register (tests/constraints). `.ci/run` installs what it needs
and runs it with an empty HOME; on a clean checkout of 2a75188 it took
39.2 minutes (11 of 11 steps passed) beside a layout run at low priority (nice 19),
and 23.1 minutes at 78cdc02 on a faster machine of its own.

## Building the layout

```
make signoff
```

builds the layout to GDS and then runs side by side the full `signoff run`
(SIGNOFF_ARGS=--record writes runs/signoff.csv), the layout targets of
tests/layout, the scan shift simulation on the routed database, the
four-state reset simulation and the clock-mux simulations with cell models
and on the routed netlist. From an empty build folder it takes about five
hours at the default 8 threads and about 21 GB of memory in the routed
ECO; run no other layout job beside it. FLOW_DIR names the run folder and
SIGNOFF_ARGS="-D flow=FOLDER" points the sign-off at it. Stages restart
from the first one whose inputs changed by content, and the routed ECO
and hold stages, ended part way, go on after their last finished pass;
run every target of a folder at the thread count that built it. `make views` writes the hand-off
views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, an SDC a mode)
and `make views-open` opens each in the tool that consumes it
(doc/integration.rst). `make picture` draws runs/floorplan.png. Stage
times and stage targets are in the run records (runs/index.rst).

## Open items

- The five mends of c01de07 and ac33638 are not on a signed-off layout:
  run 013's sign-off fails on scan_en's port buffer and two shift hold
  paths at FF, which the flow now mends from the hold stage on, and the
  layout that does (run 014) has not been finished
  (runs/014_shift_mends.rst). Release 1.0 with its five faults is the
  only signed-off layout. No ECO of release 1.0's layout was made for
  them, so no ECO script or metal patch of it exists.
- The pixel mux's shift crossing entries are of the scheme "other", which
  sign-off takes on their reason and does not verify: its first flops
  also gate the other side's request, which the synchroniser scheme does
  not allow.
- Routing with the old wires kept stops at u_rmw.g_bank[0].data[10]/D
  (DRT-1231, an unchanged flop) on run 013's ECO layout, and the stopped
  route's wires leave violations that later routes in the same session do
  not clear. The hold passes start again with that net cleared; the routed
  ECO's later passes are rejected instead (flow/route.mk).
- Stages whose command runs OpenROAD inside `sh -c` (cts, groute, eco,
  eco_hold) keep the thread count in their digest, so a folder must be
  signed off at the thread count that built it (run 013: 12).
- Clock-mux switching on the routed netlist (`clock_mux_layout` in
  signoff/pending): every switch is clean, but the clock cells delay a fall
  more than a rise, so on run 013 the low phase is 12.8 ps short at the
  pixel leaf and 7.6 ps at the core leaf at SS (release 1.0: 33.3 and
  23.4 ps), and the measure passes only at zero; `make signoff` exits
  non-zero on this step. Three remedies were tried; the best, now the
  flow's tree, halves it (runs/011_duty_cycle.rst).
- Hold at the top: the flow's three-corner ECO passes read 590 shift hold
  misses at FF that one corner a session does not see, so shift hold is
  repaired at global route and in the one-corner hold ECO only
  (runs/009_port_buffers_eco.rst).
- Release 1.0's hold ECO repaired shift at FF only and read 4.8 ps lower
  than sign-off, so it buffered 35 input paths where sign-off had one miss
  (runs/010_hold_eco.rst); the flow now repairs at FF and TT in every mode
  with a setup check at SS after each pass (runs/011_duty_cycle.rst).
- Release 1.0's layout comes from a global-route fanout bound of 40 that
  cost about 330 ps of setup before repair; the flow no longer sets it
  (runs/009_port_buffers_eco.rst).
- A full `make signoff` on release 1.0's commit has not been completed in
  one go; its stages were made by their committed commands and reproduced
  byte for byte (runs/010_hold_eco.rst).
- Mutants 5, 11, 12 and 23 survive the bench; by reasoning they change no
  output, and the tool's proof left them undecided
  (runs/009_port_buffers_eco.rst).
- Size: 86,439 cells synthesized (run 013), 1.73 times the requirements' first estimate
  (runs/001_trial_synthesis.rst, doc/plan.rst section 1).
- The router's own checker marks 361 places on the final layout that
  sign-off's routing and DRC checks do not count
  (runs/008_floorplan_trees.rst).
- The clock-mux cells are RTL instances in RVT swapped to SLVT at finish,
  not SLVT in the RTL, since the kit's simulation models are RVT only
  (doc/design_review.rst, D4).
- Figures that involve the SRAMs rest on their typical-only views, derated
  by 10%, and are estimates.

## Releases

- Release 1.0: commit 3f3bc91, run 010, GDS sha256
  df90abc9690b7eaa1de30f929bf7c432502ac629ce9ad23826a42b71e9289050.
  Rebuild it from its own commit (clean clone, `git checkout 3f3bc91`,
  `make signoff`); later commits build another clock tree and the mended
  RTL. Its release runs are in runs/010_hold_eco.rst. It has the five
  faults listed under Status.
- Release 1.1 (not built): the five mends of c01de07 and ac33638, clock
  trees with two CKINVDCx12 inverters on every path and a repeater on the
  pixel trunk (doc/plan.rst, section 13.2), no fanout bound at global
  route, routed ECO passes after the first that keep the wires they do
  not touch, and hold passes at FF and TT in every mode. Run 011 predicts
  about -11 ps at the pixel leaf, 64 ps of clk_core skew and 329 / 384 ps
  of insertion. Run 012 (53b9a15, the tree without the mends) ended at
  the routed ECO (runs/012_release_11_rebuild.rst), and run 013, the
  mended RTL at 12 threads, was finished and streamed out and ended in
  SIGNOFF FAIL on three items (runs/013_repairs_rebuild.rst); run 014
  continues it from its routed ECO with the flow's mends for them
  (runs/014_shift_mends.rst).

## Documents

| Path | Contents |
|---|---|
| doc/plan.rst | specification: function, arithmetic, clocks, resets, memories, floorplan, budgets |
| doc/interface.rst | ports, registers, wait states and ordering rules |
| doc/design_review.rst | review findings and the runs that cover them |
| doc/integration.rst | what chip integration must provide |
| runs/ | run table (runs/index.rst) and a record of each run that decided something |
| rtl/, models/, model/, tb/, tests/ | RTL, SRAM models, Python reference model, testbench, tests |
| constraints/, flow/, signoff/ | SDC of the three modes, layout flow, sign-off configuration and pending items |
