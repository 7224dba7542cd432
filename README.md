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

The floorplan above (runs/floorplan.png, `make picture`, run 010) shows the
13 macros, the density of standard cells, the pass-through corridor between
the bank rows and the clock trunks of each domain, from the root buffer at
each clock port through the H-tree to the taps. The routed layout of run 010
is runs/layout_routed.png.

Sign-off passes, but the design is not signed off: the clock-mux
simulation on the routed netlist (tests/clock_mux_layout), one of the
project's own scripts, fails by duty-cycle distortion, with the pixel
leaf's low phase 1,383.9 ps against the 1,417.2 ps limit and the core
leaf's 421.0 ps against 444.4 ps at SS (run 010). The item stands in
signoff/pending under the project's own key `clock_mux_layout`.

The figures in this README are those of release 1.0 (commit 3f3bc91, run
010) unless a row says otherwise. Since then the flow builds a different
clock tree, with two inverters on every clock path, which at the tree stage
cut the worst duty-cycle distortion from 41.5 to 19.0 ps at SS (run 011),
no longer bounds fanout at global route, and repairs hold at FF and TT in
every mode with a setup check at SS after each pass. That flow has not yet
been taken to GDS (Release 1.1 below). The RTL is frozen at commit 673a7e5
(run 006).

Run 009 took the frozen RTL to GDS with the flow of commit a04a0ce, routed ECO
included, and run 010 added the one-corner hold ECO of commit 0760f51 on
that routed layout: 86,114 cells synthesized, 102,954 placed and routed
cells without fill (taps and macros included), a 164.00 x 328.05 um die
and a 159.68 x 323.73 um core at 55.2% utilization, and no routing
violation. `make signoff` from a clean checkout of commit ac55131, with
every stage up to date by content, ran the full `signoff run` (which wrote
runs/signoff.csv) and the layout simulations side by side in 35.7 minutes.
The sign-off ended in **SIGNOFF PASS** with 28 checks passed and nothing
pending at that commit (runs/010_hold_eco/verdict.txt): setup +1.1 ps at SS, hold +7.7 ps
at FF, no slew miss. The layout targets of tests/layout pass at SS, TT and
FF in func120 and func60, and the scan shift, four-state and clock-mux
simulations with cell models pass. The clock-mux simulation on the routed
netlist fails by the cells' rise and fall asymmetry (Open items), so
`make signoff` exits non-zero on that step alone. The run's record is
runs/010_hold_eco.rst.

