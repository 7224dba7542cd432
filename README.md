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

The floorplan above (runs/floorplan.png, `make picture`, run 008) shows the
13 macros, the density of standard cells, the pass-through corridor between
the bank rows and the clock trunks of each domain, from the root buffer at
each clock port through the H-tree to the taps. The routed layout of run 008
is runs/layout_routed.png.

The design is not signed off. The RTL is frozen at commit 673a7e5 (run
006), and run 008 has taken it to GDS with the flow of commit 8254f27:
86,114 cells synthesized, 100,263 placed and routed cells without fill, a
164.00 x 328.05 um die and a 159.68 x 323.73 um core at 54.8% utilization,
and no routing violation. The clock trees are built from the floorplan
(doc/plan.rst section 13.1) and meet every skew and insertion target at SS,
TT and FF (tests/layout). The first full `signoff run` on that layout
ended in SIGNOFF FAIL with 22 checks passed (run 008's first run, which
also wrote runs/signoff.csv). Setup and hold on every register path, clock-pin slew, port-register skew, the RTL
correspondence, power, IR drop, routing, LVS, gate-level simulation and the
bench pass. What failed is slew on 57 pins, hold at 24 outputs in shift at
FF, the missing buffers on the pixel clock ports, two M6 width markers of
the clock trunk rule and the mutants bar, together with five pending rows
under which nothing failed any more. With the pending list brought up to
date, a second full run on the same layout ended in SIGNOFF OPEN: 24 passed,
open mutants, drc, slack, clocks and electrical, each in signoff/pending
with its figure (runs/008_floorplan_trees/verdict.txt, with the pending
list as committed beside this README).

The targets are listed below against the measured results, with the run and
commit that each comes from.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Size | about 50,000 cells | 86,114 synthesized (LANES 8), 100,263 routed with taps, tree and repair cells | runs 001, 008 | over the plan, see runs/001 |
| Setup at SS, func120 / func60 / shift | WNS >= 0 | met in every mode and corner | `signoff` run 008 | met |
| Hold at SS, TT and FF | >= 0 | met on every register path; 24 ahb_hrdata outputs in shift at FF miss by up to 9.8 ps | `signoff` run 008 | open (output hold in shift), signoff/pending |
| Slew | Liberty's 320 ps | 57 pins over at SS (worst 357.2 ps), 51 at TT, 53 at FF | `signoff` run 008 | open, signoff/pending |
| Port buffers | a buffer between each port and logic | pix_hi and pix_lo drive the glitch-free mux without a buffer | `signoff` run 008 | open, signoff/pending |
| Uncertainty, port budgets, 700 ps crossing bound, port registers | as the limits | sdc, constrained and exceptions pass; port registers within 14.5 ps (clk_core) and 14.0 ps (pixel) of the mean at SS (bound 44.4); clock-pin slew at most 54.1 ps at TT (bound 60); pix_hi and pix_lo reach two registers of the pixel mux with no tree cell between | `signoff` run 008 | met, except the pixel clock ports (signoff/pending) |
| Skew | 80 ps per domain, both pixel modes | clk_core 62.3, pixel 50.2, hclk 10.5 ps at SS (45.1, 40.0 and 7.5 at FF) | tests/layout, run 008 | met |
| Insertion delay | 350 ps clk_core, 420 ps pixel | latest 316.7 and 396.1 ps at SS (means 287.6 and 378.2), 225.6 and 273.9 at FF | tests/layout, run 008 | met |
| Gray line-count spread | within one core period (888.8 ps) | 119.9 ps at SS | tests/layout, run 008 | met |
| SLVT share | at most 32% | 16.8% of routed standard cells | tests/layout, run 008 | met |
| Static IR drop | 3% per rail | 1.43% on VDD, 1.23% on VSS (10.0 mV), estimate from the macros' specified power; 94.3 mW on the workload at TT | `signoff` run 008 | met |
| Utilization, outline | 53%, 2:1 | 53.0% at floorplan, 54.8% routed; 164.00 x 328.05 um | runs 006, 008 | met |
| Pixel latency | at most 7, equal in both modes | 6 pixel clocks in func120 and func60 | bench, RTL 673a7e5 | met |
| Queue insertion | one segment a cycle | insert_rate_pct 100 | bench run workload, `signoff` run 008 | met |
| Pixel rate | no stall | pixel_rate_pct 100 | bench run workload, `signoff` run 008 | met |
| Clock-mux switching | no pulse shorter than the faster clock's high phase | with cell models: 9 checks pass (1417.2 ps against 1417.2 ps); on the routed netlist with SDF: SS and FF, no short pulse from a switch, but the low phase narrows along the tree (pixel register 1,380.1 ps, clk_core register 423.2 ps against 444.4 ps at SS) | tests/clock_mux, tests/clock_mux_layout | met with cell models; missed on the layout by the cells' rise and fall asymmetry, listed in Open items |
| Bench | BENCH PASS in every run | 12 of 12 runs (19 of 19 items) | `signoff` run 008 | met |
| Reset, four-state | no control output unknown after reset | 82 checks pass in func120 and func60 | tests/four_state | met |
| Scan shift | every chain shifts | 16 of 16 chains on the routed database, with data inputs changing every cycle | tests/scan_shift, run 008 | met |
| Coverage | 90% of lines and branches | 99.6% lines, 98.1% branches | `signoff` run 008 | met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | `signoff` run 008 | open, signoff/pending |
| Routing, LVS, DRC, RTL correspondence | SIGNOFF PASS | routing and LVS pass; RTL correspondence passes (56 of 38,789 compare points on 20,000 random cycles); DRC fails on 2 M6.W.3 markers at the clk_core root (113 of 561 windows; 49,938 markers in 16 rules that stock blocks also break, not judged) | `signoff` run 008 | open (M6.W.3), signoff/pending |

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | specification: function, arithmetic, clocks, resets, memories, floorplan, budgets |
| doc/interface.rst | ports, registers, wait states and ordering rules |
| doc/design_review.rst | review findings and the runs that cover them |
| doc/integration.rst | what chip integration must provide |
| runs/ | run table and a record of each run that decided something |

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (rtl/ink_pkg.sv first) |
| models/ | simulation models of the four SRAM macros |
| model/ | Python reference model; model/generate_cases.py writes tests/cases/ |
| tb/ | self-checking top-level testbench (Verilator) |
| tests/ | model tests, unit benches, generated cases, formal check of the fetch-against-retire bounds, clock-mux simulations with cell models and on the routed netlist, four-state and scan shift simulations, layout targets (tests/layout), opening of the hand-off views (tests/views) |
| constraints/ | SDC of the modes func120, func60 and shift |
| flow/ | OpenROAD and Yosys stages to GDS and hand-off views, OpenDB scripts, checks |
| signoff/ | sign-off configuration, locked limits and pending items |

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

