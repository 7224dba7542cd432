# ============================================================================
#  cts.tcl   Clock trunk rule, skew balance and timing repair
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts checks.tcl]
source [file join $flow_scripts corners.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
load_corners 5_0_tree.odb

read_mode_sdc $::env(MAIN_MODE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
check_constrained

# ----------------------------------------------------------------------------
#  Trunk rule
# ----------------------------------------------------------------------------
# The nets above the leaf drivers are long, so they take twice the spacing
# of a signal wire, and twice the width on CLOCK_NDR_WIDE_LAYERS. M2 to M5
# take rectangles only, and the deck bars an even multiple of the minimum
# width across M6 (M6.W.3 at the clk_core root in run 008), so those keep
# the minimum width.
set block [ord::get_db_block]
set widths [list]
set spacings [list]
foreach layer $::env(CLOCK_NDR_LAYERS) {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set dbu [$block getDbUnitsPerMicron]
    set scale [expr { [lsearch $::env(CLOCK_NDR_WIDE_LAYERS) $layer] >= 0 ? 2.0 : 1.0 }]
    lappend widths "$layer [expr { $scale * [$tech_layer getWidth] / $dbu }]"
    lappend spacings "$layer [expr { 2.0 * [$tech_layer getSpacing] / $dbu }]"
}
create_ndr -name clock_trunk -width [join $widths] -spacing [join $spacings]
set trunk_nets 0
foreach net [$block getNets] {
    if { [regexp {^clock_.*_(root|trunk|htree\d*|tap)_\d+_out$} [$net getName]] } {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "trunk rule on $trunk_nets nets"

# ----------------------------------------------------------------------------
#  Skew balance
# ----------------------------------------------------------------------------
estimate_parasitics -placement
read_built_sdc $::env(MAIN_MODE)
if { $::env(TREE_BALANCE_ROUNDS) > 0 } {
    source [file join $flow_scripts clock_balance.tcl]
    balance_clock_trees [flow_path reports/cts_balance.rpt]
}

# ----------------------------------------------------------------------------
#  Constraints on the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the registers' mean arrival, so the mode's
# constraints are read again now that the tree exists.
global_connect
detailed_placement
estimate_parasitics -placement
read_built_sdc $::env(MAIN_MODE)
check_constrained

set handle [open [flow_path reports/cts_tree.rpt] w]
puts $handle "Clock trees of mode $::env(MAIN_MODE) before timing repair, slow corner, placement parasitics"
puts $handle ""
clock_tree_rows $handle
close $handle

# ----------------------------------------------------------------------------
#  Timing repair at both corners
# ----------------------------------------------------------------------------
# repair_design leaves nets under case analysis alone, so the test ports are
# freed for it, as at placement.
set test_ports [get_ports $::env(REPAIR_TEST_PORTS)]
unset_case_analysis $test_ports
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
set_case_analysis 0 $test_ports

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns $::env(CTS_REPAIR_TNS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db [flow_path 5_1_tree.odb]
