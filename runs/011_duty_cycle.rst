.. ============================================================================
..  011_duty_cycle.rst   Clock duty-cycle attempts judged at the tree stage
.. ============================================================================

===================================================================
Run 011: duty-cycle distortion through the clock muxes and trees
===================================================================

The clock-mux simulation on run 010's routed netlist fails by duty-cycle
distortion, not by a switch: with a 50% input, the pixel leaf's low phase
is 1,383.9 ps against 1,417.2 ps at SS. This run locates the distortion
stage by stage and judges three changes, and combinations of them, at the
clock-tree stage. One tree change is carried into the next rebuild, and
release 1.0's layout stands until that is done (Decision). The stage
tables in 011_duty_cycle/ are written by tests/clock_mux_layout
(stage_table.txt of each run) and the layout checks by tests/layout.

Method
======

tests/clock_mux_layout now also tables, for each measured node, every
stage's delay of the edge launched by the clock's rising edge (R) and by
its falling edge (F), from the SDF that the simulation annotates, so the
table sums to the simulated insertion (stage_table.txt). It also measures a
register behind a clock gate in the core and pixel domains, with the gate's
enable forced on; the bus domain has no clock gate.

Each change was built from run 010's placement (build/run009e, RTL
673a7e5), or from synthesis where it changes the muxes, with flow/clock_tree.py
and flow/cts.tcl at 4 threads, and judged by ``make tree-judge``: the
stage's database with its placement parasitics written as SPEF
(flow/stage_view.tcl), the layout targets of tests/layout and the clock-mux
simulation on that view. Run 010's own tree stage (5_cts.odb), read the same
way, is the reference. At the tree stage the mux cells are still RVT
(finish swaps them to SLVT), and the pixel leaf reads 41.5 ps of distortion
against 33.2 ps routed. Insertion at the tree stage reads 15.1 ps (clk_core)
and 56.1 ps (pixel, 38.4 ps of which is the SLVT swap) above run 010's
routed figures, and clk_core's skew reads 20.1 ps below them; a change is
judged by the routed figure that these offsets predict.

Stages on run 010's routed layout
=================================

R - F by stage at SS along the pixel path (011_duty_cycle/routed_010_SS.txt)::

    port buffer BUFx12f      -1.73     root BUFx24 (trunk 194 um)   -2.14
    AND2x2 gate              -1.88     H-tree 0, slew 141 ps       -10.49
    OR2x2 merge              -2.75     H-tree 1, slew 61 ps         -5.16
    AO22x2 test mux          +0.45     H-tree 2, slew 49 ps         -4.01
                                       tap BUFx16f                  -3.83
                                       leaf BUFx10                  -2.01
    pixel leaf, from the port: R 352.30 ps, F 385.53 ps, R-F -33.23 ps

Every buffer stage delays the falling edge more. The first pixel H-tree
stage is the largest term because the trunk from the root beside the port
to the centre of the pixel sinks is 194 um long. At FF the sums are -18.0
(pixel), -10.2 (core) and -1.3 ps (bus).

Attempts
========

=====  ============================================================  ==========================
Run    Change                                                        Built from
=====  ============================================================  ==========================
ref    run 010's tree stage                                          run 010's placement
1      trunk repeaters, BUFx24, parts of at most 65 um               run 010's placement
2a     root, H-tree and taps as inverters (CKINVDCx16, CKINVDCx8     run 010's placement
       at the taps), leaves kept
2b     two CKINVDCx20 on every path: root and one H-tree level       run 010's placement
3      NAND2 into NAND2 in the glitch-free mux, INVx4 pair as the    synthesis (mux RTL)
       pixel port buffer, clock cells at the ports in SLVT from
       placement on
4      1 + 3, inverters at the first trunk repeater and one H-tree   attempt 3's placement
       level (CKINVDCx20)
5      3, inverters at one H-tree level and the taps (INVx6)         attempt 3's placement
6      4 with CKINVDCx12                                             attempt 3's placement
7      6 with repeaters every 100 um, core inverters at H-tree 0     attempt 3's placement
       and 2
8      7's tree on run 010's placement, muxes unchanged              run 010's placement
=====  ============================================================  ==========================

R - F at the measured nodes (ps) at SS, on run 010's routed layout (010) and
at the tree stage:

