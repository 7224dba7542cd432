.. ============================================================================
..  003_landing_checks.rst   Landing checks on a clean checkout
.. ============================================================================

=====================================
Run 003: landing checks on a clean checkout
=====================================

``.ci/run`` was run on a fresh clone of commit 7e776d0 (RTL c3e28e6, flow
e751786), with an empty HOME and a copy of the locked limits beside the
clone, as the landing checks run. It passed, in 36 minutes. The steps and
their times are listed below.

=============================  ==========  ===================================
Step                           Minutes     Result
=============================  ==========  ===================================
model tests                    0.1         42 passed
unit benches                   8.4         every runner passed, with its own
                                           mutants rejected
sign-off function              3.8         lock, design, bench, coverage pass;
                                           mutants open (24 of 30)
flow through placement         20.2        clk_core WNS +0.2 ps in func120 and
                                           func60, 53.9% utilization
floorplan and scan check       0.1         every item passed
sign-off early                 2.0         lock, placement, sdc, constrained,
                                           exceptions pass
=============================  ==========  ===================================

The placement figures equal those of run 002 to the last digit, since the
stages run at a pinned thread count from the same inputs. The run is longer
than the 20 minutes aimed at, mostly in timing-driven global placement with
its repair (850 s of the flow's 20.2 minutes; synthesis took 100 s) and the
unit benches' mutant sets.
