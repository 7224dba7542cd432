.. ============================================================================
..  001_trial_synthesis.rst   Lane count from the first synthesis
.. ============================================================================

=====================================
Run 001: lane count from the first synthesis
=====================================

The whole RTL was synthesized at the two legal lane counts with the flow's
synthesis stage (``make synth``: Yosys with read_slang, flat, ABC delay
script at 889 ps, LVT/RVT/SLVT at SS, flops on DFFHQN, macros as black
boxes). The RTL was that of commit e2e12a3 plus the units added up to the
first full elaboration. The figures are the flow's own report
(build/flow/reports/synth_area.rpt).

The results are listed below.

=======  ========  ======  ================  ========  =========
LANES    cells     flops   cell area (um2)   SLVT %    vs 50,000
=======  ========  ======  ================  ========  =========
16       112,669   13,834  13,694.9          21.9      2.25 x
8        87,442    11,973  10,725.1          20.1      1.75 x
=======  ========  ======  ================  ========  =========

A generic Yosys mapping of the same RTL (``synth`` without the kit's ABC
script) gave 106,576 cells at 16 lanes and 81,561 at 8, so one lane costs
about 3,100 cells and the rest of the design about 56,700.

LANES is set to 8, the value nearest the planned 50,000 cells. Neither
value comes near. The units are larger than the plan's first estimates
because the specification fixes their storage and width: the queue holds
16 entries of 87 bits plus their compare registers (about 10,000 cells),
the read-modify-write unit holds eight 128-bit write-back registers with
four 128-bit bank muxes (about 14,800 cells), the palette is held four
times (working, held, pending and active copies, 1,920 flops), and the
blend uses six 10-bit multiply-accumulates. Nothing was padded or cut. The
size check of the sign-off limits allows 150,000 cells, so both counts pass
it. At 8 lanes a span is 8 pixels, and a tile row takes four spans.