=====  =========  ==========  ==========  =============  ==========  =============  ========
Run    pixel mux  pixel test  pixel leaf  pixel gated    core leaf   core gated     bus leaf
=====  =========  ==========  ==========  =============  ==========  =============  ========
010    -6.03      -5.58       -33.23      -30.17         -23.37      -20.31         -15.44
ref    -11.42     -11.92      -41.45      -39.07         -23.86      -20.99         -15.74
1      -11.42     -11.92      -39.28      -36.90         -25.54      -22.67         -15.74
2a     -11.42     -11.92      -29.08      -26.66         +6.55       +7.69          -6.75
2b     -11.42     -5.29       +0.07       +2.48          +11.93      +14.90         +6.57
3      +2.85      +3.76       -26.05      -23.60         -23.38      -21.93         -15.50
4      +2.85      +3.76       +3.52       +6.04          +2.36       +3.84          +0.20
5      +2.85      +3.76       -11.86      -9.19          -4.12       -2.83          -1.44
6      +2.85      +3.76       +3.48       +6.02          +1.39       +2.88          -1.06
7      +2.85      +3.76       -3.60       -1.05          -4.72       -3.23          -1.06
8      -11.42     -11.92      -19.04      -16.62         -5.39       -2.41          -0.97
=====  =========  ==========  ==========  =============  ==========  =============  ========

The same at FF:

=====  =========  ==========  ==========  =============  ==========  =============  ========
Run    pixel mux  pixel test  pixel leaf  pixel gated    core leaf   core gated     bus leaf
=====  =========  ==========  ==========  =============  ==========  =============  ========
010    -1.14      +0.08       -18.00      -16.57         -10.21      -9.58          -1.30
ref    -2.48      -1.53       -22.88      -21.82         -11.59      -11.03         -1.94
1      -2.48      -1.53       -15.31      -14.26         -10.40      -9.84          -1.94
2a     -2.48      -1.53       -14.59      -14.41         +6.95       +6.48          -1.86
2b     -2.48      -0.35       +8.79       +9.87          +10.61      +11.18         +3.70
3      -0.03      +1.23       -19.88      -19.17         -11.27      -11.39         -1.85
4      -0.03      +1.23       +0.72       +1.45          +6.97       +6.87          +1.94
5      -0.03      +1.23       -10.72      -10.23         -0.25       +0.16          -0.63
6      -0.03      +1.23       +0.23       +0.97          +5.96       +5.86          +1.96
7      -0.03      +1.23       -2.08       -1.35          +2.42       +2.33          +1.96
8      -2.48      -1.53       -5.17       -4.09          +1.87       +2.46          +1.78
=====  =========  ==========  ==========  =============  ==========  =============  ========

Skew and latest insertion at SS in func120 from tests/layout (ps), at the
tree stage, with the routed figures that the offsets predict:

=====  =========  =========  ====  ===============  =============  =====================
Run    core skew  pix skew   hclk  core insertion   pix insertion  predicted routed
                                                                   (core skew, core ins)
=====  =========  =========  ====  ===============  =============  =====================
ref    38.9       59.5       8.0   348.4            446.2          59.0, 333.3 (run 010)
1      38.9       59.5       8.0   363.1            456.1          59.0, 348.0
2a     66.6       102.9      15.0  399.2            484.2          86.7, 384.1
2b     41.4       59.5       9.0   398.5            489.4          61.5, 383.4
3      62.1       59.1       7.8   344.0            396.1          82.2, 328.9
4      64.0       59.0       7.8   377.2            431.8          84.1, 362.1
5      76.1       80.7       13.0  357.7            411.4          96.2, 342.6
6      65.0       59.1       7.9   365.1            424.9          85.1, 350.0
7      65.0       59.1       7.9   355.3            394.0          85.1, 340.2
8      41.3       59.5       8.0   359.5            445.0          61.4, 344.4
=====  =========  =========  ====  ===============  =============  =====================

The pixel insertion of runs 3 to 7 already has its mux cells in SLVT, so
the pixel figure there predicts the routed one with the 17.7 ps of
routing offset alone (394.0 ps in run 7 gives about 376 ps).

Findings
========

1. Trunk repeaters brought the first pixel H-tree stage's slew from 141 to
   37 ps and its term from -10.5 to -3.3 ps, but each repeater adds its own
   -3.5 ps, so the pixel leaf gained 2.2 ps and the core leaf lost 1.7 ps,
   for 15 ps of core insertion. As predicted, the repeaters alone do not
   help; they keep the later inverters out of high slews.
2. An inverter's input is four to five times a buffer's of equal drive, so
   the all-inverter tree (2a) raised the H-tree slews to 120 to 230 ps and
   lost the pixel skew (102.9 ps) and 38 to 51 ps of insertion. Two
   inverters on every path (2b) keep the skew, and their effect is that the
   buffers between them carry the clock inverted and add the opposite
   error: the pixel leaf read +0.07 ps. But the root inverter loads the
   test mux with 11.7 fF (32 ps more), and the core and bus leaves
   overshot to +12 and +7 ps.
