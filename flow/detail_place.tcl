# ============================================================================
#  detail_place.tcl   Repair, legal placement and placement checks
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts checks.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
load_stage 4_2_stitch.odb

read_mode_sdc $::env(MAIN_MODE)
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
check_constrained

# ----------------------------------------------------------------------------
#  Electrical repair
# ----------------------------------------------------------------------------
# repair_design leaves nets under case analysis alone, but the test ports
# reach every scan flop, clock gate and clock mux, so they are freed for the
# repair and held again for timing repair in the functional main mode.
set test_ports [get_ports $::env(REPAIR_TEST_PORTS)]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
if { $::env(PLACE_REPAIR_TIMING) } {
    repair_timing -setup -skip_pin_swap -repair_tns 100
}

# ----------------------------------------------------------------------------
#  Legal placement
# ----------------------------------------------------------------------------
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db [flow_path 4_place.odb]
write_picture_boxes [flow_path reports/place_boxes.txt]

# ----------------------------------------------------------------------------
#  Placement report
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
array set cells {LVT 0 RVT 0 SLVT 0}
array set areas {LVT 0.0 RVT 0.0 SLVT 0.0}
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
        set macro_area [expr { $macro_area + $area }]
        continue
    }
    if { [string match TAPCELL* [$master getName]] } {
        set tap_area [expr { $tap_area + $area }]
        continue
    }
    regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag
    set vt [dict get {L LVT R RVT SL SLVT} $tag]
    incr cells($vt)
    set areas($vt) [expr { $areas($vt) + $area }]
}
set total [expr { $cells(LVT) + $cells(RVT) + $cells(SLVT) }]
set cell_area [expr { $areas(LVT) + $areas(RVT) + $areas(SLVT) }]
set handle [open [flow_path reports/place.rpt] w]
puts $handle "Placement report"
puts $handle ""
puts $handle [format "%-10s %8s %8s %10s" threshold cells "share %" "area um2"]
foreach vt {LVT RVT SLVT} {
    puts $handle [format "%-10s %8d %8.1f %10.1f" $vt $cells($vt) \
                      [expr { 100.0 * $cells($vt) / $total }] $areas($vt)]
}
puts $handle [format "%-10s %8d %8.1f %10.1f" total $total 100.0 $cell_area]
puts $handle ""
puts $handle [format "core area          %10.1f um2" $core_area]
puts $handle [format "macro area         %10.1f um2" $macro_area]
puts $handle [format "tap cell area      %10.1f um2" $tap_area]
puts $handle [format "utilization        %10.1f %% (cells, taps and macros over the core)" \
                  [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]]
close $handle
puts [read [open [flow_path reports/place.rpt]]]
if { 100.0 * $cells(SLVT) / $total > $::env(SLVT_MAX_PCT) } {
    flow_error "SLVT share is over $::env(SLVT_MAX_PCT) %"
}
