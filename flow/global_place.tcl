# ============================================================================
#  global_place.tcl   Timing-driven global placement
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts checks.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
load_stage 3_scan.odb

read_mode_sdc $::env(MAIN_MODE)
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
check_constrained 1

# ----------------------------------------------------------------------------
#  Tie cells and port buffers
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind for the whole block, so each
# load gets its own before placement.
foreach tie [list $::env(SYNTH_TIEHI) $::env(SYNTH_TIELO)] {
    set cell [lindex [get_lib_cells [lindex $tie 0]] 0]
    set library [get_name [get_property $cell library]]
    repair_tie_fanout $library/[lindex $tie 0]/[lindex $tie 1]
}

buffer_ports -buffer_cell BUFx4_ASAP7_75t_$::env(FLOP_VT)

# buffer_ports leaves clock inputs alone. The pixel clocks also clock the
# glitch-free mux's synchronizers, so each gets a buffer of its own, which
# is fixed with the mux below. CLOCK_PORT_BUFFER_CELL may name a chain, such
# as an inverter pair; the last cell drives the mux.
set block [ord::get_db_block]
set chain [list]
foreach name $::env(CLOCK_PORT_BUFFER_CELL) {
    set master [[ord::get_db] findMaster $name]
    if { $master == "NULL" } {
        flow_error "no cell $name"
    }
    lappend chain $master
}
set inversions [llength [lsearch -all -regexp $::env(CLOCK_PORT_BUFFER_CELL) {^(INV|CKINV)}]]
if { $inversions % 2 } {
    flow_error "the port buffer chain $::env(CLOCK_PORT_BUFFER_CELL) inverts the clock"
}
foreach port_name $::env(CLOCK_PORT_BUFFERS) {
    set port_net [[$block findBTerm $port_name] getNet]
    set loads [$port_net getITerms]
    set buffers [list]
    set outputs [list]
    for { set index 0 } { $index < [llength $chain] } { incr index } {
        set last [expr { $index == [llength $chain] - 1 }]
        set name [expr { $last ? "clock_port_buffer_$port_name" : "clock_port_buffer_${port_name}_$index" }]
        lappend buffers [odb::dbInst_create $block [lindex $chain $index] $name]
        set output [odb::dbNet_create $block [expr { $last ? "${port_name}_buffered" : "${name}_out" }]]
        $output setSigType CLOCK
        lappend outputs $output
    }

    # The loads move before the chain is connected, the order that the
    # single buffer of release 1.0 used, which keeps its placement.
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect [lindex $outputs end]
    }
    set driven $port_net
    foreach buffer $buffers output $outputs {
        [$buffer findITerm A] connect $driven
        [$buffer findITerm Y] connect $output
        set driven $output
    }
}

# ----------------------------------------------------------------------------
#  Clock muxes at their ports
# ----------------------------------------------------------------------------
# Each entry of TREE_DOMAINS names a test mux, its clock port and any other
# clock cells that stand there. They are fixed in the rows beside the port,
# on free sites, so that the port nets stay short.
set dbu [$block getDbUnitsPerMicron]

set fixed_boxes [list]
foreach inst [$block getInsts] {
    if { [$inst isFixed] } {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc free_site { row x width } {
    global fixed_boxes
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set steps [list 0]
    for { set step 1 } { $step <= 60 } { incr step } {
        lappend steps $step [expr { -$step }]
    }
    foreach step $steps {
        set left [expr { [$box xMin] + (($x - [$box xMin]) / $site_width + $step) * $site_width }]
        if { $left < [$box xMin] || $left + $width > [$box xMax] } {
            continue
        }
        set clear 1
        foreach other $fixed_boxes {
            lassign $other x0 y0 x1 y1
            if { $x0 < $left + $width && $x1 > $left && $y0 < [$box yMax] && $y1 > [$box yMin] } {
                set clear 0
                break
            }
        }
        if { $clear } {
            lappend fixed_boxes [list $left [$box yMin] [expr { $left + $width }] [$box yMax]]
            return $left
        }
    }
    return ""
}

foreach entry $::env(TREE_DOMAINS) {
    set fields [split $entry :]
    set port [$block findBTerm [lindex $fields 1]]
    set port_box [$port getBBox]
    set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
    set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
    set ranked [list]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set off_x [expr { max(0, [$box xMin] - $port_x, $port_x - [$box xMax]) }]
        lappend ranked [list [expr { abs(([$box yMin] + [$box yMax]) / 2 - $port_y) + $off_x }] $row]
    }
    set rows [list]
    foreach pair [lsort -integer -index 0 $ranked] {
        lappend rows [lindex $pair 1]
    }
    set cells [list]
    foreach prefix [concat [lindex $fields 0] [lrange $fields 2 end]] {
        foreach inst [$block getInsts] {
            if { [string match "$prefix.*" [$inst getName]] || [$inst getName] == $prefix
                 || [string match "${prefix}_\[0-9\]*" [$inst getName]] } {
                lappend cells $inst
            }
        }
    }
    foreach inst $cells {
        set placed 0
        foreach row $rows {
            set width [[$inst getMaster] getWidth]
            set x [expr { min(max($port_x, [[$row getBBox] xMin]), [[$row getBBox] xMax] - $width) }]
            set left [free_site $row $x $width]
            if { $left != "" } {
                $inst setOrient [$row getOrient]
                $inst setLocation $left [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                set placed 1
                break
            }
        }
        if { !$placed } {
            flow_error "no free site for [$inst getName] beside port [$port getName]"
        }
    }
    puts "clock cells at port [$port getName]: [llength $cells]"

    # With CLOCK_MUX_SLVT_STAGE at place, the muxes' cells take SLVT here
    # rather than at finish, so that the tree is built and judged with the
    # cells that are signed off.
    if { $::env(CLOCK_MUX_SLVT_STAGE) != "place" } {
        continue
    }
    set swapped 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]
             && ![regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master] } {
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${stem}SL] 0]
            incr swapped
        }
    }
    puts "clock cells at port [$port getName] in SLVT: $swapped"
}

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db [flow_path 4_1_global.odb]
