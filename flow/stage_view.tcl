# ============================================================================
#  stage_view.tcl   Netlist and estimated parasitics of a stage's database
# ============================================================================
# Writes, for a database before routing (the clock-tree stage's 5_cts.odb),
# the files that the layout simulations and checks read from a routed run:
# VIEW_DIR/6_final.v and VIEW_DIR/6_final.spef, the SPEF holding the
# placement estimate that the stage itself times with (the platform's
# signal wire RC, and clock wires on CLOCK_WIRE_LAYER). VIEW_DIR/6_final.odb
# is linked to the database by the caller. Estimated parasitics are not
# extracted ones: figures from such a view judge a stage, not the layout.

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]

foreach name {FLOW_DIR STAGE_DB VIEW_DIR MAIN_MODE CLOCK_WIRE_LAYER} {
    if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
        flow_error "$name is not set"
    }
}
load_stage $::env(STAGE_DB)

# The clock nets are found from the mode's clocks, built as after the tree.
set ::clock_tree_built 1
read_mode_sdc $::env(MAIN_MODE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

file mkdir $::env(VIEW_DIR)
write_verilog [file join $::env(VIEW_DIR) 6_final.v]
estimate_parasitics -placement -spef_file [file join $::env(VIEW_DIR) 6_final.spef]
foreach file {6_final.v 6_final.spef} {
    if { ![file size [file join $::env(VIEW_DIR) $file]] } {
        flow_error "$file not written"
    }
}
puts "stage view of $::env(STAGE_DB) written to $::env(VIEW_DIR)"
