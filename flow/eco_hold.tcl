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
source [file join $flow_scripts port_buffers.tcl]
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

# Inputs that the placement's buffer_ports passed over get their buffer in a
# pass of the main mode, whose constraints it read (flow/port_buffers.tcl);
# the repair below then sees it.
set unbuffered [list]
if { $mode == $::env(MAIN_MODE) } {
    set unbuffered [unbuffered_input_ports]
}
puts "eco hold $mode $corner: inputs without a port buffer: [expr { [llength $unbuffered] ? $unbuffered : {none} }]"

if { [dict get $before hold] >= $margin && [llength $unbuffered] == 0 } {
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
foreach inst [buffer_input_ports $unbuffered BUFx4_ASAP7_75t_$::env(FLOP_VT)] {
    puts "eco hold $mode $corner: port buffer $inst"
}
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
# The other wires are kept. A route that stops at a pin without access point
# (DRT-1231) leaves the wires it had made: in run 013 the first hold pass
# stopped at u_rmw.g_bank[0].data[10]/D, an unchanged flop, 30% into its
# first iteration with 49 violations, and the next route of that session
# began with them and ended with 226. So the first stop ends the session
# (exit 5, the net's name in ECO_RESTART_FILE), and make runs the pass again
# from its input with the wires of the nets named so far (ECO_CLEAR_NETS)
# removed before routing. eco_detailed_route then handles what is left: the
# nets at any violation are routed again, and after ECO_HOLD_ROUTE_ATTEMPTS
# stops every signal wire goes.
set drc_report [flow_path reports/$::env(ECO_OUTPUT)_drc.rpt]
if { [info exists ::env(ECO_CLEAR_NETS)] } {
    foreach name [split [string trim $::env(ECO_CLEAR_NETS)]] {
        if { $name == "" } {
            continue
        }
        set net [$block findNet $name]
        if { $net == "NULL" } {
            flow_error "ECO_CLEAR_NETS names $name, which is not in the database"
        }
        eco_destroy_wire $net
        puts "eco hold $mode $corner: $name loses its wires before routing (no access point in an earlier run of this pass)"
    }
}
utl::teeStringBegin
set failed [catch {
    detailed_route \
        -droute_end_iter $::env(DROUTE_END_ITERATION) \
        -output_drc $drc_report \
        -verbose 1
} message]
set log [utl::teeStringEnd]
if { $failed } {
    if { [info exists ::env(ECO_RESTART_FILE)]
         && [regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name] } {
        set inst [$block findInst $inst_name]
        if { $inst == "NULL" } {
            flow_error "detailed route stopped at $inst_name/$pin_name, which is not in the database"
        }
        set name [[[$inst findITerm $pin_name] getNet] getName]
        set handle [open $::env(ECO_RESTART_FILE) w]
        puts $handle $name
        close $handle
        puts "eco hold $mode $corner: $inst_name/$pin_name had no access point; the pass starts again with $name cleared"
        exit 5
    }
    flow_error "detailed route stopped: $message"
}
set handle [open $drc_report]
set markers [llength [regexp -all -inline -line {^violation type} [read $handle]]]
close $handle
if { $markers > 0 } {
    set ::env(ECO_ROUTE_ATTEMPTS) $::env(ECO_HOLD_ROUTE_ATTEMPTS)
    eco_detailed_route $drc_report
} else {
    puts "eco detailed route: 0 violations left"
}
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
