# ============================================================================
#  shift.sdc   Scan shift mode
# ============================================================================

set_units -time ps -capacitance fF

set constraints_dir [file dirname [info script]]

# ============================================================================
#  Clocks
# ============================================================================
# Every test mux passes scan_clk. pix_hi and pix_lo still clock the pixel mux
# synchronizers, which stay out of the chains.
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
create_clock -name pix_hi   -period  2834.4 [get_ports pix_hi]
create_clock -name pix_lo   -period  5668.9 [get_ports pix_lo]

# The asynchronous inputs count from this virtual clock, whose period plays
# no part.
create_clock -name async_in -period 10000.0

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -setup  85.1 [get_clocks pix_hi]
set_clock_uncertainty -setup 170.1 [get_clocks pix_lo]
set_clock_uncertainty -hold   10.0 [all_clocks]

# The flow sources the constraints again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {scan_clk pix_hi pix_lo}]
}

# ============================================================================
#  Case analysis
# ============================================================================
# In scan shift the test muxes pass scan_clk, and clock gates and scan flops
# take their scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir environment.tcl]

# ============================================================================
#  Ports
# ============================================================================
# The tester drives and samples every clocked port on scan_clk, half a
# period each way.
source /opt/signoff/sdc.tcl

set scan_edge [at_mean_arrival scan_clk]

set shift_inputs  [get_ports -filter "direction == input" {seg_* ahb_* axiw_* axie_* base_* hresetn scan_in*}]
set shift_outputs [all_outputs]

set_input_delay  {*}$scan_edge -max 5000 $shift_inputs
set_input_delay  {*}$scan_edge -min    0 $shift_inputs
set_output_delay {*}$scan_edge -max 5000 $shift_outputs
set_output_delay {*}$scan_edge -min    0 $shift_outputs

# ============================================================================
#  Asynchronous inputs
# ============================================================================
source [file join $constraints_dir asynchronous.tcl]
