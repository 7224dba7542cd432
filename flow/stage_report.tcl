# ============================================================================
#  stage_report.tcl   Slack and clock trees of one mode after a stage
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts corners.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
load_corners $::env(STAGE_DB)

set mode $::env(MODE)
set stage $::env(STAGE)
read_built_sdc $mode
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------------------
# The extracted SPEF is read into each corner, since one read serves only
# the first.
switch $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extracted {
        set spef [flow_path $::env(STAGE_SPEF)]
        read_spef -corner slow $spef
        read_spef -corner fast $spef
    }
    default {
        flow_error "unknown parasitics $::env(PARASITICS)"
    }
}
check_constrained

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------
set report [flow_path reports/${stage}_$mode.rpt]
set handle [open $report w]
puts $handle "Stage $stage, mode $mode, parasitics $::env(PARASITICS)"
puts $handle ""
slack_header $handle
slack_rows $handle $mode
puts $handle ""
set failures [clock_tree_rows $handle]
close $handle

utl::redirectFileAppendBegin $report
puts ""
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 2 -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 2 -digits 1
}
utl::redirectFileEnd
puts [exec sed -n {1,/^port registers/p} $report]
