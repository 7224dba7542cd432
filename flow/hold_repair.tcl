# ============================================================================
#  hold_repair.tcl   Shift clock balance and hold repair in shift
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts checks.tcl]
source [file join $flow_scripts corners.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
load_corners 5_1_tree.odb

# ----------------------------------------------------------------------------
#  Test mode constraints
# ----------------------------------------------------------------------------
# In shift every domain runs on the shift clock, so the paths between
# domains, which the functional modes time without hold checks, need hold
# there too. They are repaired in a session of their own, because the port
# budgets of two modes can't be loaded together.
set mode $::env(HOLD_MODE)
read_built_sdc $mode
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
check_constrained

# ----------------------------------------------------------------------------
#  Scan clock balance
# ----------------------------------------------------------------------------
# The shift clock reaches the three test muxes over wires of different
# length, so the domains' trees start apart in shift and every path between
# domains would need hold buffers. Buffers ahead of the early muxes' shift
# input bring each domain's mean arrival within SCAN_BALANCE_PS of the
# latest.
proc tree_root { iterm } {
    while { 1 } {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if { [$other isOutputSignal] } {
                set driver $other
            }
        }
        if { $driver == "" } {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if { [string match BUF* $master] } {
            set iterm [$inst findITerm A]
        } elseif { [string match ICG* $master] } {
            set iterm [$inst findITerm CLK]
        } else {
            return $inst
        }
    }
}

proc shift_input { inst } {
    foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
            continue
        }
        set net [$iterm getNet]
        while { $net != "NULL" } {
            foreach bterm [$net getBTerms] {
                if { [$bterm getName] == $::env(SHIFT_CLOCK) } {
                    return $iterm
                }
            }
            set next "NULL"
            foreach other [$net getITerms] {
                set master [[[$other getInst] getMaster] getName]
                if { [$other isOutputSignal] && [string match BUF* $master] } {
                    set next [[[$other getInst] findITerm A] getNet]
                }
            }
            set net $next
        }
    }
    return ""
}

proc root_means { } {
    estimate_parasitics -placement
    set times [dict create]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin corners} [dict get $latencies $::env(SHIFT_CLOCK)] {
        set root [tree_root [sta::sta_to_db_pin $pin]]
        if { $root != "" && [dict exists $corners slow] } {
            dict lappend times [$root getName] [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    return [dict map {root values} $times {
        expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
    }]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set steps [dict create]
set serial 0
for { set round 0 } { $round < 8 } { incr round } {
    set means [root_means]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set balanced 1
    dict for {root time} $means {
        puts [format "shift clock round %d: %-28s mean %6.1f ps" $round $root $time]
        set gap [expr { $latest - $time }]
        if { $gap <= $::env(SCAN_BALANCE_PS) } {
            continue
        }
        set inst [$block findInst $root]
        set input [shift_input $inst]
        if { $input == "" } {
            continue
        }
        set balanced 0
        if { [dict exists $steps $root] } {
            lassign [dict get $steps $root] last_time last_count
            set step [expr { max(5.0, ($time - $last_time) / $last_count) }]
        } else {
            set step $::env(SCAN_BALANCE_STEP_PS)
        }
        set count [expr { max(1, int(floor($gap / $step))) }]
        dict set steps $root [list $time $count]
        lassign [$inst getLocation] x y
        set master [[ord::get_db] findMaster $::env(SCAN_BALANCE_BUFFER)]
        for { set index 0 } { $index < $count } { incr index } {
            set name scan_balance_[incr serial]
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            set upstream [$input getNet]
            $input disconnect
            [$buffer findITerm A] connect $upstream
            [$buffer findITerm Y] connect $net
            $input connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
    }
    if { $balanced } {
        break
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
#  Hold repair
# ----------------------------------------------------------------------------
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db [flow_path 5_cts.odb]
