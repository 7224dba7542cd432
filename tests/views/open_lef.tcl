# ============================================================================
#  open_lef.tcl   Block abstract with the kit's LEFs in OpenROAD
# ============================================================================

# Run as: openroad -exit open_lef.tcl, with VIEWS, DESIGN_TOP, TECH_LEF and
# MACRO_LEFS set.

set top $::env(DESIGN_TOP)

read_lef $::env(TECH_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_lef [file join $::env(VIEWS) $top.lef]

set master [[ord::get_db] findMaster $top]
if { $master == "NULL" } {
    error "no macro $top in the abstract"
}
if { [$master getType] != "BLOCK" } {
    error "$top is of class [$master getType], not BLOCK"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr { double([$master getWidth]) / $dbu }]
set height [expr { double([$master getHeight]) / $dbu }]

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------
set signal_pins 0
set signal_layers [dict create]
set supply_boxes [dict create]
foreach mterm [$master getMTerms] {
    set boxes [list]
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if { [llength $boxes] == 0 } {
        error "pin [$mterm getName] has no shape"
    }
    switch [$mterm getSigType] {
        POWER -
        GROUND {
            foreach box $boxes {
                dict lappend supply_boxes [$mterm getName] [[$box getTechLayer] getName]
            }
        }
        default {
            incr signal_pins
            foreach box $boxes {
                dict incr signal_layers [[$box getTechLayer] getName]
            }
        }
    }
}
foreach net {VDD VSS} {
    if { ![dict exists $supply_boxes $net] } {
        error "no supply pin $net"
    }
    if { [lsort -unique [dict get $supply_boxes $net]] != "M9" } {
        error "supply pin $net is not on M9 alone: [lsort -unique [dict get $supply_boxes $net]]"
    }
}

# ----------------------------------------------------------------------------
#  Obstructions
# ----------------------------------------------------------------------------
set obstruction_layers [list]
foreach box [$master getObstructions] {
    lappend obstruction_layers [[$box getTechLayer] getName]
}
set obstruction_layers [lsort -unique $obstruction_layers]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if { [lsearch -exact $obstruction_layers $layer] < 0 } {
        error "no obstruction on $layer"
    }
}

set layers [join [lmap {layer count} $signal_layers { string cat $layer ":" $count }] ,]
puts [format "RESULT %.3f %.3f %d %s %d %d %d" $width $height $signal_pins $layers \
          [llength [dict get $supply_boxes VDD]] [llength [dict get $supply_boxes VSS]] \
          [llength $obstruction_layers]]
