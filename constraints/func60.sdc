# ============================================================================
#  func60.sdc   Functional mode for the 60 Hz panel
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
#  Pixel clock and its port budgets
# ----------------------------------------------------------------------------
set pixel_clock       pix_lo
set pixel_mux_hi      0
set pixel_mux_lo      1
set base_input_delay  2270
set comp_output_delay 2551

source [file join [file dirname [info script]] functional.tcl]
