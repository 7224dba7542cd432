# ============================================================================
#  measure.tcl   Clock, crossing and cell figures of one mode and corner
# ============================================================================

set flow_scripts [file normalize [file join [file dirname [info script]] .. .. flow]]
source [file join $flow_scripts load.tcl]
source [file join $flow_scripts timing.tcl]

set start_time [clock seconds]

# ============================================================================
#  Settings
# ============================================================================
set pixel_clocks     {func120 pix_hi func60 pix_lo}
set corner_codes     {slow SS typical TT fast FF}
set core_clock       clk_core
set bus_clock        hclk
set left_out_pattern u_pixel_mux.*
set gray_launch      u_lines.gray_q
set gray_capture     u_line_gray_sync.sync_meta
set gray_bits        12

# ============================================================================
#  Inputs
# ============================================================================
foreach name {DB SPEF MODE CORNER OUT CELL_LIBS MACRO_LIBS SDC_DIR PLATFORM_DIR CLOCK_WIRE_LAYER} {
    if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
        flow_error "$name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if { ![dict exists $pixel_clocks $mode] } {
    flow_error "mode $mode has no layout targets (known: [dict keys $pixel_clocks])"
}
if { ![dict exists $corner_codes $corner] } {
    flow_error "unknown corner $corner (known: [dict keys $corner_codes])"
}
set pixel_clock [dict get $pixel_clocks $mode]
set domain_clocks [list $core_clock $bus_clock $pixel_clock]

set database [file normalize $::env(DB)]
set parasitics [file normalize $::env(SPEF)]
set cell_libs $::env(CELL_LIBS)
set macro_libs $::env(MACRO_LIBS)
foreach path [concat $database $parasitics $cell_libs $macro_libs \
                  [file join $::env(SDC_DIR) $mode.sdc]] {
    if { ![file isfile $path] } {
        flow_error "missing input $path"
    }
}

# A cell library of another corner would give a plausible but wrong figure.
set code [dict get $corner_codes $corner]
foreach lib $cell_libs {
    if { ![string match *_${code}_* [file tail $lib]] } {
        flow_error "$lib is not a $code library, as corner $corner needs"
    }
}

# ============================================================================
#  Database
# ============================================================================
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
#  Cell mix and area
# ============================================================================
set counts [dict create standard 0 slvt 0 fill 0 decap 0 tap 0 macro 0]
set areas [dict create standard 0.0 fill 0.0 decap 0.0 tap 0.0 macro 0.0]
set macro_masters [list]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if { [$master isBlock] } {
        set kind macro
        if { [lsearch -exact $macro_masters $name] < 0 } {
            lappend macro_masters $name
        }
    } elseif { [string match DECAP* $name] } {
        set kind decap
    } elseif { $type == "CORE_WELLTAP" || [string match TAPCELL* $name] } {
        set kind tap
    } elseif { $type == "CORE_SPACER" || [string match FILLER* $name] } {
        set kind fill
    } elseif { [string match CORE* $type] } {
        set kind standard
        if { [string match *_SL $name] } {
            dict incr counts slvt
        }
    } else {
        flow_error "[$inst getName] is a $type cell ($name), which the cell mix does not classify"
    }
    dict incr counts $kind
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    dict set areas $kind [expr { [dict get $areas $kind] + $area }]
}
set core [$block getCoreArea]
dict set areas core [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
if { [dict get $counts standard] == 0 || [dict get $areas core] <= 0.0 } {
    flow_error "$database holds no standard cells or no core area"
}

# ============================================================================
#  Constraints and parasitics
# ============================================================================
# The constraints are read as the flow reads them once the tree is built,
# with no case analysis released.
set ::clock_tree_built 1
read_mode_sdc $mode
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
read_spef $parasitics

# ----------------------------------------------------------------------------
#  Annotation check
# ----------------------------------------------------------------------------
# A driver without a net, or a port whose net reaches nothing, has no wire to
# extract. Any other unannotated driver stops the run.
proc find_with_escapes { finder name } {
    set plain [string map {\\[ [ \\] ]} $name]
    foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
        set object [{*}$finder $candidate]
        if { $object != "NULL" } {
            return $object
        }
    }
    return NULL
}

proc driver_needs_wire { block name } {
    set slash [string last / $name]
    if { $slash < 0 } {
        set bterm [find_with_escapes "$block findBTerm" $name]
        if { $bterm == "NULL" } {
            return 1
        }
        set net [$bterm getNet]
    } else {
        set inst [find_with_escapes "$block findInst" [string range $name 0 [expr { $slash - 1 }]]]
        if { $inst == "NULL" } {
            return 1
        }
        set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
        if { $iterm == "NULL" } {
            return 1
        }
        set net [$iterm getNet]
    }
    if { $net == "NULL" } {
        return 0
    }
    return [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 }]
}

utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]

