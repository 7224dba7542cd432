# ============================================================================
#  views.tcl   Hand-off views of the finished block
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]

set views [flow_path views]
file mkdir $views
set top $::env(DESIGN_TOP)

# One session a view: a Liberty view written with several corners loaded
# takes the slow clock-to-output into the fast one.
switch $::env(VIEW_KIND) {
    lef {
        read_db [flow_path 6_final.odb]
        write_abstract_lef -bloat_occupied_layers [file join $views $top.lef]
    }
    sdc {
        foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
            read_liberty $lib
        }
        read_db [flow_path 6_final.odb]
        set ::clock_tree_built 1
        read_mode_sdc $::env(VIEW_MODE)
        write_sdc -no_timestamp [file join $views ${top}_$::env(VIEW_MODE).sdc]
    }
    timing {
        foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
            read_liberty $lib
        }
        read_db [flow_path 6_final.odb]
        set ::clock_tree_built 1
        read_sdc [file join $::env(SDC_DIR) $::env(MAIN_MODE).sdc]
        source $::env(PLATFORM_DIR)/setRC.tcl

        # The ports' driving cells would otherwise count into every arc.
        set_drive 0 [all_inputs]
        read_spef [flow_path 6_final.spef]
        write_timing_model -library_name ${top}_$::env(VIEW_CORNER) -cell_name $top \
            [file join $views ${top}_$::env(VIEW_CORNER).lib]
    }
    default {
        flow_error "unknown view $::env(VIEW_KIND)"
    }
}
