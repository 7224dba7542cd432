# ============================================================================
#  views.tcl   Hand-off views of the finished block
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts corners.tcl]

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
    netlist {
        read_db [flow_path 6_final.odb]

        # Fill, decap and tap masters
        set physical [list]
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
                    lappend physical [$master getName]
                }
            }
        }
        if { [llength $physical] == 0 } {
            flow_error "no fill, decap or tap masters in the libraries"
        }

        write_verilog -remove_cells $physical [file join $views $top.v]
        write_verilog -include_pwr_gnd [file join $views ${top}_physical.v]
    }
    sdc {
        foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
            read_liberty $lib
        }
        read_db [flow_path 6_final.odb]

        # The port budgets count from the register nearest the mean clock
        # arrival, which is measured as the constraints are read, so the
        # parasitics are read first. An unloaded tree picks another register.
        read_spef [flow_path 6_final.spef]

        read_built_sdc $::env(VIEW_MODE)
        write_sdc -no_timestamp [file join $views ${top}_$::env(VIEW_MODE).sdc]
    }
    timing {
        foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
            read_liberty $lib
        }
        read_db [flow_path 6_final.odb]

        # The constraints are read without their port driving cells, whose
        # delay at the clock ports would count into every arc. A later
        # set_drive 0 does not replace a driving cell in OpenSTA.
        set ::clock_tree_built 1
        rename set_driving_cell sdc_set_driving_cell
        proc set_driving_cell { args } {}
        read_sdc [file join $::env(SDC_DIR) $::env(MAIN_MODE).sdc]
        rename set_driving_cell {}
        rename sdc_set_driving_cell set_driving_cell

        source $::env(PLATFORM_DIR)/setRC.tcl
        read_spef [flow_path 6_final.spef]
        write_timing_model -library_name ${top}_$::env(VIEW_CORNER) -cell_name $top \
            [file join $views ${top}_$::env(VIEW_CORNER).lib]
    }
    default {
        flow_error "unknown view $::env(VIEW_KIND)"
    }
}