set section ""
set unannotated 0
set missing [list]
foreach line [split $annotation \n] {
    if { [regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial] } {
        set section [expr { $partial == "" ? "whole" : "partial" }]
        continue
    }
    set name [string trim $line]
    if { $name == "" || $section == "" } {
        continue
    }
    incr unannotated
    if { $section == "partial" || [driver_needs_wire $block $name] } {
        lappend missing $name
    }
}
if { $section == "" } {
    puts $annotation
    flow_error "no parasitic annotation report"
}
if { [llength $missing] > 0 } {
    puts [join [lrange $missing 0 19] \n]
    flow_error "$parasitics leaves [llength $missing] loaded nets without parasitics"
}
puts "parasitics: $unannotated unannotated drivers, none with a load"

# ============================================================================
#  Register clock arrivals
# ============================================================================
# The active edge comes from the cell's clock-to-output and check arcs and
# is kept per cell and pin.
set edge_cache [dict create]
proc active_edge { pin } {
    global edge_cache
    set key "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"
    if { [dict exists $edge_cache $key] } {
        return [dict get $edge_cache $key]
    }
    set found [list]
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while { [$edges has_next] } {
        set edge [$edges next]
        if { [$edge role] ni {"Reg Clk to Q" setup hold} } {
            continue
        }
        foreach arc [$edge timing_arcs] {
            if { [lsearch -exact $found [$arc from_edge_name]] < 0 } {
                lappend found [$arc from_edge_name]
            }
        }
    }
    $edges finish
    if { [llength $found] != 1 } {
        flow_error "$key has no single active clock edge ($found)"
    }
    dict set edge_cache $key [lindex $found 0]
    return [lindex $found 0]
}

proc clock_names { pin } {
    return [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# ----------------------------------------------------------------------------
#  Clock pins of flops and macros
# ----------------------------------------------------------------------------
set sinks [list]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [get_property [$pin instance] ref_name] ni $macro_masters } {
        lappend sinks [list flop $pin]
    }
}
foreach master $macro_masters {
    foreach cell [get_cells -filter "ref_name =~ $master" *] {
        foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
            lappend sinks [list macro $pin]
        }
    }
}

# ----------------------------------------------------------------------------
#  Arrivals by clock
# ----------------------------------------------------------------------------
# Latencies count from the arrival at the clock's source port. Every sink
# of the domains must be a rising-edge pin.
set port_arrival [dict create]
foreach clock $domain_clocks {
    set sources [get_property [get_clocks $clock] sources]
    if { [llength $sources] != 1 } {
        flow_error "clock $clock has [llength $sources] sources, not one"
    }
    set source [lindex $sources 0]
    dict set port_arrival $clock late [get_property $source arrival_max_rise]
    dict set port_arrival $clock early [get_property $source arrival_min_rise]
}

set arrivals [dict create]
set left_out [list]
set unclocked [list]
set ambiguous [list]
set stray [list]
foreach sink $sinks {
    lassign $sink kind pin
    set name [get_full_name $pin]
    set clocks [clock_names $pin]
    if { [string match $left_out_pattern $name] } {
        lappend left_out [list $name $clocks]
        continue
    }
    if { [llength $clocks] == 0 } {
        lappend unclocked $name
        continue
    }
    if { [llength $clocks] > 1 } {
        lappend ambiguous "$name ($clocks)"
        continue
    }
    set clock [lindex $clocks 0]
    if { $clock ni $domain_clocks } {
        lappend stray "$name ($clock)"
        continue
    }
    if { [active_edge $pin] != "rise" } {
        flow_error "$name of clock $clock is not a rising-edge sink"
    }
    set late [expr { [get_property $pin arrival_max_rise] - [dict get $port_arrival $clock late] }]
    set early [expr { [get_property $pin arrival_min_rise] - [dict get $port_arrival $clock early] }]
    dict lappend arrivals $clock [list $kind $name $late $early]
}

set problems [list]
foreach {label names} [list "without a clock" $unclocked "on several clocks" $ambiguous \
                           "on a clock outside the domains" $stray] {
    if { [llength $names] > 0 } {
        puts [join [lrange $names 0 19] \n]
        lappend problems "[llength $names] register clock pins $label"
    }
}
foreach clock $domain_clocks {
    if { ![dict exists $arrivals $clock] } {
        lappend problems "clock $clock reaches no register"
    }
}
if { [llength $problems] > 0 } {
    flow_error "[join $problems {, }] in $mode"
}

# ============================================================================
#  Gray line count crossing
# ============================================================================
proc single_cell { name } {
    set cells [get_cells -quiet $name]
    if { [llength $cells] != 1 } {
        flow_error "expected one cell $name, found [llength $cells]"
    }
    return $cells
}

proc clock_pin { cell } {
    set pins [get_pins -of_objects $cell -filter "is_clock == 1"]
    if { [llength $pins] != 1 } {
        flow_error "[get_full_name $cell] has [llength $pins] clock pins"
    }
    return $pins
}

foreach base [list $gray_launch $gray_capture] {
    set found [llength [get_cells -quiet $base\[*\]]]
    if { $found != $gray_bits } {
        flow_error "$base has $found bits, not $gray_bits"
    }
}

