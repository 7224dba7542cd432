# ============================================================================
#  functional.tcl   Clocks, ports and crossings of both functional modes
# ============================================================================

set constraints_dir [file dirname [info script]]

# ============================================================================
#  Clocks
# ============================================================================
# The source that the pixel mux leaves out still clocks the mux's own
# synchronizer, so both pixel clocks are created.
create_clock -name clk_core -period  888.8 [get_ports clk_core]
create_clock -name hclk     -period 4000.0 [get_ports hclk]
create_clock -name pix_hi   -period 2834.4 [get_ports pix_hi]
create_clock -name pix_lo   -period 5668.9 [get_ports pix_lo]

# The asynchronous inputs count from this virtual clock, whose period plays
# no part.
create_clock -name async_in -period 10000.0

set_clock_uncertainty -setup  26.7 [get_clocks clk_core]
set_clock_uncertainty -setup 120.0 [get_clocks hclk]
set_clock_uncertainty -setup  85.1 [get_clocks pix_hi]
set_clock_uncertainty -setup 170.1 [get_clocks pix_lo]
set_clock_uncertainty -hold   10.0 [all_clocks]

# The flow sources the constraints again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core hclk pix_hi pix_lo}]
}

# ============================================================================
#  Case analysis
# ============================================================================
# In functional operation the test muxes pass the functional clocks, and
# clock gates and scan flops take their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The pixel mux is held on one source at its gate enables, so that clock
# reaches the pixel domain and the other stops at its gate. Holding the
# enables rather than the flops leaves the mux synchronizers timed.
set_case_analysis $pixel_mux_hi [get_pins u_pixel_mux.u_gate_a/B]
set_case_analysis $pixel_mux_lo [get_pins u_pixel_mux.u_gate_b/B]

source [file join $constraints_dir environment.tcl]

# ============================================================================
#  Ports
# ============================================================================
# Port delays count from the mean clock arrival at the domain's registers
# once the tree is built, and from the clock edge before.
source /opt/signoff/sdc.tcl

set core_edge  [at_mean_arrival clk_core]
set bus_edge   [at_mean_arrival hclk]
set pixel_edge [at_mean_arrival $pixel_clock]

# ----------------------------------------------------------------------------
#  Segment stream and pass-through
# ----------------------------------------------------------------------------
set core_inputs  [get_ports -filter "direction == input"  {seg_* axiw_* axie_*}]
set core_outputs [get_ports -filter "direction == output" {seg_* axiw_* axie_*}]

set_input_delay  {*}$core_edge -max 400 $core_inputs
set_input_delay  {*}$core_edge -min   0 $core_inputs
set_output_delay {*}$core_edge -max 400 $core_outputs
set_output_delay {*}$core_edge -min   0 $core_outputs

# ----------------------------------------------------------------------------
#  AHB-Lite slave
# ----------------------------------------------------------------------------
set bus_inputs  [get_ports -filter "direction == input"  ahb_*]
set bus_outputs [get_ports -filter "direction == output" {ahb_* irq}]

set_input_delay  {*}$bus_edge -max 2000 $bus_inputs
set_input_delay  {*}$bus_edge -min    0 $bus_inputs
set_output_delay {*}$bus_edge -max 2000 $bus_outputs
set_output_delay {*}$bus_edge -min    0 $bus_outputs

# released on an hclk edge by the system
set_input_delay  {*}$bus_edge -max 2000 [get_ports hresetn]
set_input_delay  {*}$bus_edge -min    0 [get_ports hresetn]

# hresetn forces ahb_hreadyout high without an edge. Its fall is asserted
# without regard to hclk and is sampled by no component, since each one is
# in reset from the first edge that sees it, and its rise cannot move the
# output, since the ready register is set by then. The port to port path
# therefore has no setup check, and keeps its hold check.
set_false_path -setup -from [get_ports hresetn] -to [get_ports ahb_hreadyout]

# ----------------------------------------------------------------------------
#  Base and composited pixels
# ----------------------------------------------------------------------------
set_input_delay  {*}$pixel_edge -max $base_input_delay  [get_ports base_*]
set_input_delay  {*}$pixel_edge -min 0                  [get_ports base_*]
set_output_delay {*}$pixel_edge -max $comp_output_delay [get_ports comp_*]
set_output_delay {*}$pixel_edge -min 0                  [get_ports comp_*]

# ----------------------------------------------------------------------------
#  Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 11 run on the core clock, chain 12 on hclk and chains 13 to 15
# on the pixel clock. Their ports take 45% of that clock's period, which on
# the pixel clock is the comp_* figure.
set_input_delay  {*}$core_edge  -max  400               [get_ports {scan_in[11:0]}]
set_input_delay  {*}$core_edge  -min    0               [get_ports {scan_in[11:0]}]
set_output_delay {*}$core_edge  -max  400               [get_ports {scan_out[11:0]}]
set_output_delay {*}$core_edge  -min    0               [get_ports {scan_out[11:0]}]

set_input_delay  {*}$bus_edge   -max 1800               [get_ports {scan_in[12]}]
set_input_delay  {*}$bus_edge   -min    0               [get_ports {scan_in[12]}]
set_output_delay {*}$bus_edge   -max 1800               [get_ports {scan_out[12]}]
set_output_delay {*}$bus_edge   -min    0               [get_ports {scan_out[12]}]

set_input_delay  {*}$pixel_edge -max $comp_output_delay [get_ports {scan_in[15:13]}]
set_input_delay  {*}$pixel_edge -min 0                  [get_ports {scan_in[15:13]}]
set_output_delay {*}$pixel_edge -max $comp_output_delay [get_ports {scan_out[15:13]}]
set_output_delay {*}$pixel_edge -min 0                  [get_ports {scan_out[15:13]}]

