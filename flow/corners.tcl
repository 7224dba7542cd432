# ============================================================================
#  corners.tcl   Slow and fast corners and reports after placement
# ============================================================================

# ----------------------------------------------------------------------------
#  Libraries and constraints
# ----------------------------------------------------------------------------
# The macros have one view, which serves both corners under the 10% derate
# of the constraints.
proc load_corners { odb } {
    define_corners slow fast
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
    read_db [flow_path $odb]
}

proc read_built_sdc { mode } {
    set ::clock_tree_built 1
    read_mode_sdc $mode
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# ----------------------------------------------------------------------------
#  Slack table
# ----------------------------------------------------------------------------
proc slack_rows { handle mode } {
    foreach corner {slow fast} {
        set setup_wns [sta::worst_slack -max -corner $corner]
        set setup_tns [sta::total_negative_slack -max -corner $corner]
        set hold_wns [sta::worst_slack -min -corner $corner]
        set hold_tns [sta::total_negative_slack -min -corner $corner]
        puts $handle [format "%-8s %-6s %10.1f %12.1f %10.1f %12.1f" \
                          $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    }
}

proc slack_header { handle } {
    puts $handle [format "%-8s %-6s %10s %12s %10s %12s" \
                      mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
}

# ----------------------------------------------------------------------------
#  Clock tree table
# ----------------------------------------------------------------------------
# Insertion and skew are taken over the registers of each clock at the slow
# corner, from the latencies that the port budgets count from. Registers on
# port paths are held to PORT_SKEW_CHECK_PS of the mean, 4 ps inside the
# sign-off bound, so that routing can move them a little.
proc port_registers { } {
    set quiet_ports [concat $::env(REPAIR_TEST_PORTS) $::env(SHIFT_CLOCK) core_rst_n pix_rst_n pix_sel_lo]
    set inputs [list]
    foreach port [all_inputs -no_clocks] {
        if { [lsearch $quiet_ports [get_name $port]] < 0 } {
            lappend inputs $port
        }
    }
    set registers [dict create]
    foreach cell [get_fanout -from $inputs -flat -only_cells -endpoints_only -trace_arcs enabled] {
        dict set registers [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to [all_outputs] -flat -only_cells -startpoints_only -trace_arcs enabled] {
        dict set registers [get_full_name $cell] 1
    }
    return $registers
}

proc clock_tree_rows { handle } {
    set limit $::env(PORT_SKEW_CHECK_PS)
    set at_ports [port_registers]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set failures 0
    puts $handle [format "%-9s %7s %10s %10s %10s %9s %7s %11s" \
                      clock sinks "min ps" "mean ps" "max ps" "skew ps" ports "port off ps"]
    foreach clock [lsort [dict keys $latencies]] {
        set times [list]
        set port_times [list]
        dict for {pin corners} [dict get $latencies $clock] {
            if { ![dict exists $corners slow] } {
                continue
            }
            set time [sta::time_sta_ui [dict get $corners slow]]
            lappend times $time
            set cell [get_full_name [$pin instance]]
            if { [dict exists $at_ports $cell] } {
                lappend port_times $time
            }
        }
        if { [llength $times] == 0 } {
            continue
        }
        set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set port_off 0.0
        foreach time $port_times {
            set port_off [expr { max($port_off, abs($time - $mean)) }]
        }
        if { $port_off > $limit } {
            incr failures
        }
        puts $handle [format "%-9s %7d %10.1f %10.1f %10.1f %9.1f %7d %11.1f" $clock \
                          [llength $times] $low $mean $high [expr { $high - $low }] \
                          [llength $port_times] $port_off]
    }
    puts $handle ""
    if { $failures > 0 } {
        puts $handle "port registers: $failures clocks with a register over $limit ps from the mean"
    } else {
        puts $handle "port registers: all within $limit ps of the mean"
    }
    return $failures
}