set gray [list]
for { set bit 0 } { $bit < $gray_bits } { incr bit } {
    set launch [single_cell "$gray_launch\[$bit\]"]
    set capture [single_cell "$gray_capture\[$bit\]"]
    set launch_clock [clock_pin $launch]
    set capture_clock [clock_pin $capture]
    set data [get_pins [get_full_name $capture]/D]

    # The figure holds only if the bit's own flop is the one source of D.
    set sources [get_fanin -to $data -flat -only_cells -startpoints_only -trace_arcs enabled]
    if { [llength $sources] != 1 || [get_full_name [lindex $sources 0]] != [get_full_name $launch] } {
        set names [lmap cell $sources { get_full_name $cell }]
        flow_error "[get_full_name $data] is reached from [join $names {, }], not from [get_full_name $launch] alone"
    }
    if { [clock_names $launch_clock] != $pixel_clock || [clock_names $capture_clock] != $core_clock } {
        flow_error "bit $bit runs from [clock_names $launch_clock] to [clock_names $capture_clock], not $pixel_clock to $core_clock"
    }

    lappend gray [dict create \
        bit           $bit \
        launch_late   [get_property $launch_clock arrival_max_rise] \
        launch_early  [get_property $launch_clock arrival_min_rise] \
        data_late     [expr { max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall]) }] \
        data_early    [expr { min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall]) }] \
        capture_late  [get_property $capture_clock arrival_max_rise] \
        capture_early [get_property $capture_clock arrival_min_rise]]
}

# ============================================================================
#  Results
# ============================================================================
proc json_string { text } {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_number { value } {
    if { ![string is double -strict $value] || [string match -nocase *n* $value] } {
        flow_error "not a finite number: $value"
    }
    return [format %.3f $value]
}

proc json_list { items } {
    return "\[[join $items {, }]\]"
}

proc arrival_summary { entries index } {
    set values [lmap entry $entries { lindex $entry $index }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
    set low_pin [lindex [lsearch -inline -exact -real -index $index $entries $low] 1]
    set high_pin [lindex [lsearch -inline -exact -real -index $index $entries $high] 1]
    return [format {{"min": %s, "max": %s, "mean": %s, "min_pin": %s, "max_pin": %s}} \
                [json_number $low] [json_number $high] [json_number $mean] \
                [json_string $low_pin] [json_string $high_pin]]
}

set clock_items [list]
foreach clock $domain_clocks {
    set entries [dict get $arrivals $clock]
    set flops [llength [lsearch -all -index 0 $entries flop]]
    set macro_pins [llength [lsearch -all -index 0 $entries macro]]
    lappend clock_items [format {    %s: {"flops": %d, "macro_pins": %d,
      "late": %s,
      "early": %s}} [json_string $clock] $flops $macro_pins \
                             [arrival_summary $entries 2] [arrival_summary $entries 3]]
}

set left_out_items [lmap item $left_out {
    format {{"pin": %s, "clocks": %s}} [json_string [lindex $item 0]] \
        [json_list [lmap clock [lindex $item 1] { json_string $clock }]]
}]

set gray_items [list]
foreach entry $gray {
    set fields [list]
    dict for {key value} $entry {
        if { $key == "bit" } {
            lappend fields "\"bit\": $value"
        } else {
            lappend fields "[json_string $key]: [json_number $value]"
        }
    }
    lappend gray_items "    {[join $fields {, }]}"
}

set count_items [list]
dict for {key value} $counts {
    lappend count_items "[json_string $key]: $value"
}
set area_items [list]
dict for {key value} $areas {
    lappend area_items "[json_string $key]: [json_number $value]"
}

set lines [list]
lappend lines "\{"
lappend lines "  \"design\": [json_string [$block getName]],"
lappend lines "  \"mode\": [json_string $mode],"
lappend lines "  \"corner\": [json_string $corner],"
lappend lines "  \"database\": [json_string $database],"
lappend lines "  \"parasitics\": [json_string $parasitics],"
lappend lines "  \"libraries\": [json_list [lmap lib [concat $cell_libs $macro_libs] { json_string [file tail $lib] }]],"
lappend lines "  \"unannotated_drivers\": $unannotated,"
lappend lines "  \"pixel_clock\": [json_string $pixel_clock],"
lappend lines "  \"clocks\": \{\n[join $clock_items ",\n"]\n  \},"
lappend lines "  \"left_out\": [json_list $left_out_items],"
lappend lines "  \"gray\": \[\n[join $gray_items ",\n"]\n  \],"
lappend lines "  \"cells\": \{[join $count_items {, }]\},"
lappend lines "  \"area_um2\": \{[join $area_items {, }]\},"
lappend lines "  \"seconds\": [expr { [clock seconds] - $start_time }]"
lappend lines "\}"

set out [file normalize $::env(OUT)]
file mkdir [file dirname $out]
set partial $out.part
set handle [open $partial w]
puts $handle [join $lines \n]
close $handle
file rename -force $partial $out
puts "layout figures of $mode at $corner written to $out"
