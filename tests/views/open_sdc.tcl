# ============================================================================
#  open_sdc.tcl   One mode's constraints on the netlist in OpenSTA
# ============================================================================

# Run as: sta -exit open_sdc.tcl, with VIEWS, DESIGN_TOP, LIBS and MODE set.

set views $::env(VIEWS)
set top   $::env(DESIGN_TOP)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog [file join $views $top.v]
link_design -no_black_boxes $top
read_sdc [file join $views ${top}_$::env(MODE).sdc]

# An endpoint without a check, a clock missing from a register or a loop
# is printed as a warning.
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts "RESULT [join $clocks ,] [llength [all_registers]]"
