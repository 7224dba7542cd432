# ============================================================================
#  vt_swap.tcl   Setup repair on a routed layout by threshold swaps
# ============================================================================

# The resizer stopped on routed layouts (RSZ-0074, then a crash without
# global routes), so the last setup misses are mended by swapping the
# logic cells of failing paths to SLVT. A swap keeps the footprint and the
# pins, so no wire changes. Flip-flops, clock gates and clock cells stay as
# they are, and swapping stops at VT_SWAP_MAX_PCT of the cells in SLVT.
proc slvt_share { } {
    set total 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if { [$master getType] != "CORE" } {
            continue
        }
        incr total
        if { [string match *_ASAP7_75t_SL [$master getName]] } {
            incr fast
        }
    }
    return [expr { 100.0 * $fast / max(1, $total) }]
}

proc swap_to_slvt { rounds limit_pct } {
    set swapped 0
    for { set round 0 } { $round < $rounds } { incr round } {
        set worst [sta::worst_slack -max]
        puts [format "vt swap round %d: worst %.1f ps, SLVT %.1f%%" $round $worst [slvt_share]]
        if { $worst >= 0.0 || [slvt_share] >= $limit_pct } {
            break
        }
        # Cells are picked by the worst slack at their output pins, since
        # reading the points of some paths crashed the timer.
        set cells [list]
        foreach cell [get_cells *] {
            set master [get_property $cell ref_name]
            if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master]
                 || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master]
                 || [regexp {^(clk|delaybuf|clock_gate_delay|scan_balance)} [get_full_name $cell]] } {
                continue
            }
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set slack [get_property $pin slack_max]
                if { $slack != "INF" && $slack < 0.0 } {
                    lappend cells $cell
                    break
                }
            }
        }
        set changed 0
        foreach cell $cells {
            set master [get_property $cell ref_name]
            if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]
                 || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master] } {
                continue
            }
            set target [get_lib_cells -quiet */${stem}SL]
            if { $target == "" } {
                continue
            }
            replace_cell $cell [lindex $target 0]
            incr changed
        }
        incr swapped $changed
        if { $changed == 0 } {
            break
        }
    }
    puts [format "vt swap: %d cells swapped, worst setup %.1f ps, SLVT %.1f%%" \
              $swapped [sta::worst_slack -max] [slvt_share]]
    return $swapped
}
