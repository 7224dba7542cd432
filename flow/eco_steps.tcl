# ============================================================================
#  eco_steps.tcl   Corners, figures and legal placement for the routed ECO
# ============================================================================

source [file join [file dirname [info script]] vt_swap.tcl]

# ----------------------------------------------------------------------------
#  Corners and parasitics
# ----------------------------------------------------------------------------
# Sign-off judges hold at TT as well, so the ECO times three corners.
proc eco_load_corners { odb } {
    set ::eco_corners {slow typical fast}
    define_corners {*}$::eco_corners
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(ECO_TYPICAL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner typical $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
    read_db [flow_path $odb]
}

proc eco_read_spef { spef } {
    foreach corner $::eco_corners {
        read_spef -corner $corner $spef
    }
}

# ----------------------------------------------------------------------------
#  Figures
# ----------------------------------------------------------------------------
proc eco_hold_count { corner } {
    utl::redirectStringBegin
    report_checks -path_delay min -corner $corner -format end -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1
    set text [utl::redirectStringEnd]
    set endpoints [dict create]
    foreach line [split $text \n] {
        if { [regexp {^(\S+) .*\(VIOLATED\)\s*$} $line -> pin] } {
            dict set endpoints $pin 1
        }
    }
    return [dict size $endpoints]
}

proc eco_figures { label } {
    set figures [dict create setup [sta::worst_slack -max -corner slow] \
                     slew [sta::max_slew_violation_count]]
    set text [format "eco %s: setup %.1f ps, slew %d pins, hold" $label \
                  [dict get $figures setup] [dict get $figures slew]]
    foreach corner $::eco_corners {
        set wns [sta::worst_slack -min -corner $corner]
        set count [eco_hold_count $corner]
        dict set figures hold $corner [list $wns $count]
        append text [format " %s %.1f ps (%d)" $corner $wns $count]
    }
    puts $text
    return $figures
}

proc eco_clean { figures with_setup } {
    if { $with_setup && ([dict get $figures setup] < $::env(ECO_SETUP_MARGIN_PS)
                         || [dict get $figures slew] > 0) } {
        return 0
    }
    foreach corner $::eco_corners {
        if { [lindex [dict get $figures hold $corner] 0] < 0.0 } {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
#  Placement and connections before repair
# ----------------------------------------------------------------------------
# A threshold swap keeps the footprint and the pins, so such a cell counts
# as unchanged.
proc eco_footprint { master } {
    return [list [regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] {}] [$master getWidth]]
}

proc eco_placement { } {
    set placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] \
                                             [eco_footprint [$inst getMaster]]]
    }
    return $placed
}

proc eco_connections { } {
    set connected [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if { [$net isSpecial] } {
            continue
        }
        dict set connected [$net getName] [eco_net_pins $net]
    }
    return $connected
}

