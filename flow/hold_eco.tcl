# Hold ECO after the clock ECO
# The clock ECO clocks some registers earlier, and paths between them and the rest lose or gain hold. In
# run signoff_16 it left four scan hops into the response buffer's header slots short by up to 3.5 ps at
# FF. This stage repairs every endpoint under the margin on the extracted wires, legalizes only the new
# cells and routes only the nets that changed.

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $thread_count
read_db $build_dir/11_clock_eco.odb
read_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
foreach corner $corner_names {
    read_spef -corner $corner $build_dir/11_clock_eco.spef
}
set ::clock_tree_built 1
read_constraints

# Hold margin in ps
# In run signoff_16 the first ECO ended at +5.6 ps, so a margin of 5 ps touched only the endpoints that the
# clock ECO lowered.
set hold_eco_margin 5
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set hold_eco_drc $build_dir/hold_eco_drc.rpt
file delete $hold_eco_drc
if {$hold_before * 1e12 >= $hold_eco_margin} {
    puts [format "hold_eco: hold WNS %.1f ps is within the margin, the database goes on unchanged" [sta::time_sta_ui $hold_before]]
    file copy -force $build_dir/11_clock_eco.odb $build_dir/12_hold_eco.odb
    file copy -force $build_dir/11_clock_eco.spef $build_dir/12_hold_eco.spef
    exit
}

# Record every cell's place and every net's pins
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    }
    return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

# Repair hold on the extracted wires
report_checks -path_delay min -group_path_count 10 -format end
repair_hold $hold_eco_margin

# Legalize only the new and resized cells, a site clear on each side
lassign [snapshot] cells_repaired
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

# Find the nets whose pins changed or moved
lassign [snapshot] cells_after nets_after
set touched {}
set added 0
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
        continue
    }
    foreach pin $pins {
        set cell [lindex [split $pin /] 0]
        if {[dict get $cells_before $cell] ne [dict get $cells_after $cell]} {
            dict set touched $name 1
            break
        }
    }
}
puts "hold_eco: $added cells added, [dict size $touched] nets changed"

# Route the changed nets again around the kept wires
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set congestion_report $build_dir/hold_eco_congestion.rpt
set overflow [route_globally $congestion_report 0]
if {$overflow} {
    error "hold_eco: global routing overflows in $overflow places, see $congestion_report"
}
puts "hold_eco: global routing has no overflow"
set_thread_count $route_threads
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $hold_eco_drc -verbose 1 -droute_end_iter 20} message]} {
        break
    }
    if {$attempt > 4 || ![string match *DRT-1231* $message]} {
        error $message
    }
    # Clear the nets of the pins without an access point, named in the stage's log
    set log [open $build_dir/logs/hold_eco.log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    set blocked {}
    foreach {- pin} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
            lappend blocked [$iterm getNet]
        }
    }
    if {![llength $blocked]} {
        error "hold_eco: DRT-1231 named no pin on a net that could be cleared"
    }
    puts "hold_eco: clearing [llength [lsort -unique $blocked]] nets behind DRT-1231 and routing again"
    foreach net [lsort -unique $blocked] {
        odb::dbWire_destroy [$net getWire]
    }
}
set source [open $hold_eco_drc]
set markers [regexp -all -line {^\s*violation type} [read $source]]
close $source
puts "hold_eco: $markers routing markers left by the detailed router"

# Report the result on freshly extracted wires
write_db $build_dir/12_hold_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/12_hold_eco.spef
foreach corner $corner_names {
    read_spef -corner $corner $build_dir/12_hold_eco.spef
}
report_port_skew $port_skew_limit
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
puts [format "hold_eco: setup WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps" \
    [sta::time_sta_ui $setup_before] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui $hold_before] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
