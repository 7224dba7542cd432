# ============================================================================
#  hold_check.tcl   Hold of a routed database in one mode and corner
# ============================================================================
# Loads one corner, reads the database's extracted parasitics and then the
# mode's constraints, which choose their reference registers at that corner
# alone, as sign-off does (flow/eco_hold.tcl). Writes HOLD_CHECK_REPORT:
#
#   worst SLACK                          worst hold slack in ps
#   short COUNT                          endpoints below the margin
#   path ENDPOINT SLACK CELL ...         each path below the margin with the
#                                        cells of its data path
#
# HOLD_CHECK_INPUT names the database without extension, with a SPEF
# beside it; HOLD_CHECK_MODE, HOLD_CHECK_CORNER (slow, typical or fast) and
# HOLD_CHECK_MARGIN_PS name the reading. Up to HOLD_CHECK_PATHS paths an
# endpoint are listed; more endpoints below the margin than
# HOLD_CHECK_MAX_ENDPOINTS end the session with an error.

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]
source [file join $flow_scripts corners.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set mode $::env(HOLD_CHECK_MODE)
set corner $::env(HOLD_CHECK_CORNER)
set margin $::env(HOLD_CHECK_MARGIN_PS)
set corner_libs [dict create slow SLOW_LIBS typical ECO_TYPICAL_LIBS fast FAST_LIBS]
if { ![dict exists $corner_libs $corner] } {
    flow_error "HOLD_CHECK_CORNER $corner is none of [dict keys $corner_libs]"
}
define_corners $corner
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
}
read_db [flow_path $::env(HOLD_CHECK_INPUT).odb]
read_spef -corner $corner [flow_path $::env(HOLD_CHECK_INPUT).spef]
read_built_sdc $mode

set worst [sta::worst_slack -min -corner $corner]
if { $worst == "INF" || ![string is double -strict $worst] } {
    flow_error "$mode $corner: no hold slack in $::env(HOLD_CHECK_INPUT)"
}

utl::redirectStringBegin
report_checks -path_delay min -corner $corner -slack_max $margin -format full \
    -group_path_count $::env(HOLD_CHECK_MAX_ENDPOINTS) \
    -endpoint_path_count $::env(HOLD_CHECK_PATHS) -digits 2
set text [utl::redirectStringEnd]

# Each path: "Endpoint: NAME", the data path's lines "DELAY TIME EDGE PIN
# (CELL)" up to "data arrival time", and "SLACK slack (...)".
set paths [list]
set endpoints [dict create]
set endpoint ""
set cells [list]
set in_data 0
foreach line [split $text \n] {
    if { [regexp {^Startpoint: } $line] } {
        set endpoint ""
        set cells [list]
        set in_data 1
    } elseif { [regexp {^Endpoint: (\S+)} $line -> name] } {
        set endpoint $name
    } elseif { [regexp {data arrival time} $line] } {
        set in_data 0
    } elseif { $in_data && [regexp {^\s+-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)/[^/\s]+\s+\(\S+\)\s*$} $line -> inst] } {
        if { [lsearch -exact $cells $inst] < 0 } {
            lappend cells $inst
        }
    } elseif { [regexp {^\s+(-?[\d.]+)\s+slack \((VIOLATED|MET)\)} $line -> slack] } {
        if { $endpoint == "" } {
            flow_error "$mode $corner: a path of the hold report has no endpoint"
        }
        lappend paths [list $endpoint $slack $cells]
        dict set endpoints $endpoint 1
    }
}
if { [dict size $endpoints] >= $::env(HOLD_CHECK_MAX_ENDPOINTS) } {
    flow_error "$mode $corner: $::env(HOLD_CHECK_MAX_ENDPOINTS) or more endpoints below $margin ps"
}
if { $worst < $margin && [llength $paths] == 0 } {
    flow_error "$mode $corner: worst hold $worst ps, but the report lists no path below $margin ps"
}

set handle [open $::env(HOLD_CHECK_REPORT) w]
puts $handle [format "worst %.2f" $worst]
puts $handle "short [dict size $endpoints]"
foreach path $paths {
    puts $handle "path [lindex $path 0] [lindex $path 1] [join [lindex $path 2] { }]"
}
close $handle
puts [format "hold check %s %s %s: worst %.2f ps, %d endpoints below %s ps" \
          $::env(HOLD_CHECK_INPUT) $mode $corner $worst [dict size $endpoints] $margin]
