# ============================================================================
#  eco_setup_check.tcl   Setup at SS of a routed database, for the hold passes
# ============================================================================
# A hold pass loads one corner, so it cannot see what its buffers cost at
# SS. This session reads ECO_INPUT with the slow libraries and its extracted
# parasitics, in MAIN_MODE, whose clk_core paths are the ones that bind at
# SS, and prints the worst setup slack for the pass loop to compare.

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts corners.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

load_stage $::env(ECO_INPUT).odb
read_spef [flow_path $::env(ECO_INPUT).spef]
read_built_sdc $::env(MAIN_MODE)

set worst [sta::worst_slack -max]
if { $worst == "INF" || ![string is double -strict $worst] } {
    flow_error "no setup slack in $::env(ECO_INPUT)"
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 \
    > [flow_path reports/$::env(ECO_INPUT)_setup.rpt]
puts [format "eco setup check %s %s slow: %.2f ps" $::env(ECO_INPUT) $::env(MAIN_MODE) $worst]
