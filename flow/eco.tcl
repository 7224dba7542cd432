# ============================================================================
#  eco.tcl   Timing repair on the routed layout
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts checks.tcl]
source [file join $flow_scripts corners.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# The routed repair is off by default (ECO_REPAIR 0) and the routed layout
# passes through unchanged. On 673a7e5's layout its detailed route stopped
# twice on pins without access points (DRT-1231) once the hold buffers had
# moved their neighbours, and the third attempt stayed at 1,302 violations.
if { !$::env(ECO_REPAIR) } {
    file copy -force [flow_path $::env(ECO_INPUT).odb] [flow_path $::env(ECO_OUTPUT).odb]
    file copy -force [flow_path $::env(ECO_INPUT).spef] [flow_path $::env(ECO_OUTPUT).spef]
    puts "eco: repair off, $::env(ECO_INPUT) passed through"
    exit
}

# One mode a session: ECO_MODE's constraints, setup repaired only where
# ECO_SETUP is 1. ECO_INPUT and ECO_OUTPUT name the databases without their
# extension; each has a SPEF beside it.
set mode $::env(ECO_MODE)
set repair_setup $::env(ECO_SETUP)
load_corners $::env(ECO_INPUT).odb
read_built_sdc $mode
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The resizer buffers along global routes, which the routed database does
# not keep, so they are computed again before the extracted parasitics are
# read.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GROUTE_ADJUSTMENT)
global_route -congestion_iterations $::env(GROUTE_ITERATIONS)

# ----------------------------------------------------------------------------
#  Extracted timing
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
    read_spef -corner $corner [flow_path $::env(ECO_INPUT).spef]
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco %s: before repair, setup %.1f ps, hold %.1f ps" $mode $setup_before $hold_before]

set block [ord::get_db_block]
set setup_clean [expr { !$repair_setup || $setup_before >= $::env(ECO_SETUP_MARGIN_PS) }]
if { $setup_clean && $hold_before >= 0.0 } {
    puts "eco $mode: nothing to repair"
    write_db [flow_path $::env(ECO_OUTPUT).odb]
    file copy -force [flow_path $::env(ECO_INPUT).spef] [flow_path $::env(ECO_OUTPUT).spef]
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
# Setup is repaired by sizing and threshold swaps alone. On run 005's
# layout the resizer stopped with RSZ-0074 (a global route that reached one
# of a net's seven pins) even so; the stop is reported and hold repair goes
# on.
if { $repair_setup } {
    if { [catch { repair_timing -setup -skip_pin_swap -skip_buffering -skip_gate_cloning \
                      -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
                      -repair_tns $::env(CTS_REPAIR_TNS) } message] } {
        puts "eco $mode: setup repair stopped: $message"
    }
}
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
puts "eco $mode: [dict size $touched] nets to route again"
global_route -end_incremental

# The router can stop on a pin that an untouched net reaches (DRT-1231, no
# access point), once cells beside it have moved. That net is then routed
# again too.
for { set attempt 0 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -droute_end_iter $::env(DROUTE_END_ITERATION) \
            -output_drc [flow_path reports/$::env(ECO_OUTPUT)_drc.rpt] \
            -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
        break
    }
    if { $attempt >= 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name] } {
        flow_error "detailed route stopped: $message"
    }
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
        flow_error "detailed route stopped at $inst_name/$pin_name, which is not in the database"
    }
    set net [[$inst findITerm $pin_name] getNet]
    set wire [$net getWire]
    if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
    }
    puts "eco $mode: $inst_name/$pin_name had no access point, [$net getName] is routed again"
}
global_connect
check_supply_pins

write_db [flow_path $::env(ECO_OUTPUT).odb]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [flow_path $::env(ECO_OUTPUT).spef]
