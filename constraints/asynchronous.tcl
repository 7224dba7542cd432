# ============================================================================
#  asynchronous.tcl   Asynchronous inputs and the pixel mux synchronizers
# ============================================================================

# ----------------------------------------------------------------------------
#  Reset and select inputs
# ----------------------------------------------------------------------------
# These inputs count from the virtual clock async_in, so that their paths are
# bounded and their hold checks dropped like those of the other crossings.
set async_inputs [get_ports {core_rst_n pix_rst_n pix_sel_lo}]
set_input_delay -clock async_in 0 $async_inputs

# core_rst_n and pix_rst_n change at any time and reach only their reset
# synchronizers, and pix_sel_lo reaches only the pixel mux synchronizers.
set_max_delay 700 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.reset_meta*]
set_max_delay 700 -ignore_clock_latency -from [get_ports pix_rst_n]  -to [get_cells u_pixel_reset_sync.reset_meta*]
set_max_delay 700 -ignore_clock_latency -from [get_ports pix_sel_lo] -to [get_cells {u_pixel_mux.u_meta_a u_pixel_mux.u_meta_b}]
set_false_path -hold -from $async_inputs

# ----------------------------------------------------------------------------
#  Pixel clock mux
# ----------------------------------------------------------------------------
# Each side of the mux samples the state of the other side's synchronizer,
# which runs on the other clock.
set_max_delay 700 -ignore_clock_latency -from [get_clocks pix_lo] -to [get_cells u_pixel_mux.u_meta_a]
set_false_path -hold                    -from [get_clocks pix_lo] -to [get_cells u_pixel_mux.u_meta_a]
set_max_delay 700 -ignore_clock_latency -from [get_clocks pix_hi] -to [get_cells u_pixel_mux.u_meta_b]
set_false_path -hold                    -from [get_clocks pix_hi] -to [get_cells u_pixel_mux.u_meta_b]
