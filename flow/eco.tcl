# Timing ECO on the routed database

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $thread_count
read_db $build_dir/9_route.odb
read_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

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
lassign [snapshot] cells_before nets_before

# Time the routed wires
# The routing stage extracted them after writing its database, since extraction drops the router's patches.
# One extraction serves both corners, because the kit has a single set of rules.
foreach corner $corner_names {
    read_spef -corner $corner $build_dir/9_route.spef
}

# Read the constraints on the extracted wires
# The port budgets count from the register nearest the mean clock arrival, picked when the SDC is read.
# Read before the extraction, the SDC picked that register on a clock without wires, whose clock came
# 8.8 ps later at FF than the register that sign-off picks, and the ECO passed port hold misses of up to
# 3.6 ps at FF (run eco_11).
set ::clock_tree_built 1
read_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Nets over the slew limit on the routed wires
proc slew_violators {report} {
    report_check_types -max_slew -violators > $report
    set nets {}
    set source [open $report]
    foreach line [split [read $source] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            set object [get_pins -quiet $pin_name]
            if {$object eq ""} {
                set object [get_ports -quiet $pin_name]
            }
            set net [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
            if {$net eq ""} {
                error "eco: no net on slew violator $pin_name"
            }
            dict set nets [get_full_name $net] 1
        } elseif {[string match *VIOLATED* $line]} {
            error "eco: unparsed line in $report: $line"
        }
    }
    close $source
    return $nets
}
set slew_before [slew_violators $build_dir/eco_slew_before.rpt]

# Stop here when nothing is left to fix
set eco_drc $build_dir/eco_drc.rpt
file delete $eco_drc
if {$setup_before >= 0 && $hold_before >= 0 && ![dict size $slew_before]} {
    puts "eco: no setup, hold or slew violations, the routed database goes on unchanged"
    file copy -force $build_dir/9_route.odb $build_dir/10_eco.odb
    exit
}

# Repair on the extracted wires
# Repair slew, then setup, then hold, then the slew of the nets that the hold buffers load
# Slew is repaired with the tree stage's margin. Without it the repair found 260 nets over the limit, and
# after the full reroute 691 pins were over (runs eco_3 and signoff_3).
# Setup repair runs without an iteration cap. A pass that ends on -max_iterations stops OpenROAD on an
# assertion in the database's journal (commitEco, stack empty), whichever moves are allowed, and a setup
# repair as the session's first repair faults in the global router, so slew comes first (run eco_7).
# Its margin covers part of what the full reroute below costs.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $setup_repair_tns -max_passes $setup_passes
report_worst_slack -max
repair_hold $eco_hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Buffer each routed net that repair left over the slew limit
# Repair judges a net on its own estimate of the wire. It left ltx_data_reg[461]/QN driving 23.5 fF of
# routed wire, and 354 ps of slew reached _066425_/A against 320 ps (run signoff_11). A net that is over
# the limit on the extracted wires both before and after repair, with the same pins, now gets a buffer
# beside its driver that takes the wire and every load. A net that repair changed is left out, since its
# extracted wire no longer stands.
lassign [snapshot] - nets_repaired
set slew_nets {}
foreach name [dict keys [slew_violators $build_dir/eco_slew_after.rpt]] {
    if {![dict exists $slew_before $name] || ![dict exists $nets_repaired $name]
        || [dict get $nets_repaired $name] ne [dict get $nets_before $name]} continue
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        puts "eco: clock net $name breaks the slew limit and is left to the tree"
        continue
    }
    set driver [net_driver_inst $net]
    if {$driver eq "NULL"} {
        error "eco: slew violator net $name has no driving cell"
    }
    set location [$driver getLocation]
    set dbu [$block getDbUnitsPerMicron]
    set index [expr {[dict size $slew_nets] + 1}]
    insert_buffer -net [get_nets $name] -buffer_cell $eco_slew_buffer -buffer_name eco_slew_$index \
        -net_name eco_slew_net_$index \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    dict set slew_nets $name 1
}
puts "eco: [dict size $slew_before] nets over the slew limit on the routed wires, [dict size $slew_nets] still over after repair and buffered"

# Legalize only the new and resized cells
# Each keeps a site clear on both sides, so that no new cell abuts the pins of a routed one. The first ECO's
# router stopped three times on flop pins without an access point (DRT-1231).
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

# Find the nets whose pins changed or moved
lassign [snapshot] cells_after nets_after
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
puts "eco: [dict size $touched] nets changed"

# Clear the wires of a net so the router draws it again
proc clear_wires {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Route again
set congestion_report $build_dir/eco_congestion.rpt
set signal_nets {}
set clock_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
        continue
    }
    lappend signal_nets [$net getName]
}
if {$eco_reroute eq "guides"} {
    # Give only the changed nets new guides
    # The global router routes only the nets without wires and counts the kept wires as used tracks, so
    # the layer adjustment is dropped here. With the route stage's 0.25 it was still iterating after two
    # minutes (run eco_7). Every other net keeps the guide of the route stage.
    puts "eco: routing [dict size $touched] changed nets globally around the kept wires"
    clear_wires [dict keys $touched]
    set overflow [route_globally $congestion_report 0]
    set unguided [llength [lmap name $signal_nets {
        set net [$block findNet $name]
        expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 ? $name : [continue]}
    }]]
    if {$unguided} {
        error "eco: $unguided signal nets have no guide after the global route"
    }
    # Route every signal net in detail on its guide
    # Routing only the changed nets among the kept wires did not converge (runs route_7 and eco_7).
    puts "eco: rerouting [llength $signal_nets] signal nets on their guides, keeping the wires of $clock_nets clock nets"
    clear_wires $signal_nets
} else {
    # Route every signal net again
    # Routing only the changed nets did not converge on the clean route of run route_7. The detailed router
    # still had 12,757 markers after five passes, shorts and end-of-line spacing on M2 to M4 around the new
    # hold buffers. Every signal wire is cleared, and the design is routed globally with the route stage's
    # settings, stopping on overflow, and then in detail.
    # The clock nets keep their wires, since the ECO changes none of them. Rerouted, one branch of the
    # response data's clock came 78 ps later at the fast corner, which undid the hold repair there (run eco_5).
    puts "eco: rerouting [llength $signal_nets] signal nets, keeping the wires of $clock_nets clock nets"
    clear_wires $signal_nets
    set overflow [route_globally $congestion_report]
}
if {$overflow} {
    error "eco: global routing overflows in $overflow places, see $congestion_report"
}
puts "eco: global routing has no overflow"
set_thread_count $route_threads

# Clear the nets of any pin that the router finds no access to, and route again
# A routed block can stop the router with DRT-1231 on nets that the ECO never touched. The passes are
# capped because markers on fixed shapes alone stay through every pass, as in the main route.
set eco_route_passes 20
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $eco_drc -verbose 1 -droute_end_iter $eco_route_passes} message]} {
        break
    }
    if {$attempt > 4 || ![string match *DRT-1231* $message]} {
        error $message
    }
    # Read the pins from the stage's log, since the Tcl error holds only the message's code
    set log [open $build_dir/logs/eco.log]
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
        error "eco: DRT-1231 named no pin on a net that could be cleared"
    }
    puts "eco: clearing [llength $blocked] nets behind DRT-1231 and routing again"
    clear_wires $blocked
}

# Report the result on freshly extracted wires
# The database is written first, since extraction drops the router's patches.
write_db $build_dir/10_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco.spef
foreach corner $corner_names {
    read_spef -corner $corner $build_dir/10_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
puts [format "eco: setup WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps" \
    [sta::time_sta_ui $setup_before] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui $hold_before] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
