# ============================================================================
#  eco.tcl   Timing repair on the routed layout
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts checks.tcl]
source [file join $flow_scripts corners.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
load_corners 6_2_route.odb
read_built_sdc $::env(MAIN_MODE)
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
#  Extracted timing
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
    read_spef -corner $corner [flow_path 6_2_route.spef]
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before repair, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

set block [ord::get_db_block]
if { $setup_before >= $::env(ECO_SETUP_MARGIN_PS) && $hold_before >= 0.0 } {
    puts "eco: nothing to repair"
    write_db [flow_path 6_3_eco.odb]
    file copy -force [flow_path 6_2_route.spef] [flow_path 6_3_eco.spef]
    exit
}

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------
# Cells that the repair adds, moves or resizes lose their wires, and only
# those nets are routed again.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
    -repair_tns $::env(CTS_REPAIR_TNS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
detailed_placement
check_placement -verbose

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if { [dict exists $before $name] && [dict get $before $name] == $now } {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route \
    -droute_end_iter $::env(DROUTE_END_ITERATION) \
    -output_drc [flow_path reports/eco_drc.rpt] \
    -verbose 1
global_connect
check_supply_pins

write_db [flow_path 6_3_eco.odb]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [flow_path 6_3_eco.spef]
