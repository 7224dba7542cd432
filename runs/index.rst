.. ============================================================================
..  index.rst   Table of the flow runs
.. ============================================================================

===========
Flow runs
===========

Each run that decided something has a record beside this table. WNS and TNS
are the setup figures of clk_core at SS in func120 (the worst mode), in ps.
Hold, overflow and DRC are given once the run reaches the stage that
measures them.

=====  ==========================  ========  =======  ======  ======  ========  =====  ===========  ==========
Run    Commit (RTL / flow)         Stage     WNS      TNS     Hold    Overflow  DRC    Cells        Record
=====  ==========================  ========  =======  ======  ======  ========  =====  ===========  ==========
001    first elaboration           synth     -        -       -       -         -      112,669 (16  001_trial_synthesis.rst
                                                                                       lanes),
                                                                                       87,442 (8)
002    c3e28e6 / e751786           placed    +0.2     0       -       -         -      84,949       002_first_placement.rst
003    c3e28e6 / e751786 (clean)   placed    +0.2     0       -       -         -      84,949       003_landing_checks.rst
004    c3e28e6 / route trial       groute    -31.8    -       -39.3   0         5,031  -            004_first_clock_tree.rst
005    c3e28e6 / f7d5800           routed    -116.0   -       -104.6  0         1      96,320       005_first_route.rst
006    673a7e5 (freeze)            synth     -        -       -       -         -      87,076       006_rtl_freeze.rst
007    673a7e5 / c2c62c0           signoff   -7.7     -13.4   -38.5   0         0      109,552      007_first_signoff.rst
008    673a7e5 / 8254f27           signoff   +0.2     0       -9.8    0         2      100,263      008_floorplan_trees.rst
009    673a7e5 / a04a0ce           signoff   +1.0     0       -8.5    0         0      102,918      009_port_buffers_eco.rst
010    673a7e5 / 0760f51           signoff   +1.1     0       +7.7    0         0      102,954      010_hold_eco.rst
011    673a7e5 / 5a9df19           tree      -        -       -       -         -      -            011_duty_cycle.rst
012    673a7e5 / 53b9a15           eco       -10.4    -       +7.3    0         0      -            012_release_11_rebuild.rst
013    c01de07 / de335c6           signoff   +1.4     0       -1.6    0         0      104,113      013_repairs_rebuild.rst
014    c01de07 / 2a75188           eco_hold  -        -       -       -         -      -            014_shift_mends.rst
=====  ==========================  ========  =======  ======  ======  ========  =====  ===========  ==========
