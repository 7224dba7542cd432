# ============================================================================
#  stage_paths.tcl   The clock path of each measured node, stage by stage
# ============================================================================
# Sourced by write_sdf.tcl after its own procedures (pin_net, is_clock_gate), in its session (one corner, the run's
# parasitics, no derates). For every node the clock path is followed back
# from the node to the clock port, through the input by which the node's
# clock arrives first (CLK of a clock gate), and each stage is written as
#   stage NODE CLOCK STEP INSTANCE CELL INPUT OUTPUT NEXT SLEW_RISE SLEW_FALL LOAD
# with the input pin's rise and fall slew and the output's effective load
# (ps, fF). stage_table.py adds the annotated SDF's delays, so that the
# table sums to what the simulation measures. A node that the layout lacks
# is written as "missing NODE CLOCK REASON".

# Earliest arrival at a pin of the edge that the clock's rising (^) or
# falling (v) edge launches, whichever way the pin moves; the earliest is the
# one through clock pins alone, where enables also reach a mux.
proc launched { pin clock edge } {
    sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
    set best ""
    foreach line [split $text \n] {
        set mark [expr { $edge == "^" ? "\\^" : "v" }]
        set pattern [format {^\(%s %s\) r (\S+):\S+ f (\S+):\S+} $clock $mark]
        if { [regexp $pattern $line -> rise fall] } {
            foreach {value transition} [list $rise r $fall f] {
                if { $value != "---" && ($best == "" || $value < [lindex $best 0]) } {
                    set best [list $value $transition]
                }
            }
        }
    }
    return $best
}

# Effective load of a stage's output, from report_dcalc of its first arc
proc effective_load { from to } {
    sta::with_output_to_variable text [list report_dcalc -from $from -to $to -digits 3]
    if { [regexp {Ceff=([0-9.eE+-]+)} $text -> value] } {
        return $value
    }
    if { [regexp {total_output_net_capacitance = ([0-9.eE+-]+)} $text -> value] } {
        return $value
    }
    utl::error MUX 12 "no load in report_dcalc of [get_full_name $from] -> [get_full_name $to]"
}

# The driver of a pin's net, and the input of that driver's cell through
# which the clock arrives first. A clock gate is entered by CLK alone,
# because its enable is held high in the simulation and an enable launched
# by an early input delay could look like the clock's way in.
proc previous_stage { pin clock } {
    set net [pin_net $pin]
    if { $net == "" } {
        return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
        return ""
    }
    set inst [get_cells -of_objects $driver]
    set best ""
    set best_time ""
    foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if { [is_clock_gate $inst] && [get_property $input lib_pin_name] != "CLK" } {
            continue
        }
        set arrival [launched $input $clock ^]
        if { $arrival == "" } {
            continue
        }
        if { $best == "" || [lindex $arrival 0] < $best_time } {
            set best $input
            set best_time [lindex $arrival 0]
        }
    }
    if { $best == "" } {
        return ""
    }
    return [list $driver $best]
}

proc node_clock { node } {
    foreach {prefix clock} {pixel pix_hi core clk_core bus hclk} {
        if { [string match ${prefix}* $node] } {
            return $clock
        }
    }
    utl::error MUX 13 "no clock for node $node"
}

proc write_stage_paths { path nodes missing } {
    set out [open $path w]
    foreach {node pin} $nodes {
        set clock [node_clock $node]
        set chain [list $pin]
        while { 1 } {
            set stage [previous_stage [lindex $chain 0] $clock]
            if { $stage == "" } {
                break
            }
            lassign $stage driver input
            set chain [concat [list $input $driver] $chain]
            if { [llength $chain] > 200 } {
                utl::error MUX 15 "no port behind [get_full_name $pin]"
            }
        }
        if { [llength $chain] < 3 } {
            utl::error MUX 16 "no stage behind [get_full_name $pin]"
        }
        set step 0
        for { set index 0 } { $index + 2 < [llength $chain] } { incr index 2 } {
            lassign [lrange $chain $index [expr { $index + 2 }]] input driver next
            set inst [get_cells -of_objects $driver]
            incr step
            puts $out [format "stage %s %s %d %s %s %s %s %s %.3f %.3f %.3f" \
                           $node $clock $step [get_full_name $inst] [get_property $inst ref_name] \
                           [get_full_name $input] [get_full_name $driver] [get_full_name $next] \
                           [get_property $input slew_max_rise] [get_property $input slew_max_fall] \
                           [effective_load $input $driver]]
        }
        # the port's own wire
        set first [lindex $chain 0]
        set port [get_ports -quiet -of_objects [pin_net $first]]
        if { [llength $port] == 1 } {
            puts $out "port $node $clock [get_full_name $port] [get_full_name $first]"
        } else {
            utl::error MUX 17 "no clock port drives [get_full_name $first]"
        }
    }
    foreach {node reason} $missing {
        puts $out "missing $node [node_clock $node] $reason"
    }
    close $out
}
