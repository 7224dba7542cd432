# ============================================================================
#  write_sdf.tcl   SDF and clock paths of the routed layout, one corner
# ============================================================================

foreach name {DB SPEF CELL_LIBS MACRO_LIBS SDC_DIR SDF PATHS} {
    if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
        utl::error MUX 1 "$name is not set"
    }
}

# ----------------------------------------------------------------------------
#  Layout and parasitics
# ----------------------------------------------------------------------------
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------
# Every clock is created and no case analysis is set, so that each arc of
# the muxes carries a delay with the slew of the clocks that can reach it.
create_clock -name clk_core -period   888.8 [get_ports clk_core]
create_clock -name hclk     -period  4000.0 [get_ports hclk]
create_clock -name pix_hi   -period  2834.4 [get_ports pix_hi]
create_clock -name pix_lo   -period  5668.9 [get_ports pix_lo]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# The port drivers and loads are the constraints' own. The SDF carries the
# corner's delays as they are, so the on-chip variation derates are removed.
source [file join $::env(SDC_DIR) environment.tcl]
unset_timing_derate

write_sdf -include_typ -digits 4 -no_timestamp $::env(SDF)

# ----------------------------------------------------------------------------
#  Clock leaves and fan-in cones
# ----------------------------------------------------------------------------
proc is_repeater { inst } {
    return [regexp {^(BUF|INV|CKINV)} [get_property $inst ref_name]]
}

# The net of an open pin comes back as NULL.
proc pin_net { pin } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "NULL" } {
        return ""
    }
    return $net
}

proc is_clock_gate { inst } {
    return [regexp {^ICG} [get_property $inst ref_name]]
}

# The leaf of a domain is the register clock pin that lies deepest behind
# the mux through buffers and inverters alone, so that it sees every pulse
# whatever the clock gates do. The gated leaf lies deepest behind exactly
# one clock gate (CLK to GCLK) and buffers and inverters. Either comes back
# as the pin and the gate, empty when there is none.
proc clock_leaf { root gated } {
    set best ""
    set best_name ""
    set best_gate ""
    set best_depth -1
    set frontier [list [list $root ""]]
    set depth 0
    while { [llength $frontier] > 0 } {
        set next {}
        foreach item $frontier {
            lassign $item driver gate
            set net [pin_net $driver]
            if { $net == "" } {
                continue
            }
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set inst [get_cells -of_objects $load]
                if { [is_repeater $inst] } {
                    lappend next [list [get_pins -of_objects $inst -filter "direction == output"] $gate]
                    continue
                }
                if { [is_clock_gate $inst] } {
                    if { $gated && $gate == "" && [get_property $load lib_pin_name] == "CLK" } {
                        lappend next [list [get_pins -of_objects $inst -filter "direction == output"] \
                                          [get_full_name $inst]]
                    }
                    continue
                }
                set name [get_full_name $load]
                if { ![regexp {^(SDF|DFF)} [get_property $inst ref_name]] ||
                     ![string match */CLK $name] || ($gated && $gate == "") } {
                    continue
                }
                if { $depth > $best_depth ||
                     ($depth == $best_depth && [string compare $name $best_name] < 0) } {
                    set best $load
                    set best_name $name
                    set best_gate $gate
                    set best_depth $depth
                }
            }
        }
        set frontier $next
        incr depth
    }
    return [list $best $best_gate]
}

# Every cell in the fan-in of the given pins, with the input pins by which
# a signal reaches it. Icarus takes about 50 ms to place one SDF entry in
# the flat netlist, so only these cones are annotated. No cell outside them
# can change a waveform at the measured pins. The testbench forces ENA of
# the given clock gates high, so only their CLK is followed, which keeps the
# enable and scan enable logic out of the cone.
proc fanin_cone { pins gates } {
    set cone [dict create]
    set queue $pins
    while { [llength $queue] > 0 } {
        set queue [lassign $queue pin]
        set net [pin_net $pin]
        if { $net == "" } {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            set name [get_full_name $inst]
            if { [dict exists $cone $name] } {
                continue
            }
            set connected {}
            set forced [expr { [lsearch -exact $gates $name] >= 0 }]
            foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
                if { $forced && [get_property $input lib_pin_name] != "CLK" } {
                    continue
                }
                if { [pin_net $input] != "" } {
                    lappend connected [get_property $input lib_pin_name]
                    lappend queue $input
                }
            }
            dict set cone $name $connected
        }
    }
    return $cone
}

# Rise arrival from each clock's rising edge and fall arrival from its
# falling edge, as "(clock ^) r min:max" and "(clock v) r ... f min:max"
proc write_arrivals { handle node pin } {
    sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text \n] {
        if { [regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock low high] } {
            puts $handle "arrival $node $clock rise $low $high"
        }
        if { [regexp {^\((\S+) v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $line -> clock low high] } {
            puts $handle "arrival $node $clock fall $low $high"
        }
    }
}

# The RTL gates clocks in the core and pixel domains only, so the bus domain
# has no gated leaf. One that is not found is written as missing, so that
# the pulse check fails it while the other nodes are still measured.
set gated_domains {core pixel}
set nodes [list pixel_mux [get_pins u_pixel_mux.u_merge/Y]]
set gates [dict create]
set missing {}
foreach domain {core bus pixel} {
    set root [get_pins u_${domain}_test_mux.u_mux/Y]
    set leaf [lindex [clock_leaf $root 0] 0]
    if { $leaf == "" } {
        utl::error MUX 2 "no register clock pin behind [get_full_name $root]"
    }
    lappend nodes ${domain}_test_mux $root ${domain}_leaf $leaf
    if { [lsearch $gated_domains $domain] < 0 } {
        continue
    }

    lassign [clock_leaf $root 1] leaf gate
    if { $leaf == "" } {
        set reason "no register clock pin behind exactly one clock gate of [get_full_name $root]"
        utl::warn MUX 3 "${domain}_gated_leaf: $reason"
        lappend missing ${domain}_gated_leaf $reason
        continue
    }
    lappend nodes ${domain}_gated_leaf $leaf
    dict set gates ${domain}_gated_leaf $gate
}

set handle [open $::env(PATHS) w]
foreach {node pin} $nodes {
    puts $handle "node $node [get_full_name $pin]"
    write_arrivals $handle $node $pin
}
foreach {node reason} $missing {
    puts $handle "missing $node $reason"
}
dict for {node gate} $gates {
    puts $handle "gate $node $gate"
}
dict for {name inputs} [fanin_cone [dict values $nodes] [dict values $gates]] {
    puts $handle "cone $name [join $inputs]"
}
close $handle

# Each node's path, stage by stage, for the table of rise and fall delays
if { [info exists ::env(STAGES)] && $::env(STAGES) != "" } {
    source [file join [file dirname [info script]] stage_paths.tcl]
    write_stage_paths $::env(STAGES) $nodes $missing
}
