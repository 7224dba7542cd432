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

![routed layout](runs/layout_routed.png)

The design is not signed off. The RTL is frozen at commit 673a7e5 (run
006: 87,076 cells synthesized, 10,673.3 um2 of standard cells, a
164.00 x 328.05 um die and a 159.68 x 323.73 um core at 53.0%
utilization). That RTL has been routed to GDS, with no routing violation,
and the full `signoff run` has judged it in func120, func60 and shift
(run 007, flow commit c2c62c0). With every miss in signoff/pending, the
last full run ended in SIGNOFF OPEN: 24 checks passed (its record check
within 2% of runs/signoff.csv), and setup, hold and slew on the routed
layout, port skew and clock-pin slew, an unbuffered scan output, register
names that synthesis changed and the mutants bar are open, each with its
figure. `make views` has
written the hand-off views (LEF, Liberty at SS, TT and FF, the SDC of each
mode) of this layout. The targets are listed below against the measured
results, with the run and commit that each comes from.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Size | about 50,000 cells | 87,076 synthesized (LANES 8), 109,552 routed with taps, tree and repair cells | runs 001, 006, 007 | over the plan, see runs/001 |
| Setup at SS, func120 / func60 / shift | WNS >= 0 | -7.7 / -7.7 ps (2 endpoints, an axiw_rdata input path) / met | `signoff` run 007 | open, signoff/pending |
| Hold at SS, TT and FF | >= 0 | -20.2 ps (6 endpoints), -20.3 ps (68), -38.5 ps (1,197; 1,225 in shift) | `signoff` run 007 | open, signoff/pending |
| Slew | Liberty's 320 ps | 163 pins over at SS (worst 444.6 ps), 23 at TT, 48 at FF | `signoff` run 007 | open, signoff/pending |
| Uncertainty, port budgets, 700 ps crossing bound, port registers | as the limits | sdc, constrained and exceptions pass; clk_core port registers 47.0 ps from the mean at SS (bound 44.4), clock-pin slew 163.7 ps at TT (bound 60) | `signoff` run 007 | open (port skew, clock slew), signoff/pending |
| Skew | 80 ps per domain, both pixel modes | clk_core 139.5, pixel 139.8 ps at SS (102.4 and 113.2 at FF); hclk 16.3 | tests/layout, run 007 | missed, open |
| Insertion delay | 350 ps clk_core, 420 ps pixel | latest 590.7 and 666.5 ps at SS (means 501.0 and 581.0), 362.9 and 432.7 at FF | tests/layout, run 007 | missed, open |
| Gray line-count spread | within one core period (888.8 ps) | 161.8 ps at SS | tests/layout, run 007 | met |
| SLVT share | at most 32% | 14.5% of routed standard cells | tests/layout, run 007 | met |
| Static IR drop | 3% per rail | 1.24% on VDD, 1.22% on VSS (8.7 mV), estimate from the macros' specified power | `signoff` run 007 | met |
| Utilization, outline | 53%, 2:1 | 53.0% at floorplan, 55.9% routed; 164.00 x 328.05 um | runs 006, 007 | met |
| Pixel latency | at most 7, equal in both modes | 6 pixel clocks in func120 and func60 | bench, RTL 673a7e5 | met |
| Queue insertion | one segment a cycle | insert_rate_pct 100 | bench run workload, `signoff` run 007 | met |
| Pixel rate | no stall | pixel_rate_pct 100 | bench run workload, `signoff` run 007 | met |
| Clock-mux switching | no pulse shorter than the faster clock's high phase | 9 checks pass; shortest pulse 1417.2 ps against 1417.2 ps | tests/clock_mux | met |
| Bench | BENCH PASS in every run | 12 of 12 runs | `signoff` run 007 | met |
| Reset, four-state | no control output unknown after reset | 82 checks pass in func120 and func60 | tests/four_state | met |
| Scan shift | every chain shifts | 16 of 16 chains on the routed database, with data inputs changing every cycle | tests/scan_shift, run 007 | met |
| Coverage | 90% of lines and branches | 99.6% lines, 98.1% branches | `signoff` run 007 | met |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30, 18 of 20 | `signoff` run 007 | open, signoff/pending |
| Routing, LVS, DRC | SIGNOFF PASS | routing, LVS and DRC pass (DRC on 113 of the die's 561 windows; 49,910 markers in 16 rules that stock blocks also break, not judged); the RTL correspondence check shows 83 registers unmatched after synthesis renamed some | `signoff` run 007 | met; RTL correspondence open, signoff/pending |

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
| tests/ | model tests, unit benches, generated cases, clock-mux, four-state and scan shift simulations, layout targets (tests/layout) |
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

- Hold, slew and two setup endpoints on the routed layout (signoff/pending).
  Hold and slew are repaired before routing only. The routed ECO
  (flow/eco.tcl, `ECO_REPAIR=1`) reads the extracted parasitics, but its
  setup repair stopped with RSZ-0074 and its detailed route stopped on pins
  without access points (DRT-1231) and then did not converge, so it is off
  by default (run 007). Setup at finish is repaired by threshold swaps
  alone (flow/vt_swap.tcl).
- Skew and insertion delay miss their targets in clk_core and the pixel
  domain at every corner (tests/layout). The clock gates' subtrees are
  balanced by delay ahead of early gates (flow/clock_gates.tcl), but the
  routed spread is still 139.5 ps at SS, and the insertion follows from a
  clock entering at the west edge of a 328 um tall block.
- The bench catches 24 of the 30 drawn mutants (the bar is 26). Reading the
  RTL shows that three of the survivors change no output; each survivor's
  reason is in signoff/pending.
- scan_out[13] has no buffer at its port (signoff/pending).
- The synthesized design has 87,076 cells, 1.74 times the planned 50,000,
  with LANES at 8 (runs/001_trial_synthesis.rst).
- The router's own checker marks 387 places after fill, where the router
  itself reported none and sign-off's routing check passes. They were not
  examined.
- One STATUS read shows PALETTE_BUSY with no commit written, at the onset
  of a pixel reset. The specification does not define STATUS there; it was
  seen in a probe of the bench and was not examined further.
- The fetch-against-retire order that an earlier reading of the tile store
  listed as a weakness holds by the argument of specification section 7.6:
  a fetch reads a retired slot's row at most 16 cycles after the retire's
  map write, and a span of another tile reaches that slot at least 24
  cycles after it. A bench monitor that measured 13 and 25 cycles under
  aimed retires reached inside the design, which the sign-off bench may not
  do, and a thirteenth run exceeded its limit of twelve, so neither was
  kept. No formal proof of the bound was written.
- Figures that involve the SRAMs rest on their typical-only views, derated
  by 10%, and are estimates.