# ============================================================================
#  Asynchronous inputs and crossings
# ============================================================================
source [file join $constraints_dir asynchronous.tcl]

# ----------------------------------------------------------------------------
#  Crossings between the functional clocks
# ----------------------------------------------------------------------------
# A signal from another clock ends on the first flop of a synchronizer, or
# leaves a held register that changes only with its toggle and is loaded on
# the far side once that toggle has been synchronized. Each such path gets
# 700 ps of logic and wire, without the trees' latency, and no hold check.

# Core to bus: reset and status synchronizers and the acknowledge toggles,
# whose sources are asynchronous to hclk.
set core_to_bus [get_cells {
  u_core_ok_bus.sync_meta*
  u_status_sync.sync_meta*
  u_cfg_bus_to_core.u_ack_sync.sync_meta*
  u_cmd_bus_to_core.u_ack_sync.sync_meta*
}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_bus
set_false_path -hold                    -from [get_clocks clk_core] -to $core_to_bus

# Core to bus: the command result is held until its acknowledge toggle has
# been synchronized into hclk.
set_max_delay 700 -ignore_clock_latency -from [get_cells u_cmd_bus_to_core.held_back*] -to [get_clocks hclk]
set_false_path -hold                    -from [get_cells u_cmd_bus_to_core.held_back*] -to [get_clocks hclk]

# Core to pixel: reset synchronizer, fill request toggle and frame
# acknowledge toggle, whose sources are asynchronous to the pixel clock.
set core_to_pixel [get_cells {
  u_core_ok_pixel.sync_meta*
  u_fill_core_to_pixel.u_req_sync.sync_meta*
  u_frame_pixel_to_core.u_ack_sync.sync_meta*
}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_pixel
set_false_path -hold                    -from [get_clocks clk_core] -to $core_to_pixel

# Core to pixel: the fill tag is held until its request toggle has been
# synchronized into the pixel clock.
set_max_delay 700 -ignore_clock_latency -from [get_cells u_fill_core_to_pixel.held_data*] -to [get_clocks $pixel_clock]
set_false_path -hold                    -from [get_cells u_fill_core_to_pixel.held_data*] -to [get_clocks $pixel_clock]

# Pixel to core: reset synchronizer, Gray line count, frame request toggle
# and fill acknowledge toggle, whose sources are asynchronous to the core.
# The bound also keeps the Gray bits within one core period as sampled.
set pixel_to_core [get_cells {
  u_pixel_ok_core.sync_meta*
  u_line_gray_sync.sync_meta*
  u_frame_pixel_to_core.u_req_sync.sync_meta*
  u_fill_core_to_pixel.u_ack_sync.sync_meta*
}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks $pixel_clock] -to $pixel_to_core
set_false_path -hold                    -from [get_clocks $pixel_clock] -to $pixel_to_core

# Pixel to core: the frame start and line count are held until their
# request toggle has been synchronized into the core.
set_max_delay 700 -ignore_clock_latency -from [get_cells u_frame_pixel_to_core.held_data*] -to [get_clocks clk_core]
set_false_path -hold                    -from [get_cells u_frame_pixel_to_core.held_data*] -to [get_clocks clk_core]

# Pixel to bus: reset synchronizer and palette acknowledge toggle, whose
# sources are asynchronous to hclk.
set pixel_to_bus [get_cells {
  u_pixel_ok_bus.sync_meta*
  u_palette_bus_to_pixel.u_ack_sync.sync_meta*
}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks $pixel_clock] -to $pixel_to_bus
set_false_path -hold                    -from [get_clocks $pixel_clock] -to $pixel_to_bus

# Bus to core: reset synchronizer, the margin and command request toggles
# and the pool event acknowledge, whose sources are asynchronous to the core.
set bus_to_core [get_cells {
  u_bus_ok_core.sync_meta*
  u_pool_seen_sync.sync_meta*
  u_cfg_bus_to_core.u_req_sync.sync_meta*
  u_cmd_bus_to_core.u_req_sync.sync_meta*
}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks hclk] -to $bus_to_core
set_false_path -hold                    -from [get_clocks hclk] -to $bus_to_core

# Bus to core: the margin and the command are held until their request
# toggles have been synchronized into the core.
set bus_held_for_core [get_cells {
  u_cfg_bus_to_core.held_data*
  u_cmd_bus_to_core.held_data*
}]
set_max_delay 700 -ignore_clock_latency -from $bus_held_for_core -to [get_clocks clk_core]
set_false_path -hold                    -from $bus_held_for_core -to [get_clocks clk_core]

# Bus to pixel: reset synchronizer, blend enable and palette request
# toggle, whose sources are asynchronous to the pixel clock.
set bus_to_pixel [get_cells {
  u_bus_ok_pixel.sync_meta*
  u_blend_sync.sync_meta*
  u_palette_bus_to_pixel.u_req_sync.sync_meta*
}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks hclk] -to $bus_to_pixel
set_false_path -hold                    -from [get_clocks hclk] -to $bus_to_pixel

# Bus to pixel: the palette is held until its request toggle has been
# synchronized into the pixel clock.
set_max_delay 700 -ignore_clock_latency -from [get_cells u_palette_bus_to_pixel.held_data*] -to [get_clocks $pixel_clock]
set_false_path -hold                    -from [get_cells u_palette_bus_to_pixel.held_data*] -to [get_clocks $pixel_clock]
