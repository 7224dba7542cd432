# ============================================================================
#  open_timing.tcl   Netlist, SPEF and every mode's SDC in OpenSTA
# ============================================================================

# Run as: sta -exit open_timing.tcl, with VIEWS, DESIGN_TOP, CORNER, LIBS,
# MODES and WORK set.

set views $::env(VIEWS)
set top   $::env(DESIGN_TOP)
set work  $::env(WORK)
set libs  $::env(LIBS)

foreach lib $libs {
    read_liberty $lib
}
read_verilog [file join $views $top.v]
link_design -no_black_boxes $top

read_spef -name extracted [file join $views $top.spef]

# OpenSTA keeps port loads with the current scene, so a set_load read ahead
# of define_scene is lost. Each scene is defined first and made current
# while its mode's SDC is read (set_scene itself fails in this build).
foreach mode $::env(MODES) {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libs -spef extracted
}
foreach mode $::env(MODES) {
    sta::set_cmd_scene [sta::find_scene $mode]
    read_sdc -mode $mode [file join $views ${top}_$mode.sdc]
}

proc read_report { path } {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# ----------------------------------------------------------------------------
#  Annotation
# ----------------------------------------------------------------------------
# A driver whose net has no load has no wire to extract, so only loaded
# nets count as unannotated.
set annotation [file join $work annotation_$::env(CORNER).rpt]
report_parasitic_annotation -report_unannotated > $annotation
set text [read_report $annotation]
if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
    error "no annotation summary in $annotation"
}
set loaded [list]
set dangling 0
foreach line [split $text \n] {
    if { ![regexp {^ (\S+)$} $line -> name] } {
        continue
    }
    if { [string first / $name] >= 0 } {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        set net [get_nets -quiet $name]
    }
    set loads 0
    if { $net ni {"" NULL} } {
        set loads [expr { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] }]
    }
    if { $loads > 0 } {
        lappend loaded $name
    } else {
        incr dangling
    }
}
if { $dangling + [llength $loaded] != $unannotated + $partial } {
    error "read [expr { $dangling + [llength $loaded] }] drivers of the\
           [expr { $unannotated + $partial }] that the annotation report counts"
}
if { [llength $loaded] > 0 || $partial > 0 } {
    puts "unannotated loaded nets: [lrange $loaded 0 19]"
    error "[llength $loaded] loaded nets unannotated, $partial partially annotated"
}

# ----------------------------------------------------------------------------
#  Slack of each mode
# ----------------------------------------------------------------------------
proc worst_slack { mode side path } {
    report_checks -scenes $mode -path_delay $side -format summary -group_path_count 1 > $path
    set worst ""
    foreach line [split [read_report $path] \n] {
        if { [regexp {\s(-?[\d.]+)\s*$} $line -> slack] } {
            if { $worst == "" || $slack < $worst } {
                set worst $slack
            }
        }
    }
    if { $worst == "" } {
        error "no $side paths in mode $mode"
    }
    return $worst
}

foreach mode $::env(MODES) {
    set setup [worst_slack $mode max [file join $work setup_${mode}_$::env(CORNER).rpt]]
    set hold  [worst_slack $mode min [file join $work hold_${mode}_$::env(CORNER).rpt]]
    puts [format "RESULT %s %d %d %.1f %.1f" $mode $unannotated $dangling $setup $hold]
}

# ----------------------------------------------------------------------------
#  Pass-through edges
# ----------------------------------------------------------------------------
# The worst setup and hold slack at each edge of the pass-through in the
# first mode (doc/integration.rst section 6): the west stage's inputs and
# its ready output, the east stage's outputs and its ready input.
proc edge_slack { mode side selection } {
    set paths [find_timing_paths -scenes $mode -path_delay $side -group_path_count 1 \
                   -endpoint_path_count 1 -sort_by_slack {*}$selection]
    if { [llength $paths] == 0 } {
        error "no $side path [lindex $selection 0] the ports of $mode"
    }
    return [get_property [lindex $paths 0] slack]
}

set mode [lindex $::env(MODES) 0]
set edges [list \
    west_inputs  -from [get_ports -quiet -filter "direction == input" axiw_*] \
    west_ready   -to   [get_ports -quiet axiw_rready] \
    east_outputs -to   [get_ports -quiet -filter "direction == output" axie_*] \
    east_ready   -from [get_ports -quiet axie_rready]]
foreach {name option ports} $edges {
    if { [llength $ports] == 0 } {
        error "no ports for the pass-through edge $name"
    }
    foreach side {max min} {
        puts [format "EDGE %s %s %s %.1f" $mode $name $side \
                  [edge_slack $mode $side [list $option $ports]]]
    }
}
