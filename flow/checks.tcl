# ============================================================================
#  checks.tcl   Stage checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
#  Supplies
# ----------------------------------------------------------------------------
proc check_supply_pins { } {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if { $type != "POWER" && $type != "GROUND" } {
                continue
            }
            set net [$iterm getNet]
            if { $net == "NULL" || [$net getSigType] != $type } {
                if { $open < 20 } {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if { $open > 0 } {
        flow_error "$open supply pins are not on a supply net"
    }
    puts "supply pins: all connected"
}
