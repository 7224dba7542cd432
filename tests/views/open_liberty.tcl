# ============================================================================
#  open_liberty.tcl   Timing model of one corner in OpenSTA
# ============================================================================

# Run as: sta -exit open_liberty.tcl, with VIEWS, DESIGN_TOP and CORNER set.

set top  $::env(DESIGN_TOP)
set name ${top}_$::env(CORNER)

read_liberty [file join $::env(VIEWS) $name.lib]
set cell [get_lib_cells -quiet $name/$top]
if { $cell == "" } {
    error "no cell $top in library $name"
}

# Port bits, with the supply pins that the model lists as inputs apart
set bits 0
set supplies [list]
set ports [$cell liberty_port_iterator]
while { [$ports has_next] } {
    set port [$ports next]
    if { [$port is_bus] } {
        set members [$port member_iterator]
        while { [$members has_next] } {
            $members next
            incr bits
        }
        $members finish
    } elseif { [$port bus_name] in {VDD VSS} } {
        lappend supplies [$port bus_name]
    } else {
        incr bits
    }
}
$ports finish

set arcs 0
set clocks [list]
foreach arc_set [$cell timing_arc_sets] {
    incr arcs
    set from [$arc_set from]
    if { [$arc_set role] in {setup {Reg Clk to Q}} && $from != "NULL" } {
        lappend clocks [$from bus_name]
    }
}
if { $arcs == 0 } {
    error "cell $top has no timing arcs"
}
if { [llength $supplies] == 0 } {
    lappend supplies -
}
puts "RESULT $bits $arcs [join [lsort -unique $clocks] ,] [join [lsort $supplies] ,]"
