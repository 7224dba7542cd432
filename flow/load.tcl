# ============================================================================
#  load.tcl   Database and slow-corner libraries for a flow stage
# ============================================================================

proc flow_path { name } {
    return [file join $::env(FLOW_DIR) $name]
}

proc load_stage { odb } {
    set_thread_count $::env(THREADS)
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_db [flow_path $odb]
}

proc flow_error { message } {
    utl::error FLW 1 $message
}

proc write_picture_boxes { path } {
    set block [ord::get_db_block]
    set handle [open $path w]
    set die [$block getDieArea]
    puts $handle "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    foreach inst [$block getInsts] {
        if { ![$inst isPlaced] } {
            continue
        }
        set master [$inst getMaster]
        set name [$master getName]
        if { [$master isBlock] } {
            set kind MACRO
        } elseif { [string match TAPCELL* $name] } {
            continue
        } elseif { [$master isSequential] } {
            set kind FLOP
        } else {
            set kind CELL
        }
        set box [$inst getBBox]
        puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        puts $handle "BLOCKAGE [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach bterm [$block getBTerms] {
        if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $handle "PORT [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    close $handle
}
