# ============================================================================
#  cts.tcl   Clock trees, macro clock taps and timing repair
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts checks.tcl]
source [file join $flow_scripts corners.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
load_corners 4_place.odb

read_mode_sdc $::env(MAIN_MODE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
check_constrained

# ----------------------------------------------------------------------------
#  Macro clock pins off the trees
# ----------------------------------------------------------------------------
# The tree builder gives the SRAMs a tree of their own, which clocks them
# well ahead of the registers. Their clock pins are taken off the root nets
# here and joined to a leaf of the register tree afterwards.
set block [ord::get_db_block]
set macro_clock_pins [list]
foreach pin [get_pins -of_objects [get_cells -filter "is_memory" *] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
        continue
    }
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
}
puts "macro clock pins taken off the trees: [llength $macro_clock_pins]"

# ----------------------------------------------------------------------------
#  Clock trees
# ----------------------------------------------------------------------------
# Non-default rules on the tree can stop timing repair with ODB-0445, so
# the trees keep the default rule.
# The core's spread comes from its clock-gate subtrees, so the builder is
# asked to keep the same number of levels below and beside each gate.
set balance [expr { $::env(CTS_BALANCE_LEVELS) ? "-balance_levels" : "" }]
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    {*}$balance \
    -repair_clock_nets \
    -apply_ndr none
write_db [flow_path 5_0_tree.odb]

proc mean { values } {
    return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# ----------------------------------------------------------------------------
#  Clock gate balance
# ----------------------------------------------------------------------------
source [file join $flow_scripts clock_gates.tcl]
set_propagated_clock [all_clocks]
balance_clock_gates [flow_path reports/cts_gates.rpt]
detailed_placement

# ----------------------------------------------------------------------------
#  Macro clock taps
# ----------------------------------------------------------------------------
# The leaves of a root net are the nets below it, through tree buffers only,
# that reach a flip-flop. Each macro clock pin joins the leaf within reach
# whose registers' mean arrival is nearest to that of the whole domain, so
# that no clock gate lies between root and macro and the macro is clocked
# like its neighbours.
proc tree_leaves { root_name } {
    set block [ord::get_db_block]
    set pending [list [$block findNet $root_name]]
    set leaves [list]
    while { [llength $pending] > 0 } {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set reaches_register 0
        foreach iterm [$net getITerms] {
            if { ![$iterm isInputSignal] } {
                continue
            }
            set inst [$iterm getInst]
            if { [string match BUF* [[$inst getMaster] getName]] } {
                foreach output [$inst getITerms] {
                    if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
                        lappend pending [$output getNet]
                    }
                }
            } elseif { [[$inst getMaster] isSequential]
                       && ![string match ICG* [[$inst getMaster] getName]] } {
                set reaches_register 1
            }
        }
        if { $reaches_register } {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_location { net } {
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

# Register arrivals at the slow corner, by clock net and by clock
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set net_times [dict create]
set net_clocks [dict create]
set clock_times [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        if { ![dict exists $corners slow] } {
            continue
        }
        set time [sta::time_sta_ui [dict get $corners slow]]
        set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
        dict lappend net_times $net_name $time
        dict set net_clocks $net_name $clock
        dict lappend clock_times $clock $time
    }
}

set dbu [$block getDbUnitsPerMicron]
set reach [expr { $::env(CTS_MACRO_TAP_REACH) * $dbu }]
foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    set box [$iterm getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

    set leaves [tree_leaves $root_name]
    set target ""
    foreach leaf $leaves {
        if { [dict exists $net_clocks [$leaf getName]] } {
            set target [mean [dict get $clock_times [dict get $net_clocks [$leaf getName]]]]
            break
        }
    }

    set best ""
    set best_score 0
    foreach leaf $leaves {
        lassign [net_driver_location $leaf] x y
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        if { $distance > $reach || $target == ""
             || ![dict exists $net_times [$leaf getName]] } {
            set score [expr { 1e6 + $distance / double($dbu) }]
        } else {
            set score [expr { abs([mean [dict get $net_times [$leaf getName]]] - $target) }]
        }
        if { $best == "" || $score < $best_score } {
            set best $leaf
            set best_score $score
            set best_distance $distance
        }
    }
    if { $best == "" } {
        flow_error "no leaf of $root_name for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "macro clock %s/%s on %s, %.1f um from its driver, score %.1f" \
              [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
              [expr { $best_distance / double($dbu) }] $best_score]
}

# ----------------------------------------------------------------------------
#  Port register taps
# ----------------------------------------------------------------------------
# Sign-off holds the registers on port paths near their domain's mean clock
# arrival. A port register that the tree clocks more than CTS_PORT_TAP_PS
# off the mean moves to the leaf within reach whose registers arrive nearest
# the mean. Registers behind a clock gate stay where they are.
proc tree_root_net { net } {
    while { 1 } {
        set driver ""
        foreach iterm [$net getITerms] {
            if { [$iterm isOutputSignal] } {
                set driver $iterm
            }
        }
        if { $driver == "" } {
            return $net
        }
        set master [[[$driver getInst] getMaster] getName]
        if { [string match ICG* $master] } {
            return ""
        }
        if { ![string match BUF* $master] } {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc rebalance_port_taps { round } {
    global leaf_cache
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr { $::env(CTS_PORT_TAP_REACH) * $dbu }]
    set at_ports [port_registers]
    set moved 0
    set gated 0
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set times [list]
        set net_times [dict create]
        set candidates [list]
        dict for {pin corners} $pins {
            if { ![dict exists $corners slow] } {
                continue
            }
            set time [sta::time_sta_ui [dict get $corners slow]]
            set iterm [sta::sta_to_db_pin $pin]
            lappend times $time
            dict lappend net_times [[$iterm getNet] getName] $time
            if { [dict exists $at_ports [get_full_name [$pin instance]]] } {
                lappend candidates [list $iterm $time]
            }
        }
        if { [llength $times] == 0 } {
            continue
        }
        set mean [expr { [tcl::mathop::+ {*}$times] / double([llength $times]) }]
        foreach entry $candidates {
            lassign $entry iterm time
            set off [expr { abs($time - $mean) }]
            if { $off <= $::env(CTS_PORT_TAP_PS) } {
                continue
            }
            set root [tree_root_net [$iterm getNet]]
            if { $root == "" } {
                incr gated
                continue
            }
            set root_name [$root getName]
            if { ![info exists leaf_cache($root_name)] } {
                set leaf_cache($root_name) [tree_leaves $root_name]
            }
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            set best_off $off
            foreach leaf $leaf_cache($root_name) {
                if { ![dict exists $net_times [$leaf getName]] } {
                    continue
                }
                lassign [net_driver_location $leaf] leaf_x leaf_y
                if { abs($leaf_x - $x) + abs($leaf_y - $y) > $reach } {
                    continue
                }
                set leaf_off [expr { abs([mean [dict get $net_times [$leaf getName]]] - $mean) }]
                if { $leaf_off + 5.0 < $best_off } {
                    set best $leaf
                    set best_off $leaf_off
                }
            }
            if { $best != "" } {
                $iterm disconnect
                $iterm connect $best
                incr moved
            }
        }
        puts [format "port taps round %d: %-9s mean %6.1f ps" $round $clock $mean]
    }
    puts "port taps round $round: $moved registers moved, $gated behind clock gates left"
    return $moved
}

read_built_sdc $::env(MAIN_MODE)
for { set round 0 } { $round < 3 } { incr round } {
    if { [rebalance_port_taps $round] == 0 } {
        break
    }
}

# ----------------------------------------------------------------------------
#  Constraints on the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the registers' mean arrival, so the mode's
# constraints are read again now that the tree exists.
global_connect
detailed_placement
estimate_parasitics -placement
read_built_sdc $::env(MAIN_MODE)
check_constrained

set handle [open [flow_path reports/cts_tree.rpt] w]
puts $handle "Clock trees of mode $::env(MAIN_MODE) before timing repair, slow corner, placement parasitics"
puts $handle ""
clock_tree_rows $handle
close $handle

# ----------------------------------------------------------------------------
#  Timing repair at both corners
# ----------------------------------------------------------------------------
# repair_design leaves nets under case analysis alone, so the test ports are
# freed for it, as at placement.
set test_ports [get_ports $::env(REPAIR_TEST_PORTS)]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns $::env(CTS_REPAIR_TNS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db [flow_path 5_1_tree.odb]