runs the landing checks side by side on the machine's 15 cores, each step
on its own pinned set of cores (tests/ci_steps.py): the layout flow through
placement (which fails on an unconstrained endpoint, an SDC object that
matches nothing, an illegal macro or an unconnected supply pin), `signoff
run signoff/ink_compositor.toml --only lock,design,bench,coverage,mutants`,
the model tests (with the tests of the layout checks' judge), the unit
benches (each with its own set of broken RTL copies that must fail) and the
formal check of the fetch-against-retire bounds (tests/formal, which must
also fail on bounds one cycle short); once placement has passed, `signoff
run --early` on the placed database, the scan shift simulation, the
floorplan and scan check and the placement timing reports. `.ci/run`
installs what it needs and runs it with an empty HOME. On a clean checkout
it took 22.9 minutes at commit a3debe3 (9 of 9 steps passed); the flow
through placement takes about 18 of them.

The routed layout and its sign-off come from

```
make signoff
```

which builds the layout to GDS (`make gds`: clock trees, global and
detailed routing, the routed ECO when `ECO_REPAIR=1`, threshold swaps,
fill and stream-out), then runs the full `signoff run` (SIGNOFF_ARGS=--record
writes runs/signoff.csv), the layout targets of tests/layout (skew,
insertion delay and Gray spread at SS, TT and FF in func120 and func60,
SLVT share, utilization), the scan shift simulation on the routed database,
the four-state reset simulation, the clock-mux switching simulation with
cell models and the same on the routed netlist with SDF delays at SS and FF
(tests/clock_mux_layout). From a clean checkout the layout takes about two
and a half hours at 8 threads. `make views` writes the hand-off views (GDS,
LEF, Liberty at SS, TT and FF, the netlist with and without physical cells,
SPEF and the SDC of each mode) into $(FLOW_DIR)/views, and `make
views-open` opens each in the tool that consumes it (tests/views). `make
picture` draws runs/floorplan.png.

Other targets: `make bench` (the bench's runs outside the sign-off tool),
`make synth`, `make floorplan`, `make place`, `make check-floorplan`,
`make tree`, `make cts`, `make groute`, `make route`, `make eco`,
`make finish`, `make layout-checks`, `make mux-layout`. Stages restart from
the first one whose inputs changed by content. Thread count is pinned by
`THREADS` (default 8).

## Open items

- Slew: 57 pins over Liberty's 320 ps at SS in run 008 (worst _102371_/A2,
  357.2 ps). Repair before routing has a 20% margin, and the routed ECO,
  which repairs slew on the extracted parasitics, is off by default.
- Output hold in shift: 24 ahb_hrdata outputs miss by up to 9.8 ps at FF.
  Hold in shift is repaired after the tree on placement parasitics only.
- pix_hi and pix_lo drive the glitch-free mux, which now stands at the
  pins, with no buffer between port and logic. The buffers have to go in
  ahead of global placement, beside the fixed mux cells.
- The routed ECO stage (flow/eco.tcl, `ECO_REPAIR=1`) converged on a copy
  of run 007's routed database: 0 routing violations, hold met at SS, TT
  and FF, no slew violation. Each pass reroutes every signal wire on the
  kept guides and takes about 47 minutes, because the incremental route
  stopped on DRT-1231, so the stage is off by default and was not run on
  run 008.
- The bench catches 25 of the 30 drawn mutants (bar 26). Survivors 5, 8,
  11, 12 and 23 change no output by the reasoning in signoff/pending; no
  stimulus was found that shows mutant 8's extra cycle at the ports.
- Clock-mux switching on the routed netlist with SDF delays: every pulse
  keeps its edges across a switch, but the clock cells delay a fall more
  than a rise, so a 50% input comes out a few ps narrower in one phase
  (pixel leaf low phase 1,380.1 ps against 1,417.2 ps at SS, core leaf
  423.2 ps against 444.4 ps). The measure is kept and this stands as a
  miss.
- The synthesized design has 86,114 cells, 1.72 times the planned 50,000,
  with LANES at 8 (runs/001_trial_synthesis.rst).
- The router's own checker marks 313 places on the final layout (387 in
  run 007). On run 007 they were examined: each lies within 50 nm of a
  boundary of the checker's own tiles, the same places are marked before
  fill, a second grid of tiles marks none of them, and sign-off's routing
  and DRC checks do not count them (runs/008_floorplan_trees.rst).
- Figures that involve the SRAMs rest on their typical-only views, derated
  by 10%, and are estimates.
