.. ============================================================================
..  005_first_route.rst   First detailed route to convergence
.. ============================================================================

=====================================
Run 005: first detailed route
=====================================

RTL c3e28e6 and flow f7d5800 were taken from synthesis through detailed
routing with 8 threads (``make gds``), and the repair on the routed layout
was then tried on a copy. The reports are kept beside this record in
005_first_route/: the tree and gate-balance tables, the global-route table,
the router's last violation and the worst setup and hold paths of func120
at SS, each as the tools wrote them.

Clock trees
===========

The trial tree of run 004 spread the core's registers over 146 ps. Each
clock gate's subtree was tight inside, but the subtrees arrived anywhere
from 403 to 538 ps around free registers at 480 to 530 ps. The flow now
adds delay buffers ahead of every gate whose registers arrive more than
10 ps before the free registers' mean (flow/clock_gates.tcl), moves port
registers to leaves near the mean, and keeps both ends of every scan chain
off gated flops. Levels balanced by the tree builder itself only made the
tree later (489 ps mean against 471) and were left off.

The table compares the trees at SS with placement parasitics before repair.

==========================  ==========  ==========  ==========
Figure                      Run 004     Run 005     Target
==========================  ==========  ==========  ==========
clk_core spread             146 ps      88.7 ps     80 ps
clk_core mean arrival       471 ps      495 ps      350 ps
clk_core port registers     60 ps       13.8 ps     44 ps
pix_hi port registers       33 ps       36.4 ps     44 ps
hold buffers, func120       654         1,005       -
hold buffers, shift         7,752       557         -
setup after tree repair     -51.0 ps    -23.1 ps    0
==========================  ==========  ==========  ==========

The shift figure also reflects the crossing exceptions that shift.sdc now
carries: in shift the functional crossings end on D inputs, which a scan
flop does not take while scan_en is 1, and the flow had padded them with
hold buffers.

Routing
=======

Global routing on M2 to M7 had no overflow (19.3% of the resources, M3 the
highest at 34.4%, 857,212 um). Setup was -139.8 ps before repair and
-124.4 ps after. Detailed routing ran its 64 iterations in 25 minutes and
left one violation, an M4 spacing between the tile map's top edge and a pin
of the dirty bitmap, which the floorplan stacked on the map with no gap::

    violation type: Metal Spacing
        srcs: inst:u_tiles.u_map.u_macro net:u_tiles.dirty_rdata\[0\]

With extracted parasitics, func120 missed setup by 116.0 ps and hold by
104.6 ps at SS, with 126 setup and 2,457 hold endpoints failing.

Diagnosis
=========

Every worst setup path ends on the enable of one of the tile manager's
three clock gates (lookup -116.0, skid -93.2, output -66.4 ps). Their
enables wait for the read-modify-write unit's ready, and a gate's clock pin
arrives at 324 ps against 610 ps at the launching register: the gate stands
above its own subtree, and the launch sits on a late leaf. The routed leaf
of that register carried 14 sinks on 69 fF with 125 ps of slew, which
clusters of 20 sinks within 40 um allowed.

Hold failed mostly on scan inputs of registers on late leaves (up to
625 ps against a mean of 433 ps at the early derate), a spread that the
placement estimate did not show.

The repair on the routed copy stopped at its first rebuffering::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    '_080205_/Y' and net '_019120_' ... found route to 1 pins, expected 7

Changes that followed
=====================

- The tile manager's skid, lookup and output registers load by enable on
  the free clock (RTL 673a7e5).
- Clock clusters of at most 12 sinks within 20 um.
- A 2.16 um gap between the tile map and the dirty bitmap.
- The routed repair computes global routes again, repairs setup by sizing
  and threshold swaps only, and runs once for func120 and once for shift
  hold.

No GDS, sign-off run or layout check was made on this layout.
