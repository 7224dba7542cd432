# ============================================================================
#  clock_gates.tcl   Delay ahead of early clock gates
# ============================================================================

# The tree builder balances each clock gate's subtree against the free
# registers only coarsely: the core's gated subtrees arrived from 403 to
# 538 ps around free registers at 480 to 530, each tight inside. A gate
# whose registers arrive more than CTS_GATE_BALANCE_PS before the free
# registers' mean gets delay buffers ahead of its clock pin. The step of one
# buffer is measured on each gate from the round before. Late gates are left
# alone, since moving them nearer the root overshot.

proc clock_gate_of { iterm } {
    set net [$iterm getNet]
    while { 1 } {
        set driver ""
        foreach other [$net getITerms] {
            if { [$other isOutputSignal] } {
                set driver $other
            }
        }
        if { $driver == "" } {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if { [string match ICG* $master] } {
            return $inst
        }
        if { ![string match BUF* $master] } {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc average { values } {
    return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Mean slow-corner arrival of the free registers of each clock and of the
# registers behind each gate
proc gate_arrivals { } {
    estimate_parasitics -placement
    set free [dict create]
    set gated [dict create]
    set gate_clock [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if { ![dict exists $corners slow] } {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set master [[$iterm getInst] getMaster]
            if { [$master getType] == "BLOCK" || [string match ICG* [$master getName]] } {
                continue
            }
            set time [sta::time_sta_ui [dict get $corners slow]]
            set gate [clock_gate_of $iterm]
            if { $gate == "" } {
                dict lappend free $clock $time
            } else {
                dict lappend gated [$gate getName] $time
                dict set gate_clock [$gate getName] $clock
            }
        }
    }
    set targets [dict map {clock times} $free { average $times }]
    set gates [dict create]
    dict for {name times} $gated {
        set clock [dict get $gate_clock $name]
        if { [dict exists $targets $clock] } {
            dict set gates $name [list $clock [average $times] [llength $times]]
        }
    }
    return [list $targets $gates]
}

proc add_gate_delay { inst count master serial_name } {
    upvar $serial_name serial
    set block [ord::get_db_block]
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    for { set index 0 } { $index < $count } { incr index } {
        set name clock_gate_delay_[incr serial]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set upstream [$clock_pin getNet]
        $clock_pin disconnect
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}

proc remove_gate_delay { inst } {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            set buffer [$iterm getInst]
        }
    }
    if { ![string match clock_gate_delay_* [$buffer getName]] } {
        return 0
    }
    set upstream [[$buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upstream
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    return 1
}

proc balance_clock_gates { report } {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(CTS_GATE_BUFFER)]
    set tolerance $::env(CTS_GATE_BALANCE_PS)
    set serial 0
    set added [dict create]
    set last [dict create]
    lassign [gate_arrivals] targets first_gates
    set gates $first_gates
    for { set round 0 } { $round < $::env(CTS_GATE_ROUNDS) } { incr round } {
        set changed 0
        dict for {name entry} $gates {
            lassign $entry clock time registers
            set gap [expr { [dict get $targets $clock] - $time }]
            set inst [$block findInst $name]
            if { $gap > $tolerance } {
                set step $::env(CTS_GATE_STEP_PS)
                if { [dict exists $last $name] } {
                    lassign [dict get $last $name] last_time last_count
                    if { $last_count > 0 && $time > $last_time } {
                        set step [expr { ($time - $last_time) / $last_count }]
                    }
                }
                set count [expr { max(1, int(round($gap / $step))) }]
                add_gate_delay $inst $count $master serial
                dict set last $name [list $time $count]
                dict incr added $name $count
                incr changed
            } elseif { $gap < -$tolerance && [dict exists $added $name]
                       && [dict get $added $name] > 0 } {
                if { [remove_gate_delay $inst] } {
                    dict set last $name [list $time -1]
                    dict incr added $name -1
                    incr changed
                }
            }
        }
        puts "clock gate balance round $round: $changed gates changed"
        if { $changed == 0 } {
            break
        }
        lassign [gate_arrivals] targets gates
    }

    set handle [open $report w]
    puts $handle "Clock gates before and after the balance, slow corner, placement parasitics"
    puts $handle ""
    dict for {clock target} $targets {
        puts $handle [format "free registers of %-9s mean %6.1f ps" $clock $target]
    }
    puts $handle ""
    puts $handle [format "%-56s %-9s %9s %9s %9s %7s" gate clock registers "before ps" "after ps" buffers]
    dict for {name entry} $gates {
        lassign $entry clock time registers
        set before [lindex [dict get $first_gates $name] 1]
        set buffers [expr { [dict exists $added $name] ? [dict get $added $name] : 0 }]
        puts $handle [format "%-56s %-9s %9d %9.1f %9.1f %7d" $name $clock $registers $before $time $buffers]
    }
    close $handle
}
