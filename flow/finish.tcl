# ============================================================================
#  finish.tcl   Fill, final checks and hand-off views of the layout
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts checks.tcl]
source [file join $flow_scripts corners.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
load_corners 6_4_hold.odb
read_built_sdc $::env(MAIN_MODE)

# ----------------------------------------------------------------------------
#  Clock muxes in SLVT
# ----------------------------------------------------------------------------
# The muxes at the clock ports come from the RTL in RVT, and stand ahead of
# every register of their domain. The pixel clock passes three of them (97 ps
# of its 428.5 ps insertion at SS in run 009), so they take SLVT like the
# tree's own cells. A swap keeps the footprint and the wires.
set block [ord::get_db_block]
set clock_cells 0
foreach entry $::env(TREE_DOMAINS) {
    set fields [split $entry :]
    foreach prefix [concat [lindex $fields 0] [lrange $fields 2 end]] {
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if { ![string match "$prefix.*" [$inst getName]]
                 || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]
                 || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master] } {
                continue
            }
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${stem}SL] 0]
            incr clock_cells
        }
    }
}
puts "clock mux cells in SLVT: $clock_cells"

# ----------------------------------------------------------------------------
#  Setup repair by threshold swaps
# ----------------------------------------------------------------------------
source [file join $flow_scripts vt_swap.tcl]
foreach corner {slow fast} {
    read_spef -corner $corner [flow_path 6_4_hold.spef]
}
swap_to_slvt $::env(VT_SWAP_ROUNDS) $::env(VT_SWAP_MAX_PCT)

# ----------------------------------------------------------------------------
#  Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supply_pins

# M8 and M9 carry no resistance in the platform; the extraction rules' values
# let the grid check run.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
check_power_grid -net VDD
check_power_grid -net VSS

if { ![design_is_routed] } {
    flow_error "the design has unrouted nets"
}

# ----------------------------------------------------------------------------
#  Views
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches, and before the check, which takes minutes.
write_db [flow_path 6_final.odb]
write_def [flow_path 6_final.def]
write_verilog [flow_path 6_final.v]
write_sdc -no_timestamp [flow_path 6_final.sdc]

# ----------------------------------------------------------------------------
#  Router check
# ----------------------------------------------------------------------------
# The checker also marks a few false violations at the edges of its tiles,
# which the count below keeps.
drt::check_drc -output_file [flow_path reports/finish_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} \
                          [read [open [flow_path reports/finish_drc.rpt]]]]]

# ----------------------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [flow_path 6_final.spef]

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------
set fill 0
set cells 0
foreach inst [$block getInsts] {
    if { [lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0 } {
        incr fill
    } else {
        incr cells
    }
}
set handle [open [flow_path reports/finish.rpt] w]
puts $handle "Finished layout"
puts $handle ""
puts $handle [format "%-28s %12d" "cells without fill" $cells]
puts $handle [format "%-28s %12d" "fill and decap cells" $fill]
puts $handle [format "%-28s %12d" "router check markers" $markers]
close $handle
puts [read [open [flow_path reports/finish.rpt]]]
