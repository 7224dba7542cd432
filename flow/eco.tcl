# ============================================================================
#  eco.tcl   Timing repair on the routed layout
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts checks.tcl]
source [file join $flow_scripts corners.tcl]
source [file join $flow_scripts eco_steps.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if { !$::env(ECO_REPAIR) } {
    file copy -force [flow_path $::env(ECO_INPUT).odb] [flow_path $::env(ECO_OUTPUT).odb]
    file copy -force [flow_path $::env(ECO_INPUT).spef] [flow_path $::env(ECO_OUTPUT).spef]
    puts "eco: repair off, $::env(ECO_INPUT) passed through"
    exit
}

# One mode a session, because the modes' port budgets can't be loaded
# together: ECO_MODE's constraints, setup and slew repaired only where
# ECO_SETUP is 1. ECO_INPUT and ECO_OUTPUT name the databases without their
# extension; each has a SPEF beside it.
set mode $::env(ECO_MODE)
set repair_setup $::env(ECO_SETUP)
set start [clock seconds]
eco_load_corners $::env(ECO_INPUT).odb
read_built_sdc $mode
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
#  Extracted timing
# ----------------------------------------------------------------------------
# Nets that the repair changes are estimated from placement, and every other
# net keeps its extracted parasitics. The global routes that the routed
# database keeps miss pins of some nets, where the resizer stops with
# RSZ-0074.
estimate_parasitics -placement
eco_read_spef [flow_path $::env(ECO_INPUT).spef]
set before [eco_figures "$mode before repair"]
set block [ord::get_db_block]
set placed [eco_placement]
set connected [eco_connections]

# ----------------------------------------------------------------------------
#  Setup
# ----------------------------------------------------------------------------
# Setup is repaired first, by threshold swaps alone, which keep every
# footprint and wire. Repaired ahead of routing instead, it was undone by
# the new wires: +10.1 ps estimated, -48.6 ps once extracted.
set swapped 0
if { $repair_setup && [dict get $before setup] < $::env(ECO_SETUP_MARGIN_PS) } {
    set swapped [swap_to_slvt $::env(VT_SWAP_ROUNDS) $::env(VT_SWAP_MAX_PCT)]
    set before [eco_figures "$mode after threshold swaps"]
}

if { [eco_clean $before $repair_setup] } {
    puts "eco $mode: nothing to route"
    if { $swapped > 0 } {
        write_db [flow_path $::env(ECO_OUTPUT).odb]
    } else {
        file copy -force [flow_path $::env(ECO_INPUT).odb] [flow_path $::env(ECO_OUTPUT).odb]
    }
    file copy -force [flow_path $::env(ECO_INPUT).spef] [flow_path $::env(ECO_OUTPUT).spef]
    exit
}

# ----------------------------------------------------------------------------
#  Slew and hold
# ----------------------------------------------------------------------------
# The swaps leave the estimator's parasitics stale (EST-0104), so they are
# estimated and read again.
if { $swapped > 0 } {
    estimate_parasitics -placement
    eco_read_spef [flow_path $::env(ECO_INPUT).spef]
}
global_route -start_incremental
# The resizer sees no slew on a net held constant, so the test ports'
# nets (scan_en reaches every scan flop and clock gate) are freed for it.
if { $repair_setup } {
    set test_ports [get_ports $::env(REPAIR_TEST_PORTS)]
    unset_case_analysis $test_ports
    # A net that repair_design touches is judged by its placement estimate
    # from then on. In run 012 it put a second BUFx24 beside the repeater of
    # a net whose 108 loads spread over 37 um below it, read its slew as
    # met, and the routed net again gave 357 ps at the far loads. Slow nets
    # are therefore split first, by their extracted wires, and once more
    # after repair_design. A split leaves the estimator's parasitics stale
    # (EST-0104 in repair_design), so they are estimated and read again, as
    # after the swaps.
    if { $::env(ECO_SPLIT) && [eco_split_slow_nets $::env(ECO_SPLIT_BUFFER)] > 0 } {
        estimate_parasitics -placement
        eco_read_spef [flow_path $::env(ECO_INPUT).spef]
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)
    if { $::env(ECO_SPLIT) } {
        eco_split_slow_nets $::env(ECO_SPLIT_BUFFER)
    }
    set_case_analysis 0 $test_ports
    eco_figures "$mode after slew repair"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
eco_figures "$mode after hold repair"

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
set moved [eco_legalize $placed $::env(ECO_PAD_SITES)]
check_placement -verbose
set touched [eco_touched_nets $placed $connected]
foreach net $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
    }
}
puts "eco $mode: [llength $moved] cells new or moved, [llength $touched] nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
#  Detailed routing
# ----------------------------------------------------------------------------
eco_detailed_route [flow_path reports/$::env(ECO_OUTPUT)_drc.rpt]
global_connect
check_supply_pins

write_db [flow_path $::env(ECO_OUTPUT).odb]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [flow_path $::env(ECO_OUTPUT).spef]

# ----------------------------------------------------------------------------
#  Result
# ----------------------------------------------------------------------------
eco_read_spef [flow_path $::env(ECO_OUTPUT).spef]
set after [eco_figures "$mode after routing"]
puts [format "eco %s: %d cells added, SLVT %.1f%%, %.1f minutes" $mode \
          [expr { [llength [$block getInsts]] - [dict size $placed] }] \
          [slvt_share] [expr { ([clock seconds] - $start) / 60.0 }]]
