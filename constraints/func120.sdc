# ============================================================================
#  func120.sdc   Functional mode for the 120 Hz panel
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
#  Pixel clock and its port budgets
# ----------------------------------------------------------------------------
set pixel_clock       pix_hi
set pixel_mux_hi      1
set pixel_mux_lo      0
set base_input_delay  1134
set comp_output_delay 1276

source [file join [file dirname [info script]] functional.tcl]
