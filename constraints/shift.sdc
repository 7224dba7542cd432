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
# In scan shift the test muxes pass scan_clk. scan_en is timed as an input
# rather than held at 1, because OpenSTA passes no clock edge through a clock
# gate whose SE is held, and every register behind a gate would go untimed.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir environment.tcl]

# ============================================================================
#  Ports
# ============================================================================
# The tester drives and samples every clocked port on scan_clk, half a
# period each way.
source /opt/signoff/sdc.tcl

set scan_edge [at_mean_arrival scan_clk]

set shift_inputs  [get_ports -filter "direction == input" {seg_* ahb_* axiw_* axie_* base_* hresetn scan_en scan_in*}]
set shift_outputs [all_outputs]

set_input_delay  {*}$scan_edge -max 5000 $shift_inputs
set_input_delay  {*}$scan_edge -min    0 $shift_inputs
set_output_delay {*}$scan_edge -max 5000 $shift_outputs
set_output_delay {*}$scan_edge -min    0 $shift_outputs

# hresetn forces ahb_hreadyout high without an edge. The tester compares
# only scan_out in shift, so this port to port path, which the two half
# periods leave no time, has no setup check. It keeps its hold check.
set_false_path -setup -from [get_ports hresetn] -to [get_ports ahb_hreadyout]

# ============================================================================
#  Asynchronous inputs
# ============================================================================
source [file join $constraints_dir asynchronous.tcl]

# ============================================================================
#  Crossings in shift
# ============================================================================
# In shift every domain runs on scan_clk, so the functional crossings become
# paths inside one clock. They end on D inputs, which a scan flop does not
# take while scan_en is 1 (the cell's next state is SI when SE is 1); the
# Liberty's unconditional hold arc still times them. The scan shift
# simulation (tests/scan_shift) changes the data inputs every cycle while it
# shifts random patterns, and checks each chain's output bit by bit, so a
# flop that took D in shift fails it. The paths keep the functional modes' 700 ps
# bound and lose their hold check, as in those modes.

# First stages of every two-flop synchronizer, whose D input comes only from
# another domain or from an asynchronous input.
set shift_sync_inputs [get_pins {
  u_core_ok_bus.sync_meta*/D
  u_core_ok_pixel.sync_meta*/D
  u_pixel_ok_core.sync_meta*/D
  u_pixel_ok_bus.sync_meta*/D
  u_bus_ok_core.sync_meta*/D
  u_bus_ok_pixel.sync_meta*/D
  u_line_gray_sync.sync_meta*/D
  u_status_sync.sync_meta*/D
  u_pool_seen_sync.sync_meta*/D
  u_blend_sync.sync_meta*/D
  u_*.u_req_sync.sync_meta*/D
  u_*.u_ack_sync.sync_meta*/D
}]
set_max_delay 700 -ignore_clock_latency -to $shift_sync_inputs
set_false_path -hold                    -to $shift_sync_inputs

# Held data of each handshake, loaded on the far side once its request
# toggle has been synchronized.

# margin, bus to core
set_max_delay 700 -ignore_clock_latency -from [get_cells u_cfg_bus_to_core.held_data*] -to [get_pins u_cfg_bus_to_core.data*/D]
set_false_path -hold                    -from [get_cells u_cfg_bus_to_core.held_data*] -to [get_pins u_cfg_bus_to_core.data*/D]

# command, bus to core
set_max_delay 700 -ignore_clock_latency -from [get_cells u_cmd_bus_to_core.held_data*] -to [get_pins u_cmd_bus_to_core.data*/D]
set_false_path -hold                    -from [get_cells u_cmd_bus_to_core.held_data*] -to [get_pins u_cmd_bus_to_core.data*/D]

# palette, bus to pixel
set_max_delay 700 -ignore_clock_latency -from [get_cells u_palette_bus_to_pixel.held_data*] -to [get_pins u_palette_bus_to_pixel.data*/D]
set_false_path -hold                    -from [get_cells u_palette_bus_to_pixel.held_data*] -to [get_pins u_palette_bus_to_pixel.data*/D]

# frame start and line count, pixel to core
set_max_delay 700 -ignore_clock_latency -from [get_cells u_frame_pixel_to_core.held_data*] -to [get_pins u_frame_pixel_to_core.data*/D]
set_false_path -hold                    -from [get_cells u_frame_pixel_to_core.held_data*] -to [get_pins u_frame_pixel_to_core.data*/D]

# fill tag, core to pixel
set_max_delay 700 -ignore_clock_latency -from [get_cells u_fill_core_to_pixel.held_data*] -to [get_pins u_fill_core_to_pixel.data*/D]
set_false_path -hold                    -from [get_cells u_fill_core_to_pixel.held_data*] -to [get_pins u_fill_core_to_pixel.data*/D]

# The command result, held for the bus side until the acknowledge arrives.
set_max_delay 700 -ignore_clock_latency -from [get_cells u_cmd_bus_to_core.held_back*] -to [get_pins u_cmd_bus_to_core.back*/D]
set_false_path -hold                    -from [get_cells u_cmd_bus_to_core.held_back*] -to [get_pins u_cmd_bus_to_core.back*/D]