3. The NAND pair and the inverter pair leave the pixel mux output at +2.9 ps
   at SS and -0.03 ps at FF, where the AND-OR mux gave -6.0 and -1.1 ps on
   the routed layout. The NAND pair does not cancel exactly because the
   gate drives 1.9 fF and the merge 1.0 fF. The test muxes (AO22x2) were
   kept: their resolved arcs already differ by under 1 ps.
4. Combined (4, 6, 7), the worst node at SS fell from 41.5 ps to 6.0, 6.0 and
   4.7 ps, and at FF to 7.0, 6.0 and 2.4 ps. Inverters at the taps (5) added
   14 ps of clk_core skew and 22 ps of pixel skew, and were dropped.
5. Attempt 3 needs a new synthesis and placement, and that placement reads
   clk_core skew 62.1 ps at the tree stage with no change to the tree,
   against 38.9 ps for run 010's placement: the earliest register is the
   core reset synchronizer's first flop and the latest a bank macro's clock
   pin. With the 20.1 ps that run 010 gained from the tree stage to the
   routed layout, every attempt on that placement predicts a routed skew
   over the 80 ps target.

Decision
========

The bar for a rebuild is half of the worst node's distortion at SS without
a skew, insertion or slew target lost. Runs 4, 6 and 7 more than halve it
but, on attempt 3's placement, predict 84 to 85 ps of routed clk_core
skew, so attempt 3 is not carried. Run 8 builds run 7's tree on run 010's
own placement and leaves the RTL and the muxes as they are. Its worst node
at SS is the pixel leaf at -19.0 ps against the reference's -41.5 ps, and
with the mux cells' swap to SLVT at finish (6.3 ps of the pixel path on
run 010) about -12.7 ps routed against -33.2 ps. It predicts a routed
clk_core skew of 61.4 ps, pixel skew of 64.5 ps, and insertion of 344.4 ps
(clk_core) and about 389 ps (pix_hi) and 391 ps (pix_lo), inside every
target. Run 8's tree is therefore the flow's default from commit
5a9df19, and the layout is to be rebuilt with it as release 1.1.

The flow's placement stays release 1.0's: global placement at flow
b165eaf, whose port-buffer chain connects in release 1.0's order, from run 010's scan
database, wrote a 4_1_global.odb byte-identical to run 010's, so run 8's
tree stage is the one that the rebuild starts from.

Until that rebuild is signed off, release 1.0's layout (run 010, commit
3f3bc91) stands, and the clock-mux simulation on the layout stays in
signoff/pending with run 010's figures. The NAND mux and the inverter pair
of attempt 3 are not in the RTL or the default flow; the flow keeps them as
options (CLOCK_PORT_BUFFER_CELL as a chain, CLOCK_MUX_SLVT_STAGE), and
``make tree-judge`` judges the next change the same way.

Routed check of run 8
=====================

Run 8's tree was routed at 8 threads by the flow's global and detailed
routing stages (no fanout bound at global route, 0 violations after
detailed routing, 45 and 46 minutes), and compared with run 010's own
6_2_route database at the same stage, before the routed ECO and before
finish swaps the mux cells to SLVT. Both were read with their extracted
parasitics (route_8_*.txt, route_ref_*.txt):

=========================  ==============  ==============
Figure (SS unless FF)      run 010         run 8
=========================  ==============  ==============
pixel leaf R - F           -39.17          -17.64
pixel gated leaf R - F     -36.08          -15.12
core leaf R - F            -23.81          -5.96
core gated leaf R - F      -20.63          -2.61
bus leaf R - F             -15.81          -1.62
pixel leaf R - F, FF       -19.29          -3.42
core leaf R - F, FF        -10.41          +0.94
clk_core skew              57.8            62.8
pixel skew (pix_hi)        67.1            67.4
clk_core insertion         347.7           343.7
pix_hi / pix_lo insertion  428.5 / 432.1   422.4 / 426.1
=========================  ==============  ==============

At this stage the worst node's distortion is 55% lower, clk_core skew is
5.0 ps higher and insertion 4 to 6 ps lower. Run 010 went from these
figures to 59.0 ps of clk_core skew and 333.3 ps and 390.1 ps of insertion
at sign-off, so run 8's tree predicts about 64 ps, 329 ps and 384 ps, and a
pixel leaf at about -11 ps once the mux cells are in SLVT (6.4 ps of the
pixel mux path on run 010).

Not done
========

Only run 8 was routed, and none went through the routed ECO, the hold
passes or finish, so every sign-off figure above is a prediction. The tree stage was
built at 4 threads where the release flow uses 8. Hold and setup after the
tree were not compared between attempts. The slews on the measured paths
stayed under 232 ps (attempt 2a's first H-tree stage), against Liberty's
320 ps.
