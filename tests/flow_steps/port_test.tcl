# Port buffers: the placement's buffer_ports under the main mode's case
# analysis passes over scan_en and test_mode; buffer_input_ports then gives
# each a buffer, and no input is left without one.
set flow_scripts $::env(FLOW_SCRIPTS)
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts port_buffers.tcl]
load_stage $::env(TEST_DB).odb
read_mode_sdc func120
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

set failures 0
proc expect { what got want } {
    if { $got == $want } {
        puts "pass: $what: $got"
    } else {
        puts "FAIL: $what: $got, expected $want"
        incr ::failures
    }
}
expect "inputs without a buffer after buffer_ports" [unbuffered_input_ports] {scan_en test_mode}
set added [buffer_input_ports [unbuffered_input_ports] BUFx4_ASAP7_75t_L]
expect "buffers added" [llength $added] 2
expect "inputs without a buffer after buffer_input_ports" [unbuffered_input_ports] {}
set block [ord::get_db_block]
foreach name {scan_en test_mode} {
    set loads [lmap iterm [[[$block findBTerm $name] getNet] getITerms] {
        [[$iterm getInst] getMaster] getName }]
    expect "loads of $name" $loads BUFx4_ASAP7_75t_L
}
expect "clock input left alone" [llength [[[$block findBTerm clk] getNet] getITerms]] 2
if { $failures > 0 } {
    exit 1
}