The targets are listed below against the measured results, with the run and
commit that each comes from.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Size | about 50,000 cells in the requirements' estimate; corrected to about 87,000 after trial synthesis at LANES 8, the least lane count the requirements accept (doc/plan.rst, section 1) | 86,114 synthesized (LANES 8), 102,954 routed with taps, tree and repair cells | runs 001, 010 | as corrected; 1.72 times the first estimate |
| Setup at SS, func120 / func60 / shift | WNS >= 0 | met in every mode and corner (+1.1 ps at SS in func120) | `signoff` run 010 | met |
| Hold at SS, TT and FF | >= 0 | met in every mode and corner (+7.7 ps at FF; run 009's shift miss on scan_in[14] now +10.7 ps) | `signoff` run 010 | met |
| Slew | Liberty's 320 ps | no pin over at SS, TT or FF | `signoff` run 010 | met |
| Port buffers | a buffer between each port and logic | every port, pix_hi and pix_lo through a BUFx12f beside the pixel mux | `signoff` run 010 | met |
| Uncertainty, port budgets, 700 ps crossing bound, port registers, clock tree | as the limits | sdc, constrained, exceptions and clocks pass | `signoff` run 010 | met |
| Skew | 80 ps per domain, both pixel modes | clk_core 59.0, pixel 64.5, hclk 9.2 ps at SS (45.7, 51.2 and 6.8 at FF) | tests/layout, run 010 | met |
| Insertion delay | 350 ps clk_core, 420 ps pixel | latest 333.3 and 390.1 ps at SS (pix_lo 392.2; means 299.9 and 366.8), 242.7 and 285.8 at FF | tests/layout, run 010 | met |
| Gray line-count spread | within one core period (888.8 ps) | 123.5 ps at SS | tests/layout, run 010 | met |
| SLVT share | at most 32% | 16.6% of routed standard cells | tests/layout, run 010 | met |
| Static IR drop | 3% per rail | 1.33% on VDD, 1.25% on VSS (9.3 mV), estimate from the macros' specified power; 94.4 mW on the workload at TT | `signoff` run 010 | met |
| Utilization, outline | 53%, 2:1 | 53.0% at floorplan, 55.2% routed; 164.00 x 328.05 um | runs 006, 010 | met |
| Pixel latency | at most 7, equal in both modes | 6 pixel clocks in func120 and func60 | bench, RTL 673a7e5 | met |
| Queue insertion | one segment a cycle | insert_rate_pct 100 | bench run workload, `signoff` run 010 | met |
| Pixel rate | no stall | pixel_rate_pct 100 | bench run workload, `signoff` run 010 | met |
| Clock-mux switching | no pulse shorter than the faster clock's high phase | with cell models: 9 checks pass (1417.2 ps against 1417.2 ps); on the routed netlist with SDF at SS and FF: no short pulse from a switch, but the low phase narrows along the tree (pixel register 1,383.9 ps, clk_core register 421.0 ps against 444.4 ps at SS) | tests/clock_mux, tests/clock_mux_layout, run 010 | met with cell models; missed on the layout by the cells' rise and fall asymmetry, in signoff/pending as `clock_mux_layout` |
| Bench | BENCH PASS in every run | 12 of 12 runs (19 of 19 items) | `signoff` run 010 | met |
| Reset, four-state | no control output unknown after reset | 82 checks pass in func120 and func60 | tests/four_state | met |
| Scan shift | every chain shifts | 16 of 16 chains on the routed database, with data inputs changing every cycle | tests/scan_shift, run 010 | met |
| Coverage | 90% of lines and branches | 99.6% lines, 98.1% branches | `signoff` run 010 | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `signoff` run 010 | met |
| Routing, LVS, DRC, RTL correspondence | SIGNOFF PASS | routing, LVS and DRC pass (50,039 markers in 16 rules that stock blocks also break, not judged; 113 of 561 windows); RTL correspondence passes (12,245 of 12,301 registers' next states proved, 0 differences in 64 random runs of 20,000 cycles) | `signoff` run 010 | met |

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
it took 23.1 minutes at commit 78cdc02 with the machine to itself (9 of 9
steps passed); the flow through placement takes about 18 to 22 of them,
which is why CI stays above its 20-minute aim.

The routed layout and its sign-off come from

```
make signoff
```

which builds the layout to GDS (`make gds`: clock trees, global and
detailed routing, the routed ECO's two passes, the hold ECO at one corner
a session, threshold swaps, fill and stream-out), then runs side by side
the full `signoff run` (SIGNOFF_ARGS=--record writes runs/signoff.csv),
the layout targets of tests/layout (skew, insertion delay and Gray spread
at SS, TT and FF in func120 and func60, SLVT share, utilization), the scan
shift simulation on the routed database, the four-state reset simulation,
the clock-mux switching simulation with cell models and the same on the
routed netlist with SDF delays at SS and FF (tests/clock_mux_layout).
`make signoff` from an empty build folder in a clean clone of release 1.0
(3f3bc91) at 8 threads ran synthesis 94 s, floorplan and power grid 95 s,
scan 39 s, global placement 1,198 s, detailed placement 61 s, clock trees
450 s, global routing with repair 2,766 s and detailed routing 2,179 s,
115 minutes in all to a routed layout, while other jobs shared the
machine. Its routed ECO was then killed when the machine ran out of memory
(another layout job was running beside it), so the later stages have only
the times of runs 009 and 010: the routed ECO's two passes took 44.4 and
41.3 minutes of routing after their repairs, the hold ECO 19.2 minutes,
and the checks after the layout 35.7 minutes side by side. A whole run
therefore takes about five hours, and needs about 21 GB of memory in the
routed ECO. FLOW_DIR names the run folder, and
SIGNOFF_ARGS="-D flow=FOLDER" points the sign-off run at the same one.
`make views` writes the hand-off views (GDS, LEF, Liberty at SS, TT and
FF, the netlist with and without physical cells, SPEF and the SDC of each
mode) into $(FLOW_DIR)/views, and `make views-open` opens each in the tool
that consumes it and tables the pass-through edges' slack (tests/views).
`make picture` draws runs/floorplan.png.

Other targets: `make bench` (the bench's runs outside the sign-off tool),
`make synth`, `make floorplan`, `make place`, `make check-floorplan`,
`make tree`, `make cts`, `make groute`, `make route`, `make eco`,
`make eco_hold`, `make finish`, `make layout-checks`, `make mux-layout`,
`make tree-judge` (layout targets and clock-mux simulation on the tree
stage's database with placement parasitics, into $(FLOW_DIR)/tree_view).
Stages restart from the first one whose inputs changed by content. Thread
count is pinned by `THREADS` (default 8); run every target of a run folder
at the thread count that built it, since the commands of the clock-tree
and ECO stages carry it and a different count reruns them.

## Open items

signoff/pending holds one row, `clock_mux_layout`, a key of the
project's own. These items stay open or listed:

- Clock-mux switching on the routed netlist with SDF delays (the
  `clock_mux_layout` row): every pulse keeps its edges across a switch,
  but the clock cells delay a fall more than a rise, so a 50% input comes
  out narrower in one phase, by 23 to 33 ps at the leaves at SS (pixel
  leaf low phase 1,383.9 ps against 1,417.2 ps, core leaf 421.0 ps against
  444.4 ps; run 010). The measure is kept and this stands as a miss, so
  the design is not signed off on it; `make signoff` exits non-zero on
  this step. Run 011 tabled the distortion stage by stage and judged three
  changes at the tree stage: trunk repeaters, inverting stages and
  inverting pairs in the muxes. The tree with two inverters on every path
  is the flow's default now and predicts about 11 to 13 ps at the pixel leaf on
  the routed layout; the measure passes only at zero, so this item is
  expected to stay open after the rebuild. The mux pairs are not used:
  they need a new placement, whose clk_core skew read 62 ps at the tree
  stage against 39 ps for run 010's.
- In release 1.0 the hold ECO (flow/eco_hold.tcl) repaired shift at FF
  only, and read the ECO's database 4.8 ps lower than sign-off reads the
  final layout on the worst path, so with its 6 ps margin it buffered 35
  input paths where sign-off had one miss (runs/010_hold_eco.rst). The
  flow now runs it at FF and TT in all three modes and reads setup at SS
  after each pass that changed the layout, rejecting one that lowers it.
  On a copy of release 1.0's hold-repaired layout that reading gave
  +1.12 ps (sign-off's +1.1 ps), a shift pass at FF added two buffers and
  moved it to +0.98 ps, and the loop dropped that pass when made to reject
  any change (runs/011_duty_cycle/hold_passes_test.txt). Since extraction
  alone moves the reading by tenths of a ps, a pass is rejected only when
  it leaves setup at SS below zero and below its value before the pass.
  The passes have not yet run in a full build.
- The three-corner ECO passes choose the port budgets' reference register
  over all corners at once, and a shift pass there read 590 hold misses at
  FF that a one-corner reading did not see (run 009); shift hold is
  therefore repaired at global route and in the one-corner hold ECO only.
- The fanout bound of the global-route repair (40) split 298 nets with
  small buffers, cost about 330 ps of setup before repair, and left 281
  scan_en pins over the slew limit, which the routed ECO repaired. Release
  1.0's layout comes from it; the flow no longer sets it.
- A full `make signoff` from an empty build folder has not been completed
  by this project on release 1.0's commit. One run from a clean clone of
  3f3bc91 reached the routed layout in one go (115 minutes, Test command
  above) and was killed by memory exhaustion in the routed ECO. The
  stages up to detailed routing of the signed layout are run 009's, each
  made by its committed command. The routed ECO, whose second pass run
  009 ran by hand, and the stages after it were run again by the
  committed commands in a copy of the run folder and gave byte-identical
  databases and a GDS that differs only in its date fields
  (runs/010_hold_eco.rst, Reproduction).
- The bench catches 26 of the 30 drawn mutants (the bar). Survivors 5, 11,
  12 and 23 change no output by the reasoning in
  runs/009_port_buffers_eco.rst; the tool's proof left them undecided.
- The synthesized design has 86,114 cells, 1.72 times the requirements'
  first estimate of about 50,000; the plan's size was corrected to about
  87,000 cells after trial synthesis at LANES 8, the least lane count the
  requirements accept (runs/001_trial_synthesis.rst, doc/plan.rst).
- The router's own checker marks 361 places on the final layout (387 in
  run 007). On run 007 they were examined: each lies within 50 nm of a
  boundary of the checker's own tiles, the same places are marked before
  fill, a second grid of tiles marks none of them, and sign-off's routing
  and DRC checks do not count them (runs/008_floorplan_trees.rst).
- Figures that involve the SRAMs rest on their typical-only views, derated
  by 10%, and are estimates.

## Release 1.0

Release 1.0 is commit 3f3bc91 (RTL 673a7e5, flow 0760f51) with run 010's
layout. From a clean checkout of ac55131, whose design,
flow and constraints 3f3bc91 keeps, `make signoff` ended in SIGNOFF PASS
(28 checks passed, nothing pending) and recorded its figures in
runs/signoff.csv. From a clean checkout of 3f3bc91, which holds that
record, `signoff run signoff/ink_compositor.toml --release -D
flow=build/run009e` applied the release bars and ended in SIGNOFF PASS
with 29 checks passed, the 19 recorded figures matching
(runs/010_hold_eco/release.txt). With the `clock_mux_layout` row in
signoff/pending, the same release run from a clean checkout of 489d674
again ended in SIGNOFF PASS with 29 checks passed, the 19 figures matching
and the release flag set (runs/010_hold_eco/release_pending_row.txt). The
tool judges only rows whose keys name its own checks, so a row with the
project's own key neither blocks the release nor appears in its report;
the item is held open by this README and by signoff/pending. A first release run at ac55131 had
compared against run 009's record and also passed. The GDS judged has
sha256 df90abc9690b7eaa1de30f929bf7c432502ac629ce9ad23826a42b71e9289050;
`make views` writes the hand-off views from the same layout, and `make
views-open` opened 19 of 19.

Release 1.0 is rebuilt from its own commit: in a clean clone, `git
checkout 3f3bc91` and `make signoff` at the default 8 threads. Later commits
build another clock tree and so another layout.

Closed in this release: setup, hold, slew, port buffers, clock trees and
port registers, constraints and exceptions, DRC, LVS, routing, RTL
correspondence, gate-level simulation, power and IR drop, coverage and
mutants by sign-off; skew, insertion delay, Gray spread, SLVT share and
utilization by tests/layout; scan shift, four-state reset and clock-mux
switching with cell models by their simulations.

Open: the clock-mux simulation on the routed netlist, which the cells'
rise and fall asymmetry fails (the low phase at the leaves is 23 to 33 ps
short at SS), and the other items
listed under Open items, none of which sign-off judges.

## Release 1.1 (in progress)

Changes since release 1.0, none of them yet taken to GDS:

- Clock trees with two CKINVDCx12 inverters on every path and a repeater
  that halves the pixel trunk (flow/clock_tree.py, TREE_INVERT and
  TREE_REPEAT_UM; doc/plan.rst, section 13.2). At the tree stage on run
  010's placement this tree read -19.0, -5.4 and -1.0 ps of distortion at
  the pixel, core and bus leaves at SS, against -41.5, -23.9 and -15.7 ps
  for release 1.0's tree. Routed by the flow (global and detailed
  routing only, 0 violations), it read -17.6, -6.0 and -1.6 ps against
  -39.2, -23.8 and -15.8 ps for run 010 at the same stage, 5.0 ps more
  clk_core skew and 4 to 6 ps less insertion, which predicts about 64 ps of
  skew, 329 ps (clk_core) and 384 ps (pix_hi) of insertion and about
  -11 ps at the pixel leaf at sign-off (run 011).
- No fanout bound at global route.
- Hold passes at FF and TT in func120, func60 and shift, each followed by
  a setup reading at SS (flow/eco_setup_check.tcl).
- The clock-mux simulation on the layout tables every stage's rise and
  fall delay (stage_table.txt) and measures a register behind a clock gate
  in the core and pixel domains; `make tree-judge` runs it and the layout
  targets on a tree-stage database.

Open before release 1.1: `make signoff` from an empty build folder on
these changes, then `signoff run signoff/ink_compositor.toml --release`.
