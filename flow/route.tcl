# ============================================================================
#  route.tcl   Global routing, antenna repair and detailed routing
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts checks.tcl]
source [file join $flow_scripts corners.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

proc antenna_violations { report } {
    utl::teeStringBegin
    check_antennas -report_file $report
    set messages [utl::teeStringEnd]
    if { ![regexp {Found (\d+) net violations} $messages -> count] } {
        flow_error "check_antennas gave no count"
    }
    return $count
}

if { $::env(ROUTE_STEP) == "global" } {
    load_corners 5_cts.odb
    read_built_sdc $::env(MAIN_MODE)
    set_dont_use $::env(PLACE_DONT_USE)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    check_constrained

    # ------------------------------------------------------------------------
    #  Global routing
    # ------------------------------------------------------------------------
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GROUTE_ADJUSTMENT)
    utl::teeStringBegin
    global_route -congestion_iterations $::env(GROUTE_ITERATIONS) \
        -congestion_report_file [flow_path reports/groute_congestion.rpt] -verbose
    set messages [utl::teeStringEnd]
    if { ![regexp {Final congestion report:\n(.*?)\n\n} $messages -> table]
         || ![regexp {Total wirelength: (\d+) um} $messages -> wire_length] } {
        flow_error "global_route gave no congestion report"
    }
    set handle [open [flow_path reports/groute.rpt] w]
    puts $handle "Global routing on $::env(SIGNAL_LAYERS), adjustment $::env(GROUTE_ADJUSTMENT)"
    puts $handle ""
    puts $handle $table
    puts $handle ""
    puts $handle "wire length $wire_length um"
    close $handle

    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min

    # ------------------------------------------------------------------------
    #  Repair on routed parasitics
    # ------------------------------------------------------------------------
    # Slew is repaired with a margin, because extraction reads longer
    # transitions than the global routes. Hold is repaired with a margin
    # taken from the shift between global-route and extracted hold slack.
    # GROUTE_MAX_FANOUT bounds fanout here when it is above 0. Run 009's
    # bound of 40 split 298 nets with small buffers, cost about 330 ps of
    # setup before repair and left 281 scan_en pins over the slew limit, so
    # it is off; the routed ECO repairs slew on extracted parasitics.
    global_route -start_incremental
    set test_ports [get_ports $::env(REPAIR_TEST_PORTS)]
    unset_case_analysis $test_ports
    if { $::env(GROUTE_MAX_FANOUT) > 0 } {
        set_max_fanout $::env(GROUTE_MAX_FANOUT) [current_design]
    }
    repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN_PCT) -cap_margin $::env(GROUTE_SLEW_MARGIN_PCT)
    set_case_analysis 0 $test_ports
    repair_timing -setup -skip_pin_swap -repair_tns $::env(CTS_REPAIR_TNS)
    repair_timing -hold -hold_margin $::env(GROUTE_HOLD_MARGIN_PS) \
        -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file [flow_path reports/groute_congestion_repair.rpt]

    # ------------------------------------------------------------------------
    #  Antennas
    # ------------------------------------------------------------------------
    # The kit's technology LEF has no antenna rules, so the check counts
    # nothing there. A diode cell must be named before a count is repaired.
    set antennas [antenna_violations [flow_path reports/groute_antennas.rpt]]
    if { $antennas > 0 } {
        if { $::env(ANTENNA_DIODE) == "" } {
            flow_error "$antennas antenna violations and no diode cell"
        }
        repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 30
        detailed_placement
    }

    check_placement -verbose
    global_connect
    check_supply_pins
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    write_db [flow_path 6_1_groute.odb]
} elseif { $::env(ROUTE_STEP) == "hold" } {
    load_corners 6_1_groute.odb
    read_built_sdc $::env(HOLD_MODE)
    set_dont_use $::env(PLACE_DONT_USE)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    check_constrained

    # ------------------------------------------------------------------------
    #  Hold in the test mode
    # ------------------------------------------------------------------------
    # The global routes are not kept in the database, so they are found
    # again for the repaired placement before the test mode's hold is
    # repaired on them (24 outputs missed by up to 9.8 ps at FF in run 008,
    # where shift was repaired on placement parasitics only).
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GROUTE_ADJUSTMENT)
    global_route -congestion_iterations $::env(GROUTE_ITERATIONS)
    estimate_parasitics -global_routing
    report_worst_slack -min

    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(GROUTE_HOLD_MARGIN_PS) \
        -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file [flow_path reports/groute_congestion_hold.rpt]

    check_placement -verbose
    global_connect
    check_supply_pins
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    write_db [flow_path 6_1_groute.odb]
} else {
    load_corners 6_1_groute.odb
    read_built_sdc $::env(MAIN_MODE)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

    # ------------------------------------------------------------------------
    #  Detailed routing
    # ------------------------------------------------------------------------
    # M2 to M5 take rectangles only, and a trunk wire of double width there
    # can only be drawn with notches (102 RectOnly markers on M5 in run 008),
    # so the trunk rule keeps its double width on the other layers alone.
    set block [ord::get_db_block]
    foreach rule [$block getNonDefaultRules] {
        foreach name {M2 M3 M4 M5} {
            set layer [[ord::get_db_tech] findLayer $name]
            set layer_rule [$rule getLayerRule $layer]
            if { $layer_rule != "NULL" } {
                $layer_rule setWidth [$layer getWidth]
            }
        }
    }

    detailed_route \
        -droute_end_iter $::env(DROUTE_END_ITERATION) \
        -output_drc [flow_path reports/route_drc.rpt] \
        -verbose 1

    set antennas [antenna_violations [flow_path reports/route_antennas.rpt]]
    if { $antennas > 0 } {
        if { $::env(ANTENNA_DIODE) == "" } {
            flow_error "$antennas antenna violations and no diode cell"
        }
        repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 30
        detailed_route \
            -droute_end_iter $::env(DROUTE_END_ITERATION) \
            -output_drc [flow_path reports/route_drc.rpt] \
            -verbose 1
    }

    # The router's checker writes one marker a violation into its report.
    set markers [llength [regexp -all -inline -line {^violation type} \
                              [read [open [flow_path reports/route_drc.rpt]]]]]
    puts "detailed route: $markers violations left"

    # The database is written before extraction, which drops the router's
    # patches.
    write_db [flow_path 6_2_route.odb]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef [flow_path 6_2_route.spef]
}
