.. ============================================================================
..  012_release_11_rebuild.rst   Clean-clone rebuild with the two-inverter tree
.. ============================================================================

=====================================================================
Run 012: release 1.1 rebuild with the two-inverter clock tree
=====================================================================

Release 1.1 is to be run 011's clock tree (two CKINVDCx12 on every clock
path, a repeater on the pixel trunk) taken to GDS and signed off. This run
is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of
commit 53b9a15 with an empty build folder and an empty HOME, with nothing
else heavy on the machine. It stopped being useful at the routed ECO: the
ECO's second pass left setup at SS at -10.4 ps and 46 pins over the slew
limit, which no later stage repairs, so the layout could not pass
sign-off, and the run was stopped in the hold passes. The cause and the
flow's fix are below; the rebuild is to restart from the ECO stage.
Release 1.0's layout (run 010) stands.

Stage times and memory
======================

Wall time from the stamp lines of the make log; peak resident memory of
the stage's largest process in GiB, sampled every 15 s with ps (the sampler
is not part of the project).

==============  ========  ===========  =============================================
Stage           Time s    Peak GB      Database against earlier runs
==============  ========  ===========  =============================================
synth           96        1.1          -
floorplan       11        0.6          -
pdn             104       1.7          -
scan            49        0.2          -
global_place    989       1.6          4_1_global.odb byte-identical to run 010's
stitch          2         -            -
detail_place    80        1.3          4_place.odb byte-identical to run 010's
tree            5         -            -
cts             434       2.5          5_cts.odb byte-identical to run 011's
                                       attempt 8 (built there at 4 threads)
groute          2,924     3.4          6_1_groute.odb byte-identical to run 011's
                                       routed check of attempt 8
route           3,142     16.6         6_2_route.odb byte-identical to the same;
                                       0 violations
eco             7,131     20.9         pass 1 62.4 min, pass 2 56.2 min
eco_hold        -         18.2         stopped in the fourth pass (see below)
==============  ========  ===========  =============================================

Up to detailed routing the run took 7,836 s (131 minutes), and the
databases repeat those of runs 010 and 011 byte for byte; the tree stage
gives the same database at 4 and 8 threads.

The routed ECO
==============

The stage's own lines (build/flow/logs/eco.log), setup at SS, slew pins
over the Liberty limit and hold by corner with the number of endpoints
below zero::

    eco func120 before repair: setup -77.7 ps, slew 70 pins, hold slow 10.4 ps (0) typical 6.4 ps (0) fast -0.5 ps (1)
    eco func120 after threshold swaps: setup 2.8 ps, slew 68 pins, ...
    eco func120 after slew repair: setup 2.8 ps, slew 4 pins, ...
    eco func120 after hold repair: setup 2.8 ps, slew 4 pins, hold slow 33.8 ps (0) typical 19.9 ps (0) fast 12.0 ps (0)
    eco func120: 167 cells new or moved, 333 nets to route again
    eco detailed route: 0 violations left
    eco func120 after routing: setup 2.0 ps, slew 37 pins, hold slow 33.9 ps (0) typical 19.9 ps (0) fast 7.3 ps (0)
    eco func120: 166 cells added, SLVT 17.3%, 62.4 minutes
    eco func120 before repair: setup 2.0 ps, slew 37 pins, ...
    eco func120 after slew repair: setup 2.0 ps, slew 0 pins, ...
    eco func120: 32 cells new or moved, 64 nets to route again
    eco detailed route: 0 violations left
    eco func120 after routing: setup -10.4 ps, slew 46 pins, hold slow 33.1 ps (0) typical 19.7 ps (0) fast 7.3 ps (0)
    eco func120: 32 cells added, SLVT 17.3%, 56.2 minutes

Cause
-----

Each pass removed every signal wire and routed the whole block again
(ECO_ROUTE_ATTEMPTS 0), while its repairs were judged on the previous
routing's parasitics. Pass 1's new routing left 37 pins over the slew
limit where its repair had left 4; pass 2 repaired them, and its own new
routing left 46 and moved setup from +2.0 to -10.4 ps. A reading of the
ECO's database at SS in func120 (one corner, extracted parasitics) shows
where:

* 45 of the 46 pins are B inputs of OA21x2 cells on one net, net18434,
  which a BUFx24 repeater (wire18435) drives to 108 loads (82 fF): the
  repeater's output slew is 38.5 ps, and the far loads see up to 350.3 ps.
  It carries u_rmw.clear_active to the write data of the banks.
* The 46th is _109393_/A1 (323.8 ps), the one load of an AO22x1 over
  18.4 fF of wire.
* The worst setup paths end at u_raster.g_lane[2].u_lane.along_1[8] and
  [12] (-10.4 and -9.8 ps), and u_rmw.g_bank[4]'s macro data input
  (-0.1 ps).

Release 1.0's run 009 passed through the same two full routings and
ended at +1.1 ps with no slew miss.

Fix
---

Three changes, each at a cause that the run showed:

* flow/route.mk gives each ECO pass its own routing (ECO_ROUTE_ATTEMPTS, a
  list with one value a pass, the last serving later passes): the first
  pass still routes everything again, and later passes keep the wires of
  every net that they did not touch, as the hold ECO does. ECO_PASSES has
  a third pass in the main mode, which repairs what the second pass's
  routing leaves and routes nothing when the layout is clean. Slow nets
  are split from the second pass on (ECO_SPLIT_FROM, which replaces
  ECO_SPLIT_LAST).
