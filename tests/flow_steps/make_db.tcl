# The test design as a database with a floorplan, and a SPEF with one net's
# capacitance, since the timer reads no SPEF without a net.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog [file join [file dirname [info script]] tiny.v]
link_design tiny
initialize_floorplan -die_area {0 0 20 20} -core_area {2 2 18 18} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
write_db [file join $::env(FLOW_DIR) $::env(TEST_DB).odb]
set handle [open [file join $::env(FLOW_DIR) $::env(TEST_DB).spef] w]
puts $handle {*SPEF "IEEE 1481-1998"
*DESIGN "tiny"
*DATE "-"
*VENDOR "-"
*PROGRAM "-"
*VERSION "-"
*DESIGN_FLOW "-"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET n1 0.1
*CONN
*I b1:Y O
*I b2:A I
*CAP
1 n1 0.1
*END
}
close $handle
