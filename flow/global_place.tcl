# ============================================================================
#  global_place.tcl   Timing-driven global placement
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts checks.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
load_stage 3_scan.odb

read_mode_sdc $::env(MAIN_MODE)
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
check_constrained 1

# ----------------------------------------------------------------------------
#  Tie cells and port buffers
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind for the whole block, so each
# load gets its own before placement.
foreach tie [list $::env(SYNTH_TIEHI) $::env(SYNTH_TIELO)] {
    set cell [lindex [get_lib_cells [lindex $tie 0]] 0]
    set library [get_name [get_property $cell library]]
    repair_tie_fanout $library/[lindex $tie 0]/[lindex $tie 1]
}

buffer_ports -buffer_cell BUFx4_ASAP7_75t_$::env(FLOP_VT)

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db [flow_path 4_1_global.odb]
