# ============================================================================
#  environment.tcl   Port drivers, loads and on-chip variation
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
#  On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views have one table for every corner, so the macros take 10%
# each way in place of 5%.
foreach macro {fakeram_256x128 fakeram7_2048x39 fakeram7_128x64 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}
