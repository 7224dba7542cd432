# ============================================================================
#  finish_swaps.tcl   Clock muxes in SLVT and setup repair by threshold swaps
# ============================================================================
# The last cell changes of the layout, made after the hold stage: the clock
# muxes go to SLVT and the logic cells of failing setup paths in the main
# mode at SS are swapped to SLVT. A swap keeps the footprint and the wires.
# A faster cell also shortens hold paths, in every mode, so each set of
# swaps is read for hold in every mode and corner (flow/hold_check.tcl,
# flow/finish_guard.py), and the cells of the paths that then fall short
# are named in FINISH_KEEP and left as they are in the next set.
#
# FINISH_INPUT and FINISH_OUTPUT name the databases without extension, the
# first with a SPEF beside it; FINISH_KEEP names a file of cell names, one
# a line, which may be empty. The swapped cells are written, with their
# cells before and after, to reports/FINISH_OUTPUT_swaps.txt.

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts checks.tcl]
source [file join $flow_scripts corners.tcl]
source [file join $flow_scripts vt_swap.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
load_corners $::env(FINISH_INPUT).odb
read_built_sdc $::env(MAIN_MODE)

set keep [dict create]
set handle [open $::env(FINISH_KEEP)]
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if { $name != "" } {
        dict set keep $name 1
    }
}
close $handle
puts "finish swaps: [dict size $keep] cells kept as they are"

set swaps [list]

# ----------------------------------------------------------------------------
#  Clock muxes in SLVT
# ----------------------------------------------------------------------------
# The muxes at the clock ports come from the RTL in RVT, and stand ahead of
# every register of their domain. The pixel clock passes three of them (97 ps
# of its 428.5 ps insertion at SS in run 009), so they take SLVT like the
# tree's own cells.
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
            lappend swaps [list [$inst getName] $master ${stem}SL]
            incr clock_cells
        }
    }
}
puts "clock mux cells in SLVT: $clock_cells"

# ----------------------------------------------------------------------------
#  Setup repair by threshold swaps
# ----------------------------------------------------------------------------
# Cells are taken as in swap_to_slvt (flow/vt_swap.tcl), which the routed
# ECO uses ahead of its hold repair, with two differences: the cells in
# FINISH_KEEP are left out, and each cell's slack is read after the swaps
# before it, so a cell whose path an earlier swap has mended stays as it is.
# On run 013's hold database, with the 56 cells of its shift paths below
# 2 ps kept, 8 swaps took setup at SS from -11.5 to +0.7 ps, where
# swap_to_slvt had made 49.
foreach corner {slow fast} {
    read_spef -corner $corner [flow_path $::env(FINISH_INPUT).spef]
}
set limit_pct $::env(VT_SWAP_MAX_PCT)
set swapped 0
set passed_over [dict create]
for { set round 0 } { $round < $::env(VT_SWAP_ROUNDS) } { incr round } {
    set worst [sta::worst_slack -max]
    puts [format "vt swap round %d: worst %.1f ps, SLVT %.1f%%" $round $worst [slvt_share]]
    if { $worst >= 0.0 || [slvt_share] >= $limit_pct } {
        break
    }
    # Cells are picked by the worst slack at their output pins, since
    # reading the points of some paths crashed the timer.
    set changed 0
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]
             || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master]
             || [regexp {^(clk|delaybuf|clock_gate_delay|scan_balance)} $name] } {
            continue
        }
        set failing 0
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if { $slack != "INF" && $slack < 0.0 } {
                set failing 1
                break
            }
        }
        if { !$failing } {
            continue
        }
        if { [dict exists $keep $name] } {
            dict set passed_over $name 1
            continue
        }
        set target [get_lib_cells -quiet */${stem}SL]
        if { $target == "" } {
            continue
        }
        replace_cell $cell [lindex $target 0]
        lappend swaps [list $name $master ${stem}SL]
        incr changed
    }
    incr swapped $changed
    if { $changed == 0 } {
        break
    }
}
puts [format "vt swap: %d cells swapped, %d kept cells on failing paths, worst setup %.1f ps, SLVT %.1f%%" \
          $swapped [dict size $passed_over] [sta::worst_slack -max] [slvt_share]]

set handle [open [flow_path reports/$::env(FINISH_OUTPUT)_swaps.txt] w]
foreach swap $swaps {
    puts $handle [join $swap " "]
}
close $handle
write_db [flow_path $::env(FINISH_OUTPUT).odb]
file copy -force [flow_path $::env(FINISH_INPUT).spef] [flow_path $::env(FINISH_OUTPUT).spef]