* flow/eco.tcl splits slow nets by their extracted wires before
  repair_design as well as after it (trial 1 below shows why), and the
  split buffers' names stay unique across calls and passes
  (flow/eco_steps.tcl).
* The hold passes keep a pass that costs up to 1 ps of setup at SS
  (ECO_HOLD_SETUP_LOSS_PS, was 0; Hold passes below).

Trials on a copy of this run's ECO database (6_3_eco), one pass of
flow/eco.tcl each with the wires of untouched nets kept
(ECO_ROUTE_ATTEMPTS 3) and the split on.

Trial 1, repair_design before the split (6 threads, 37.1 minutes, 20.5 GiB)::

    eco func120 before repair: setup -10.4 ps, slew 46 pins, hold slow 33.1 ps (0) typical 19.7 ps (0) fast 7.3 ps (0)
    eco func120 after threshold swaps: setup 0.3 ps, slew 46 pins, ...
    eco: 1 loads of _044375_ behind eco_slew_buffer_0
    eco func120 after slew repair: setup 0.3 ps, slew 0 pins, ...
    eco func120: 19 cells new or moved, 38 nets to route again
    eco detailed route: 0 violations left
    eco func120 after routing: setup -12.1 ps, slew 46 pins, hold slow 34.8 ps (0) typical 20.1 ps (0) fast 7.3 ps (0)

The threshold swaps mend setup while every wire stays. repair_design put a
second BUFx24 (wire18469) beside the repeater wire18435 and moved the 108
loads behind it; from then on it judged the net by its placement estimate,
read the slew as met, and nothing was split. The loads span 5.3 by 37.5 um
below the repeater, and once routed the far ones again saw up to 357.0 ps,
and setup at SS fell to -12.1 ps on the banks' write data behind them
(u_rmw.g_bank[4] wd_in[13]). Keeping the other wires alone does not mend
this net.

Trial 2, the split first. The first form stopped in repair_design with
EST-0104 (inconsistent parasitics state) right after the split::

    eco: 45 loads of net18434 behind eco_slew_buffer_0
    eco: 1 loads of _044375_ behind eco_slew_buffer_1
    [ERROR EST-0104] inconsistent parasitics state

so a split now re-estimates the parasitics and reads the SPEF again, as
after the swaps. With that, the pass up to routing (a copy of flow/eco.tcl
that exits before legalisation, 8 threads)::

    eco func120 after threshold swaps: setup 0.3 ps, slew 46 pins, ...
    eco: 45 loads of net18434 behind eco_slew_buffer_0
    eco: 1 loads of _044375_ behind eco_slew_buffer_1
    eco func120 after slew repair: setup 0.3 ps, slew 0 pins, ...
    eco func120 after hold repair: setup 0.3 ps, slew 0 pins, hold slow 34.8 ps (0) typical 20.1 ps (0) fast 12.0 ps (0)
    eco test: stop before routing

The 45 far loads now hang on a BUFx6f halfway between the repeater and
their centroid. Whether their routed slew and setup hold has not been
measured: a routed trial takes about 40 minutes and did not fit before
this work had to land.

Hold passes
===========

The hold passes ran on the ECO's database with setup at SS already at
-10.43 ps (build/flow/logs/eco_hold.log):

===============  ======================  =======  ===============  ==============  ==========================
Pass             Hold before (endpoints  Cells    Hold after       Setup at SS     Result
                 under 0)                                          after
===============  ======================  =======  ===============  ==============  ==========================
shift, FF        -1.3 ps (2)             16       +6.0 ps (0)      -10.47 ps       rejected (below -10.43)
func120, FF      +7.3 ps (0)             0        -                -               nothing within 6 ps
func60, FF       +7.3 ps (0)             0        -                -               nothing within 6 ps
shift, TT        +3.7 ps (0)             1        -                -               stopped while routing
func120, TT      -                       -        -                -               not run
func60, TT       -                       -        -                -               not run
===============  ======================  =======  ===============  ==============  ==========================

The shift pass at FF took 25.4 minutes for 16 buffers. It was rejected
for 0.04 ps of setup, which left two hold misses by its own reading to
keep a setup figure that was failing already; hence the 1 ps allowance above, which
finish's threshold swaps can recover (trial 1: -10.4 to +0.3 ps in one
swap session with every wire kept). The run was stopped during the fourth
pass, once it was clear that the layout could not pass, to free the
machine for the trials.

What failed or was not checked
==============================

* The rebuild did not reach sign-off: no SIGNOFF verdict, no layout
  targets, no clock-mux simulation, scan shift or four-state simulation on
  a release 1.1 layout, and no views. Every figure of run 011's tree after
  detailed routing (skew, insertion, Gray spread, SLVT share, the
  distortion at each node) is still its prediction.
* The fixed ECO stage has not run as a stage: the trials are single passes
  on a copy of this run's database, not the three passes from 6_2_route
  that the flow now runs, and the hold passes with the 1 ps allowance have
  not run.
* The memory figures come from a sampler every 15 s and can miss a short
  peak.
