# ============================================================================
#  port_buffers.tcl   Buffers for the inputs that buffer_ports passed over
# ============================================================================
# The placement's buffer_ports reads the main mode's constraints and skips
# the clock inputs and every input under case analysis there. The clock
# inputs have buffers or clock muxes of their own (global_place.tcl). The
# inputs under case analysis in the main mode, scan_en and test_mode, hold
# one value in the functional modes, but scan_en switches in shift, where
# sign-off needs a buffer between it and the logic. So, with the main mode's
# constraints loaded, every input that is not one of its clocks and drives
# anything other than a single buffer gets a buffer here, beside its pin.

# Input ports, by name, that reach logic other than through a single buffer,
# leaving out the sources of the loaded constraints' clocks.
proc unbuffered_input_ports { } {
    set clock_ports [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_full_name $source] 1
        }
    }
    set names [list]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if { [$bterm getIoType] != "INPUT" || $net == "NULL"
             || [dict exists $clock_ports [$bterm getName]] } {
            continue
        }
        set iterms [$net getITerms]
        if { [llength $iterms] == 0 } {
            continue
        }
        if { [llength $iterms] == 1 } {
            set load [lindex $iterms 0]
            if { [regexp {^BUFx} [[[$load getInst] getMaster] getName]] && [$load isInputSignal] } {
                continue
            }
        }
        lappend names [$bterm getName]
    }
    return [lsort $names]
}

# Puts one buffer of the given cell between each named input and its loads,
# at the point of the core nearest the pin (the legalizer moves it to a
# site), and returns the new instances' names: insert_buffer appends a
# number to the names given.
proc buffer_input_ports { names cell } {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set added [list]
    foreach name $names {
        set bterm [$block findBTerm $name]
        if { $bterm == "NULL" } {
            flow_error "no input port $name"
        }
        set box [$bterm getBBox]
        set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1) }]
        set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1) }]
        set stem [regsub -all {[^A-Za-z0-9_]} $name _]
        insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] \
            -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]] \
            -buffer_name port_buffer_$stem -net_name port_buffer_${stem}_out
        set iterms [[$bterm getNet] getITerms]
        if { [llength $iterms] != 1 } {
            flow_error "$name still drives [llength $iterms] pins after insert_buffer"
        }
        lappend added [[[lindex $iterms 0] getInst] getName]
    }
    return $added
}
