# ============================================================================
#  pdn.tcl   Power grid from the cell rails to the M9 supply pins
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
load_stage 2_floorplan.odb

# ----------------------------------------------------------------------------
#  Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
#  Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 21.600 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via arrays above M6 at the kit's cut spacing: the default pitch breaks the
# V6 spacing rule and the M8 to M9 wires in the GDS.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
#  Macro grids
# ----------------------------------------------------------------------------
# The macros block M1 to M4 only, so M5 straps cross them and drop onto
# their M4 supply rails.
set macro_masters [list]
foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 1.000
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------
# M8 and M9 carry no resistance in the platform; the extraction rules' values
# let the grid analysis run.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

source [file join [file dirname [info script]] checks.tcl]
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db [flow_path 2_pdn.odb]