proc eco_net_pins { net } {
    set pins [list]
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc eco_unchanged { placed inst } {
    set name [$inst getName]
    return [expr { [dict exists $placed $name]
                   && [dict get $placed $name] == [list [$inst getLocation] [$inst getOrient] \
                                                       [eco_footprint [$inst getMaster]]] }]
}

# ----------------------------------------------------------------------------
#  Legal placement
# ----------------------------------------------------------------------------
# Unchanged cells are locked while the placer runs, so that only new and
# resized cells move, and these keep ECO_PAD_SITES free on either side.
proc eco_legalize { placed pad } {
    set locked [list]
    set changed [list]
    foreach inst [[ord::get_db_block] getInsts] {
        if { [$inst getPlacementStatus] != "PLACED" } {
            continue
        }
        if { [eco_unchanged $placed $inst] } {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            dpl::set_padding_inst $inst $pad $pad
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $changed {
        dpl::set_padding_inst $inst 0 0
    }
    return $changed
}

proc eco_touched_nets { placed connected } {
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if { [eco_unchanged $placed $inst] } {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net != "NULL" && ![$net isSpecial] } {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if { [$net isSpecial] || [dict exists $touched $name] } {
            continue
        }
        if { ![dict exists $connected $name] || [dict get $connected $name] != [eco_net_pins $net] } {
            dict set touched $name $net
        }
    }
    return [dict values $touched]
}

# ----------------------------------------------------------------------------
#  Detailed routing
# ----------------------------------------------------------------------------
# With the old wires kept, the router stopped in its third iteration on
# u_regs.palette_q[240]/SE (DRT-1231, no access point), a pin of an unchanged
# flop that has an access point on the routed database. After a stop the
# net at that pin loses its wires and the route starts again, and after
# ECO_ROUTE_ATTEMPTS stops every signal wire goes and the global routes alone
# guide the router. A route that ends with violations counts as an attempt
# too: the nets at the violations lose their wires and are routed again.
# With ECO_ROUTE_ATTEMPTS at 0 the wires go at once.
proc eco_destroy_wire { net } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
    }
}

proc eco_remove_wires { } {
    foreach net [[ord::get_db_block] getNets] {
        if { ![$net isSpecial] } {
            eco_destroy_wire $net
        }
    }
}

# ----------------------------------------------------------------------------
#  Slew left after repair
# ----------------------------------------------------------------------------
# repair_design judges a changed net by its placement estimate, so a routed
# wire with a detour can stay over the limit (run 009: a scan_en branch of
# 249 um to eleven clock-gate clones, 467 ps at SS). The loads over the limit
# on each such net move to a new buffer halfway between the driver and their
# centroid.
proc eco_split_slow_nets { cell } {
    utl::teeStringBegin
    report_check_types -max_slew -violators -digits 1
    set text [utl::teeStringEnd]
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if { $master == "NULL" } {
        flow_error "no cell $cell"
    }
    set groups [dict create]
    foreach line [split $text \n] {
        if { [regexp {VIOLATED} $line] } {
            if { ![regexp {^(\S+)/(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> inst_name pin_name] } {
                flow_error "unread slew line: $line"
            }
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            if { $inst == "NULL" } {
                flow_error "no instance $inst_name"
            }
            set iterm [$inst findITerm $pin_name]
            if { ![$iterm isInputSignal] } {
                continue
            }
            set net_name [[$iterm getNet] getName]
            if { ![dict exists $groups $net_name] || [lsearch -exact [dict get $groups $net_name] $iterm] < 0 } {
                dict lappend groups $net_name $iterm
            }
        }
    }
    set count 0
    set index 0
    dict for {net_name loads} $groups {
        set net [$block findNet $net_name]
        set driver ""
        foreach iterm [$net getITerms] {
            if { [$iterm isOutputSignal] } {
                set driver $iterm
            }
        }
        if { $driver == "" } {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
            set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
        }
        set box [[$driver getInst] getBBox]
        set driver_x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
        set driver_y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
        set x [expr { round(($driver_x + $sum_x / [llength $loads]) / 2.0) }]
        set y [expr { round(($driver_y + $sum_y / [llength $loads]) / 2.0) }]

        # Names stay unique across calls and passes.
        while { [$block findInst eco_slew_buffer_$index] != "NULL"
                || [$block findNet eco_slew_net_$index] != "NULL" } {
            incr index
        }
        set buffer [odb::dbInst_create $block $master eco_slew_buffer_$index]
        set split [odb::dbNet_create $block eco_slew_net_$index]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $split
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $split
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "eco: [llength $loads] loads of $net_name behind eco_slew_buffer_$index"
        incr count
    }
    return $count
}

proc eco_detailed_route { report } {
    set block [ord::get_db_block]
    if { $::env(ECO_ROUTE_ATTEMPTS) == 0 } {
        eco_remove_wires
    }
    for { set attempt 0 } { 1 } { incr attempt } {
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -droute_end_iter $::env(DROUTE_END_ITERATION) \
                -output_drc $report \
                -verbose 1
        } message]
        set log [utl::teeStringEnd]
        if { $failed } {
            if { ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name] } {
                flow_error "detailed route stopped: $message"
            }
            if { $attempt > $::env(ECO_ROUTE_ATTEMPTS) } {
                flow_error "detailed route stopped at $inst_name/$pin_name after every wire was removed"
            }
            if { $attempt == $::env(ECO_ROUTE_ATTEMPTS) } {
                puts "eco: $inst_name/$pin_name had no access point, every signal wire is removed"
                eco_remove_wires
                continue
            }
            set inst [$block findInst $inst_name]
            if { $inst == "NULL" } {
                flow_error "detailed route stopped at $inst_name/$pin_name, which is not in the database"
            }
            set net [[$inst findITerm $pin_name] getNet]
            eco_destroy_wire $net
            puts "eco: $inst_name/$pin_name had no access point, [$net getName] is routed again"
            continue
        }
        set handle [open $report]
        set text [read $handle]
        close $handle
        set markers [llength [regexp -all -inline -line {^violation type} $text]]
        if { $markers == 0 } {
            break
        }
        if { $attempt >= $::env(ECO_ROUTE_ATTEMPTS) } {
            flow_error "detailed route left $markers violations"
        }
        # A route that stopped part way leaves the wires it had made, and
        # a later route with the old wires kept goes only where a net is
        # open: run 013's second pass kept 35 violations of its stopped
        # first attempt through 64 iterations. The nets at each violation
        # lose their wires and are routed again.
        set names {}
        foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
            if { [lsearch -exact $names $name] < 0 } {
                lappend names $name
            }
        }
        set nets {}
        foreach name $names {
            set net [$block findNet $name]
            if { $net == "NULL" } {
                flow_error "detailed route: violation on $name, which is not in the database"
            }
            if { ![$net isSpecial] } {
                lappend nets $net
            }
        }
        if { [llength $nets] == 0 } {
            flow_error "detailed route left $markers violations on no signal net"
        }
        foreach net $nets {
            eco_destroy_wire $net
        }
        puts "eco: $markers violations on [llength $nets] signal nets, which are routed again"
    }
    puts "eco detailed route: 0 violations left"
}
