# ============================================================================
#  timing.tcl   Mode constraints, derates and timing checks
# ============================================================================

# ----------------------------------------------------------------------------
#  Constraints
# ----------------------------------------------------------------------------
# The mode's SDC is read with its messages captured: a command whose object
# list matches nothing stops the flow.
proc read_mode_sdc { mode } {
    set sdc [file join $::env(SDC_DIR) $mode.sdc]
    if { ![file exists $sdc] } {
        flow_error "no constraints $sdc"
    }
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects|matches no).*$} $messages]
    if { [llength $unmatched] > 0 } {
        puts [join $unmatched \n]
        flow_error "$sdc names objects that do not exist"
    }

    # Derates of the slow corner
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05

    # Macro views are typical only
    set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
    if { [llength $macros] > 0 } {
        set_timing_derate -cell_delay -early 0.90 $macros
        set_timing_derate -cell_delay -late 1.10 $macros
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------
proc check_constrained { {open_scan_in_allowed 0} } {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
    set messages [utl::teeStringEnd]

    # Before the chains are stitched, scan inputs are open and so untimed.
    set open_pins [dict create]
    if { $open_scan_in_allowed } {
        foreach inst [[ord::get_db_block] getInsts] {
            set iterm [$inst findITerm SI]
            if { $iterm != "NULL" && [$iterm getNet] == "NULL" } {
                dict set open_pins "[string map {\\ {}} [$inst getName]]/SI" 1
            }
        }
    }
    set problems [list]
    set open_scan_in 0
    foreach line [split $messages \n] {
        if { [regexp {^Warning: (.*)$} $line -> text] } {
            if { ![regexp {unconstrained endpoints} $text] } {
                lappend problems $text
            }
        } elseif { [regexp {^\s+(\S+)$} $line -> pin_name] } {
            if { [dict exists $open_pins [string map {\\ {}} $pin_name]] } {
                incr open_scan_in
            } else {
                lappend problems "unconstrained endpoint $pin_name"
            }
        }
    }
    if { [llength $problems] > 0 } {
        puts [join [lrange $problems 0 49] \n]
        flow_error "timing checks failed on [llength $problems] items"
    }
    puts "constraints: every endpoint constrained ($open_scan_in open scan inputs left out)"
}

# ----------------------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------------------
proc clock_slack_table { path } {
    set handle [open $path w]
    puts $handle [format "%-10s %10s %12s %10s" clock "WNS ps" "TNS ps" failing]
    foreach clock [lsort [lmap clock_object [all_clocks] { get_name $clock_object }]] {
        utl::redirectStringBegin
        report_checks -path_delay max -path_group $clock -format end \
            -group_path_count 1000000 -endpoint_path_count 1
        set text [utl::redirectStringEnd]
        set wns ""
        set tns 0.0
        set failing 0
        foreach line [split $text \n] {
            if { [regexp {\s(-?[\d.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack] } {
                if { $wns == "" || $slack < $wns } {
                    set wns $slack
                }
                if { $slack < 0 } {
                    set tns [expr { $tns + $slack }]
                    incr failing
                }
            }
        }
        if { $wns == "" } {
            puts $handle [format "%-10s %10s %12s %10s" $clock - - -]
        } else {
            puts $handle [format "%-10s %10.1f %12.1f %10d" $clock $wns $tns $failing]
        }
    }
    close $handle
}
