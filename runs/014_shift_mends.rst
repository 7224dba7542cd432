.. ============================================================================
..  014_shift_mends.rst   Run 014: the three shift items of run 013's sign-off
.. ============================================================================

================================================
Run 014: port buffers, hold after finish's swaps
================================================

Run 013's sign-off (runs/013_repairs_rebuild.rst) failed on three items
that shift's timing of scan_en as an input brought into view. The flow and
the sign-off configuration now mend each, and run 014 carries the mends
on run 013's layout from its routed ECO database. Run 014 is not finished:
this record gives the mends, what was read on run 013's databases, and
where the run stands.

Mends
=====

1. Port buffers (56160b5). The placement's buffer_ports reads func120,
   whose case analysis holds scan_en and test_mode, and skips both. The
   hold stage's func120 pass now gives every input that is neither a
   func120 clock nor already driving a single buffer a BUFx4 beside its
   pin (flow/port_buffers.tcl), before its hold repair and routing. On
   run 013's ECO database it found scan_en (6 loads: a hold buffer, a
   repeater and 4 scan flops) and test_mode (3 loads), added one buffer
   to each, and legalized them; then no input was left without a buffer.
2. Hold after finish's swaps (2a75188). The clock muxes' SLVT swap and the
   threshold swaps now run in flow/finish_swaps.tcl, and
   flow/finish_guard.py reads each set of swaps for hold in each mode at
   SS, TT and FF, one session a reading (flow/hold_check.tcl, 9 readings,
   5 side by side). The data-path cells of every path below 2 ps are kept
   as they are in the next set, for up to 4 sets; finish.tcl then fills
   and extracts, and the final database is read again, any hold slack
   below 0 failing the stage. The swaps also read each cell's slack after
   the swaps before it, so a cell whose path an earlier swap has mended
   stays as it is.
3. Shift crossings (2a75188, 3d10363). The two reset synchronizers have
   reset entries for shift, and each side of the pixel mux an entry of the
   scheme "other", since its first flop also gates the other side's
   request, which the synchroniser scheme does not allow. Sign-off takes
   those two on their reason and does not verify them.

Readings on run 013's databases
===============================

* hold_check.tcl on run 013's final database, shift at FF: -1.62 ps at
  u_ingress.main_valid_q and -0.23 ps at u_ingress.skid_data_q[19], the two
  endpoints and 1.85 ps in all that sign-off gave. In func120 at FF:
  +6.05 ps.
* finish_swaps.tcl on run 013's hold database, with the 56 data-path cells
  of the shift paths below 2 ps kept: 8 cells swapped (run 013's finish:
  49), setup at SS -11.5 -> +0.7 ps, SLVT 16.9%. finish_guard.py --check
  on the result: hold +6.05 ps at FF in func120 and func60, +5.11 ps at FF
  in shift, +14.7 ps or more at TT and SS; so one set of swaps would have
  met hold in every reading.
* `signoff run --only crossings` on run 013's final database with the new
  entries (3d10363): PASS, 20 of 20 items, the 8 shift crossings taken by
  the new entries; the two pixel mux entries are noted as listed with a
  reason and not verified (runs/014_shift_mends/crossings.txt). The
  pending row for the shift crossings is removed.

The readings are in runs/014_shift_mends/hold_readings.txt.

The seg_valid input paths are the binding pair: in func120 at SS their
setup after the hold buffers was -6.0 ps (u_ingress.skid_data_q[17],
runs/013_repairs_rebuild.rst), and in shift at FF the same buffers hold
them 5 ps above 0. The guard keeps those buffers and the input buffers in
RVT and repairs setup on the cells after the paths part.

Tests
=====

tests/flow_steps (`make flow-steps`, a landing step, about 2 minutes) runs
the mends on a test design with an input path that misses setup at SS in
its main mode and has a few ps of hold at FF in shift: buffer_ports under
the main mode's case analysis leaves scan_en and test_mode unbuffered and
buffer_input_ports buffers both; swaps with an empty keep list repair
setup (+5.4 ps) and take shift hold at FF to -2.59 ps, which
finish_guard.py --check fails; the guard keeps the short path's cells in
its second set, meets setup (+4.3 ps) and hold (+3.47 ps at FF in shift),
and --check passes.

Run 014
=======

Started from run 013's build folder at 12 threads, where every stage up
to the routed ECO is up to date; the hold stage (56160b5) runs again from
6_3_eco. Its shift pass at FF repeated run 013's (39 buffers, hold +5.1 ps
at FF after routing, u_rmw.merged[10] cleared once, setup at SS -6.03 ps,
kept, 28.9 minutes); the func120 pass with the port buffers was running
when the session ended it. The finish stage, the GDS and `make signoff`
have not run on it.
