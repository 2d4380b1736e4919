# Steps of the ECO stages on the routed database

# Open a routed database on its extracted wires
# The port budgets count from the register nearest the mean clock arrival, picked when the SDC is read.
# Read before the extraction, the SDC picked that register on a clock without wires, whose clock came
# 8.8 ps later at FF than the register that sign-off picks, and the ECO passed port hold misses of up to
# 3.6 ps at FF (run eco_11). One extraction serves both corners, because the kit has a single set of rules.
# With tap_own_mean the constraints time tms and tdi from the TAP registers' own mean, as func does, and
# without it from the mean of all registers, as capture and shift do (see the constraints).
proc read_routed {name {corners {slow fast}} {tap_own_mean 1}} {
    global build_dir signal_layers clock_layers corner_names
    read_db $build_dir/$name.odb
    read_corners $corners
    set corner_names $corners
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach corner $corner_names {
        read_spef -corner $corner $build_dir/$name.spef
    }
    set ::clock_tree_built 1
    set ::tap_own_mean $tap_own_mean
    read_constraints
}

# Pass the routed database and its extraction on unchanged, and end the stage
proc pass_on {from to} {
    global build_dir
    file copy -force $build_dir/$from.odb $build_dir/$to.odb
    file copy -force $build_dir/$from.spef $build_dir/$to.spef
    exit
}

# Record every cell's place and every net's pins
proc snapshot {{with_nets 1}} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    set nets {}
    if {!$with_nets} {
        return [list $cells $nets]
    }
    foreach net [[ord::get_db_block] getNets] {
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    }
    return [list $cells $nets]
}

# Legalize only the new and resized cells
# Each keeps a site clear on both sides, so that no new cell abuts the pins of a routed one. The first ECO's
# router stopped three times on flop pins without an access point (DRT-1231).
proc legalize_new_cells {cells_before} {
    set block [ord::get_db_block]
    lassign [snapshot 0] cells_repaired
    dict for {name place} $cells_repaired {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $place} {
            set inst [$block findInst $name]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

# Nets whose pins changed or moved between two snapshots
proc changed_nets {cells_before nets_before cells_after nets_after} {
    set touched {}
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
            continue
        }
        foreach pin $pins {
            set cell [lindex [split $pin /] 0]
            if {![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [dict get $cells_after $cell]} {
                dict set touched $name 1
                break
            }
        }
    }
    return $touched
}

# Clear the wires of a net so the router draws it again
proc clear_wires {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Route the named nets globally around the kept wires
# The global router routes only the nets without wires and counts the kept wires as used tracks, so the
# layer adjustment is dropped unless the caller gives one. With the route stage's 0.25 it was still
# iterating after two minutes (run eco_7).
proc route_changed {stage names {adjustment 0}} {
    global build_dir
    clear_wires $names
    set congestion_report $build_dir/${stage}_congestion.rpt
    set overflow [route_globally $congestion_report $adjustment]
    if {$overflow} {
        error "$stage: global routing overflows in $overflow places, see $congestion_report"
    }
    puts "$stage: global routing has no overflow"
}

# Route in detail, clearing the nets of any pin that the router finds no access to
# A routed block can stop the router with DRT-1231 on nets that the ECO never touched. The pins are read
# from the stage's log, since the Tcl error holds only the message's code.
proc route_in_detail {stage drc_report passes} {
    global build_dir route_threads
    set block [ord::get_db_block]
    set_thread_count $route_threads
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $passes} message]} {
            break
        }
        if {$attempt > 4 || ![string match *DRT-1231* $message]} {
            error $message
        }
        set log [open $build_dir/logs/$stage.log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
        close $log
        set blocked {}
        foreach {- pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend blocked [[$iterm getNet] getName]
            }
        }
        set blocked [lsort -unique $blocked]
        if {![llength $blocked]} {
            error "$stage: DRT-1231 named no pin on a net that could be cleared"
        }
        puts "$stage: clearing [llength $blocked] nets behind DRT-1231 and routing again"
        clear_wires $blocked
    }
}

# Markers that the detailed router left
proc report_markers {stage drc_report} {
    set source [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $source]]
    close $source
    puts "$stage: $markers routing markers left by the detailed router"
}

# Write the database, then extract its wires and time them
# The database is written first, since extraction drops the router's patches.
proc write_extracted {name} {
    global build_dir platform_dir corner_names
    write_db $build_dir/$name.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    foreach corner $corner_names {
        read_spef -corner $corner $build_dir/$name.spef
    }
}

# Worst setup and hold slack before and now
proc slack_change {setup_before hold_before} {
    format "setup WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps" \
        [sta::time_sta_ui $setup_before] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui $hold_before] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
