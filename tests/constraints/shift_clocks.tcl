# ============================================================================
#  shift_clocks.tcl   Every register clocked and timed in scan shift
# ============================================================================

set flow_scripts [file normalize [file join [file dirname [info script]] .. .. flow]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]

# ----------------------------------------------------------------------------
#  Synthesized netlist
# ----------------------------------------------------------------------------
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog [flow_path 1_synth.v]
link_design $::env(DESIGN_TOP)

# ----------------------------------------------------------------------------
#  Shift mode, read as the flow reads it
# ----------------------------------------------------------------------------
if { [catch { read_mode_sdc shift } message] } {
    puts "FAIL: shift constraints not read: $message"
    exit 1
}

# ----------------------------------------------------------------------------
#  Register clocks and endpoints
# ----------------------------------------------------------------------------
# check_setup lists the pins of each warning below the warning's own line.
utl::redirectStringBegin
check_setup -verbose -no_clock -unconstrained_endpoints
set messages [utl::redirectStringEnd]

set unclocked [list]
set unconstrained [list]
set group ""
foreach line [split $messages \n] {
    if { [regexp {^Warning: (.*)$} $line -> text] } {
        if { [regexp {unclocked} $text] } {
            set group unclocked
        } elseif { [regexp {unconstrained endpoints} $text] } {
            set group unconstrained
        } else {
            set group ""
            puts "note: $text"
        }
    } elseif { $group != "" && [regexp {^\s+(\S+)$} $line -> pin_name] } {
        lappend $group $pin_name
    }
}

set registers [llength [all_registers -clock_pins]]
set gates [llength [get_cells -quiet -filter "ref_name =~ ICG*" *]]
puts "shift: $registers register clock pins, $gates clock gates"

set failed 0
if { [llength $unclocked] == 0 } {
    puts "PASS: every register clock pin has a clock in shift"
} else {
    puts "FAIL: [llength $unclocked] register clock pins without a clock in shift,\
          first [lindex $unclocked 0]"
    incr failed
}

set register_ends [lsearch -all -inline -regexp $unconstrained {/D$}]
if { [llength $unconstrained] == 0 } {
    puts "PASS: every endpoint timed in shift"
} else {
    puts "FAIL: [llength $unconstrained] endpoints untimed in shift\
          ([llength $register_ends] register D pins), first [lindex $unconstrained 0]"
    incr failed
}

puts "shift clocks: [expr { 2 - $failed }] passed, $failed failed"
exit [expr { $failed > 0 }]
