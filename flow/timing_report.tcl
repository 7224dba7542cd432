# ============================================================================
#  timing_report.tcl   Slow-corner timing of one mode on the placed design
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
load_stage 4_place.odb

set mode $::env(MODE)
read_mode_sdc $mode
estimate_parasitics -placement
check_constrained

set report [flow_path reports/timing_$mode.rpt]
clock_slack_table $report.clocks

utl::redirectFileBegin $report
puts "Timing of mode $mode at the slow corner (SS, 0.63 V, 100 C), placed, ideal clocks"
puts ""
puts [string trimright [read [open $report.clocks]]]
puts ""
report_tns -digits 1
report_wns -digits 1
puts ""
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach clock [lsort [lmap clock_object [all_clocks] { get_name $clock_object }]] {
    report_checks -path_delay max -path_group $clock -group_path_count 3 \
        -fields {slew capacitance fanout} -digits 1
}
utl::redirectFileEnd
file delete $report.clocks
puts [read [open $report]]
