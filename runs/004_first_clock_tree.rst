.. ============================================================================
..  004_first_clock_tree.rst   First clock tree and routing trial
.. ============================================================================

=========================================
Run 004: first clock tree and routing trial
=========================================

The placed database of run 002 was copied and taken through the new stages
of flow/route.mk (clock tree, repair, global route) with 8 threads. Detailed
routing, fill and stream-out were then run as scripts with the router
stopped after its second iteration, to try the stages' mechanics. This is
a trial, not a result: the router had not converged. The reports are kept
beside this record in 004_first_clock_tree/.

The clock trees at SS with placement parasitics are listed below.

==========  ======  ===============  ==========  ========  =============
Clock       Sinks   Mean insertion   Spread      Target    Port registers
==========  ======  ===============  ==========  ========  =============
clk_core    9,153   471 ps           146 ps      350 / 80  60 ps off mean
hclk        1,171   180 ps           7 ps        80 skew   4 ps
pix_hi      1,880   558 ps           199 ps      420 / 80  33 ps
==========  ======  ===============  ==========  ========  =============

The core spread comes from the 92 clock-gate subtrees, which the tree
builder balances coarsely. Larger clusters and larger buffers gave 155 ps
and 139 ps, so the trunk to the sinks' centroid with balanced taps that the
plan describes (specification section 13) is the next step. The pixel
maximum is the clock mux's own two synchronizer flops behind 26 delay
buffers. The registers themselves span 506 to 624 ps.

After the tree and repair, setup at SS was -51.0 ps (TNS -13,936 ps) in
func120 and func60, and hold was met at both corners in every mode. The
worst setup endpoint is the enable of the tile manager's lookup clock gate,
which the early gated clock leaves about 35 ps short. Hold repair in shift
added 7,752 buffers, because the flow times every functional path between
domains for hold on scan_clk with scan_en left free. Shift-mode exceptions
for the crossings, or trees balanced across domains, must replace that.

Global routing on M2 to M7 had no overflow on any layer (19.5% of the
resources used, M3 the highest at 35.6%, 871,422 um of wire). With its
parasitics, setup was -173.5 ps before repair and -31.8 ps after, and hold
-39.3 ps unrepaired. Two iterations of detailed routing left 5,081 router
violations. The final check counted 5,031 markers: 3,079 end-of-line
keep-outs, 770 metal spacings (516 of them against a supply wire), 642
end-of-line spacings, 414 shorts and a few cut and corner spacings. The picture route_trial.png shows
that unconverged route. Detailed routing to convergence, the final
reports, the GDS and the sign-off run have not been done.
