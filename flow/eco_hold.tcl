# ============================================================================
#  eco_hold.tcl   Hold repair on the routed layout, one mode and corner a session
# ============================================================================
# The ECO passes before this one load three corners in a session. A port
# budget counts from the register nearest the clock's mean arrival, and with
# several corners loaded that register is chosen over all of them, while
# sign-off reads one corner a session and chooses it at that corner alone.
# In shift at FF the two choices were 21.6 ps apart in run 009 (the flow
# counted from u_fetch.tile_data[115]/CLK at 349.0 ps, sign-off from
# u_axi_stage_east.skid_data[51]/CLK at 327.4 ps), so the flow read
# scan_in[14] to u_merge.pix1_q[4]/SI as +8.1 ps where sign-off read -8.5.
#
# Each pass here loads one corner and reads the extracted parasitics before
# the constraints, which choose their reference register as sign-off does.
# Hold is then repaired with ECO_HOLD_PASS_MARGIN_PS, the new
# cells are legalised, and only the nets whose pins changed are routed again:
# every other wire stays as routed.
#
# ECO_HOLD_MODE and ECO_HOLD_CORNER (slow, typical or fast) name the pass;
# ECO_INPUT and ECO_OUTPUT name the databases without their extension, each
# with a SPEF beside it.

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts checks.tcl]
source [file join $flow_scripts corners.tcl]
source [file join $flow_scripts eco_steps.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set mode $::env(ECO_HOLD_MODE)
set corner $::env(ECO_HOLD_CORNER)
set margin $::env(ECO_HOLD_PASS_MARGIN_PS)
set start [clock seconds]

# ----------------------------------------------------------------------------
#  One corner
# ----------------------------------------------------------------------------
set corner_libs [dict create slow SLOW_LIBS typical ECO_TYPICAL_LIBS fast FAST_LIBS]
if { ![dict exists $corner_libs $corner] } {
    flow_error "ECO_HOLD_CORNER $corner is none of [dict keys $corner_libs]"
}
set ::eco_corners [list $corner]
define_corners $corner
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
}
read_db [flow_path $::env(ECO_INPUT).odb]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Parasitics, then constraints
# ----------------------------------------------------------------------------
# Nets that the repair changes are estimated from placement, every other net
# keeps its extracted parasitics, which are in place before the constraints
# choose their reference registers.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
read_spef -corner $corner [flow_path $::env(ECO_INPUT).spef]

read_built_sdc $mode
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "eco hold $mode $corner: port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}
if { [array size ::clock_arrival::chosen] == 0 } {
    flow_error "$mode: the constraints chose no reference register"
}

# ----------------------------------------------------------------------------
#  Figures
# ----------------------------------------------------------------------------
proc hold_figures { label } {
    set corner $::env(ECO_HOLD_CORNER)
    set figures [dict create \
                     hold [sta::worst_slack -min -corner $corner] \
                     count [eco_hold_count $corner] \
                     setup [sta::worst_slack -max -corner $corner]]
    puts [format "eco hold %s %s %s: hold %.1f ps (%d endpoints), setup %.1f ps" \
              $::env(ECO_HOLD_MODE) $corner $label [dict get $figures hold] \
              [dict get $figures count] [dict get $figures setup]]
    return $figures
}

proc hold_worst { count } {
    report_checks -path_delay min -corner $::env(ECO_HOLD_CORNER) -format end \
        -group_path_count $count -endpoint_path_count 1 -digits 1
}

set before [hold_figures "before repair"]
hold_worst 12

if { [dict get $before hold] >= $margin } {
    puts "eco hold $mode $corner: no endpoint within $margin ps, nothing to route"
    file copy -force [flow_path $::env(ECO_INPUT).odb] [flow_path $::env(ECO_OUTPUT).odb]
    file copy -force [flow_path $::env(ECO_INPUT).spef] [flow_path $::env(ECO_OUTPUT).spef]
    exit
}

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------
set placed [eco_placement]
set connected [eco_connections]
global_route -start_incremental
repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
hold_figures "after repair"

set moved [eco_legalize $placed $::env(ECO_PAD_SITES)]
check_placement -verbose
set touched [eco_touched_nets $placed $connected]
foreach net $touched {
    eco_destroy_wire $net
}
puts "eco hold $mode $corner: [llength $moved] cells new or moved, [llength $touched] nets to route again:"
foreach net $touched {
    puts "  [$net getName]"
}
global_route -end_incremental

# ----------------------------------------------------------------------------
#  Detailed routing of the touched nets
# ----------------------------------------------------------------------------
# The other wires are kept. eco_detailed_route removes the wires of a net at
# a pin without access point and tries again, and after
# ECO_HOLD_ROUTE_ATTEMPTS such stops every signal wire.
set ::env(ECO_ROUTE_ATTEMPTS) $::env(ECO_HOLD_ROUTE_ATTEMPTS)
eco_detailed_route [flow_path reports/$::env(ECO_OUTPUT)_drc.rpt]
global_connect
check_supply_pins

write_db [flow_path $::env(ECO_OUTPUT).odb]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [flow_path $::env(ECO_OUTPUT).spef]

# ----------------------------------------------------------------------------
#  Result
# ----------------------------------------------------------------------------
read_spef -corner $corner [flow_path $::env(ECO_OUTPUT).spef]
hold_figures "after routing"
hold_worst 12
puts [format "eco hold %s %s: %d cells added, %.1f minutes" $mode $corner \
          [expr { [llength [$block getInsts]] - [dict size $placed] }] \
          [expr { ([clock seconds] - $start) / 60.0 }]]
