# Timing ECO on the routed database

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/eco_steps.tcl
set_thread_count $thread_count

# Time the routed wires
# The routing stage extracted them after writing its database, since extraction drops the router's patches.
read_routed 9_route
set block [ord::get_db_block]
lassign [snapshot] cells_before nets_before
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
    pass_on 9_route 10_eco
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
legalize_new_cells $cells_before

# Find the nets whose pins changed or moved
lassign [snapshot] cells_after nets_after
set touched [changed_nets $cells_before $nets_before $cells_after $nets_after]
puts "eco: [dict size $touched] nets changed"

# Route again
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
    # Every other net keeps the guide of the route stage.
    puts "eco: routing [dict size $touched] changed nets globally around the kept wires"
    route_changed eco [dict keys $touched]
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
    route_changed eco $signal_nets ""
}

# Route in detail
# The passes are capped because markers on fixed shapes alone stay through every pass, as in the main route.
set eco_route_passes 20
route_in_detail eco $eco_drc $eco_route_passes

# Report the result on freshly extracted wires
write_extracted 10_eco
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
puts "eco: [slack_change $setup_before $hold_before]"
