# ============================================================================
#  finish.tcl   Fill, final checks and hand-off views of the layout
# ============================================================================
# Starts from the threshold swaps' database, read for hold in every mode and
# corner (flow/finish_guard.py).

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts checks.tcl]
source [file join $flow_scripts corners.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
load_corners 6_5_swap.odb
read_built_sdc $::env(MAIN_MODE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supply_pins

# M8 and M9 carry no resistance in the platform; the extraction rules' values
# let the grid check run.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
check_power_grid -net VDD
check_power_grid -net VSS

if { ![design_is_routed] } {
    flow_error "the design has unrouted nets"
}

# ----------------------------------------------------------------------------
#  Views
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches, and before the check, which takes minutes.
write_db [flow_path 6_final.odb]
write_def [flow_path 6_final.def]
write_verilog [flow_path 6_final.v]
write_sdc -no_timestamp [flow_path 6_final.sdc]

# ----------------------------------------------------------------------------
#  Router check
# ----------------------------------------------------------------------------
# The checker also marks a few false violations at the edges of its tiles,
# which the count below keeps.
drt::check_drc -output_file [flow_path reports/finish_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} \
                          [read [open [flow_path reports/finish_drc.rpt]]]]]

# ----------------------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [flow_path 6_final.spef]

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------
set fill 0
set cells 0
foreach inst [$block getInsts] {
    if { [lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0 } {
        incr fill
    } else {
        incr cells
    }
}
set handle [open [flow_path reports/finish.rpt] w]
puts $handle "Finished layout"
puts $handle ""
puts $handle [format "%-28s %12d" "cells without fill" $cells]
puts $handle [format "%-28s %12d" "fill and decap cells" $fill]
puts $handle [format "%-28s %12d" "router check markers" $markers]
close $handle
puts [read [open [flow_path reports/finish.rpt]]]
