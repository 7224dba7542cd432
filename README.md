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

![placed layout](runs/layout_placed.png)

The design is not signed off. It is placed, and its placed timing meets
the period at SS in all three modes. Clock trees, routing, GDS and the full
`signoff` run are still open. The targets are listed below against the
measured results, with the run and commit that each comes from.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Size | about 50,000 cells | 86,107 synthesized, 84,949 placed (LANES 8) | runs 001, 002 | over the plan, see runs/001 |
| Setup at SS, func120 / func60 / shift | WNS >= 0 | +0.2 / +0.2 / +2027.5 ps, placed, ideal clocks | run 002 (RTL c3e28e6) | met at placement; routed timing open |
| Hold at SS and FF | >= 0 | met after the tree (+6.0 / +5.0 ps), -39.3 ps at global route before repair | run 004 (trial) | open |
| Uncertainty, port budgets, 700 ps crossing bound | as the limits | SDC accepted by `signoff --early` (sdc 36/36, constrained 26/26, exceptions 3/3) | run 002 database | met before routing |
| Skew / insertion | 80 ps; 350 ps core, 420 ps pixel | core 146 / 471 ps, pixel 199 / 558 ps | run 004 (trial) | missed, open |
| SLVT share | at most 32% | 14.8% of placed cells | run 002 | met |
| Static IR drop | 3% per rail | not measured yet | - | open |
| Utilization, outline | 53%, 2:1 | 53.0% at floorplan (53.9% placed), 163.89 x 327.78 um | run 002 | met |
| Pixel latency | at most 7, equal in both modes | 6 pixel clocks in func120 and func60 | bench run func60 (commit 7e776d0) | met |
| Queue insertion | one segment a cycle | insert_rate_pct 100 | bench run workload | met |
| Pixel rate | no stall | pixel_rate_pct 100 | bench run workload | met |
| Clock-mux switching | no pulse shorter than the faster clock's high phase | shortest pulse 1417.2 ps against 1417.2 ps over about 1,800 switches | tests/clock_mux | met |
| Bench | BENCH PASS in every run | 12 of 12 runs | `signoff --only bench` | met |
| Reset, four-state | no control output unknown after reset | 82 checks pass in func120 and func60 | tests/four_state | met |
| Scan shift | every chain shifts | 16 of 16 chains deliver their pattern after their traced length | tests/scan_shift on run 002's database | met |
| Coverage | 90% of lines and branches | 99.6% lines, 98.0% branches | `signoff --only coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30, 18 of 20 | `signoff --only mutants` | open, see signoff/pending |
| Routing, DRC, LVS, sign-off | SIGNOFF PASS | not run | - | open |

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
| tests/ | model tests, unit benches, clock-mux simulation, generated cases |
| constraints/ | SDC of the modes func120, func60 and shift |
| flow/ | OpenROAD and Yosys stages, OpenDB scripts, checks |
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

runs the model tests (with the tests of the layout checks' judge), the
unit benches (each with its own set of broken RTL copies that must fail),
`signoff run signoff/ink_compositor.toml --only
lock,design,bench,coverage,mutants`, the layout flow through placement
(which fails on an unconstrained endpoint, an SDC object that matches
nothing, an illegal macro or an unconnected supply pin), `signoff run
--early` on the placed database, the floorplan and scan check and the scan
shift simulation. `.ci/run` installs what it needs and runs it with an
empty HOME. On a clean checkout it took 34 minutes at commit 5fe4d48 (7 of
7 steps passed).

The routed layout and its sign-off come from

```
make signoff
```

which builds the layout to GDS (`make gds`: clock trees, global and
detailed routing, the routed ECO, threshold swaps, fill and stream-out),
then runs the full `signoff run` (SIGNOFF_ARGS=--record writes
runs/signoff.csv), the layout targets of tests/layout (skew, insertion
delay and Gray spread at SS, TT and FF in func120 and func60, SLVT share,
utilization), the scan shift simulation on the routed database, the
four-state reset simulation and the clock-mux switching simulation. From a
clean checkout the layout takes about two hours at 8 threads. `make views`
writes the hand-off views (LEF, a Liberty view for each corner, the SDC of
each mode) beside the GDS, netlist and SPEF in build/flow.

Other targets: `make bench` (the bench's runs outside the sign-off tool),
`make synth`, `make floorplan`, `make place`, `make check-floorplan`,
`make cts`, `make groute`, `make route`, `make eco`, `make finish`,
`make layout-checks`. Stages restart from the first one whose inputs
changed by content, the command and its thread count included. Thread
count is pinned by `THREADS` (default 8).

## Open items

- The full `signoff` run, clock trees, routing, GDS, hold, skew, insertion
  delay and IR drop have not been run to completion. The stages after
  placement (flow/route.mk: `make cts`, `groute`, `route`, `finish`, `gds`)
  ran through global route in run 004, with a 471 ps mean insertion and
  146 ps skew on clk_core (targets 350 ps and 80 ps), no global-route
  overflow and -31.8 ps setup at SS after repair. Detailed routing was only
  tried for two iterations, and the route, finish and gds targets have not
  run end to end.
- The bench catches 24 of the 30 drawn mutants (the bar is 26); the
  survivors and their reasons are in signoff/pending.
- The synthesized design has 86,107 cells, 1.7 times the planned 50,000,
  with LANES at 8 (runs/001_trial_synthesis.rst).
- clk_core has 0.2 ps of setup margin at placement with ideal clocks.
- The fetch-against-retire order that an earlier reading of the tile store
  listed as a weakness holds by the argument of specification section 7.6:
  a fetch reads a retired slot's row at most 16 cycles after the retire's
  map write, and a span of another tile reaches that slot at least 24
  cycles after it. A bench monitor that measured 13 and 25 cycles under
  aimed retires reached inside the design, which the sign-off bench may not
  do, and a thirteenth run exceeded its limit of twelve, so neither was
  kept. No formal proof of the bound was written.
