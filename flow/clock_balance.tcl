# ============================================================================
#  clock_balance.tcl   Clock tree skew balance by cell sizing
# ============================================================================

# ----------------------------------------------------------------------------
#  Tree structure
# ----------------------------------------------------------------------------
# Each tree cell, clock gates included, is given the register clock pins
# below it and its depth above them (1 for a leaf).
proc tree_cell_sinks { inst } {
    global tree_sinks tree_depth
    set name [$inst getName]
    if { [info exists tree_sinks($name)] } {
        return $tree_depth($name)
    }
    set master [$inst getMaster]
    set output [$inst findITerm [expr { [string match ICG* [$master getName]] ? "GCLK" : "Y" }]]
    set sinks [list]
    set depth 1
    foreach iterm [[$output getNet] getITerms] {
        if { ![$iterm isInputSignal] } {
            continue
        }
        set child [$iterm getInst]
        set child_master [$child getMaster]
        if { [$child_master isBlock]
             || ([$child_master isSequential] && ![string match ICG* [$child_master getName]]) } {
            lappend sinks "[$child getName]/[[$iterm getMTerm] getName]"
        } else {
            set depth [expr { max($depth, [tree_cell_sinks $child] + 1) }]
            set sinks [concat $sinks $tree_sinks([$child getName])]
        }
    }
    set tree_sinks($name) $sinks
    set tree_depth($name) $depth
    return $depth
}

# ----------------------------------------------------------------------------
#  Balance
# ----------------------------------------------------------------------------
# Level by level from the top, a cell whose registers arrive on average more
# than TREE_BALANCE_PS from its domain's mean takes the next faster or slower
# cell of its ladder, as long as the pins it drives keep their slew under
# TREE_BALANCE_SLEW_PS at the slow corner.
proc balance_clock_trees { report_path } {
    global tree_sinks tree_depth
    array unset tree_sinks
    array unset tree_depth
    set block [ord::get_db_block]
    set buffer_ladder $::env(TREE_BUFFER_LADDER)
    set gate_ladder $::env(TREE_GATE_LADDER)
    set tolerance $::env(TREE_BALANCE_PS)
    set slew_limit $::env(TREE_BALANCE_SLEW_PS)

    set cells [list]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set cell [[$inst getMaster] getName]
        if { [string match clock_* $name] || [string match ICG* $cell] } {
            lappend cells $inst
        }
    }
    set top 1
    foreach inst $cells {
        set top [expr { max($top, [tree_cell_sinks $inst]) }]
    }

    set handle [open $report_path w]
    puts $handle [format "%-6s %-5s %8s %8s %8s %8s" depth round faster slower "spread" "mean"]
    for { set depth [expr { $top - 2 }] } { $depth >= 1 } { incr depth -1 } {
        for { set round 0 } { $round < $::env(TREE_BALANCE_ROUNDS) } { incr round } {
            estimate_parasitics -placement
            set arrival [dict create]
            set domain_times [dict create]
            dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
                dict for {pin corners} $pins {
                    if { ![dict exists $corners slow] } {
                        continue
                    }
                    set time [sta::time_sta_ui [dict get $corners slow]]
                    set pin_name [get_full_name $pin]
                    dict set arrival $pin_name $time
                    dict set arrival $pin_name,clock $clock
                    dict lappend domain_times $clock $time
                }
            }
            set means [dict create]
            dict for {clock times} $domain_times {
                dict set means $clock [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
            }

            set faster 0
            set slower 0
            set low 1e9
            set high -1e9
            foreach inst $cells {
                set name [$inst getName]
                if { $tree_depth($name) != $depth } {
                    continue
                }
                set times [list]
                set clock ""
                foreach pin $tree_sinks($name) {
                    set pin_name [string map {\\ ""} $pin]
                    if { [dict exists $arrival $pin_name] } {
                        lappend times [dict get $arrival $pin_name]
                        set clock [dict get $arrival $pin_name,clock]
                    }
                }
                if { [llength $times] == 0 || [string match *pixel_mux* $name] } {
                    continue
                }
                set off [expr { [tcl::mathop::+ {*}$times] / [llength $times] - [dict get $means $clock] }]
                set low [expr { min($low, $off) }]
                set high [expr { max($high, $off) }]
                set cell [[$inst getMaster] getName]
                set ladder [expr { [string match ICG* $cell] ? $gate_ladder : $buffer_ladder }]
                set index [lsearch -exact $ladder $cell]
                if { $index < 0 } {
                    continue
                }
                set sta_inst [get_cells $name]
                set output [get_pins -of_objects $sta_inst -filter "direction == output"]
                set worst 0.0
                foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                    set worst [expr { max($worst, [get_property $pin slew_max]) }]
                }
                if { $worst <= $slew_limit && abs($off) <= $tolerance } {
                    continue
                }
                set step [expr { $off > 0 ? -1 : 1 }]
                if { $worst > $slew_limit } {
                    set step -1
                } elseif { $step > 0 && $worst > 0.8 * $slew_limit } {
                    continue
                }
                set next [expr { $index + $step }]
                if { $next < 0 || $next >= [llength $ladder] } {
                    continue
                }
                replace_cell $sta_inst [lindex $ladder $next]
                if { $step < 0 } {
                    incr faster
                } else {
                    incr slower
                }
            }
            puts $handle [format "%-6d %-5d %8d %8d %8.1f %8.1f" $depth $round $faster $slower \
                              [expr { $high - $low }] $high]
            flush $handle
            if { $faster + $slower == 0 } {
                break
            }
        }
    }
    close $handle
    estimate_parasitics -placement
}
