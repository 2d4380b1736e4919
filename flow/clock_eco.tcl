# Port-register clock ECO on the routed database
# A port register that the routed tree clocks more than the flow's port-skew limit after the mean of all
# registers at the slow corner takes its clock one buffer higher. Behind a clock gate the gate moves, since
# the register must keep its gated clock. In run signoff_15 the header slots of the crossbar response
# buffer came 46.3 ps after the mean on four gates under one leaf buffer, against sign-off's 44.4 ps.
# Only the clock nets that change are routed again, and every other wire stays.

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/eco_steps.tcl
set_thread_count $thread_count
read_routed 10_eco
set block [ord::get_db_block]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set skew_before [report_port_skew $port_skew_limit]

# Find the late port registers and what clocks them
set ports {}
foreach name [port_registers] {
    dict set ports [string map {\\ ""} $name] 1
}
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set mean [register_mean $latencies slow]
set moves {}
set late 0
dict for {pin corners} $latencies {
    set name [sta::get_full_name $pin]
    if {![dict exists $ports [lindex [split $name /] 0]]} continue
    if {([dict get $corners slow] - $mean) * 1e12 <= $port_skew_limit} continue
    incr late
    set iterm [sta::sta_to_db_pin [lindex [get_pins $name] 0]]
    set driver [net_driver_inst [$iterm getNet]]
    if {$driver eq "NULL"} {
        error "clock_eco: no driver on the clock of $name"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
        set load [$driver findITerm CLK]
    } elseif {[string match BUF* $master]} {
        set load $iterm
    } else {
        error "clock_eco: $name is clocked by $master, which the ECO cannot move"
    }
    set parent [net_driver_inst [$load getNet]]
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
        error "clock_eco: the clock of $name has no buffer above it to move to"
    }
    dict set moves [[$load getInst] getName]/[[$load getMTerm] getName] [list $load $parent]
}
puts "clock_eco: $late port registers over $port_skew_limit ps after the mean at the slow corner, [dict size $moves] clock pins to move"
set clock_eco_drc $build_dir/clock_eco_drc.rpt
file delete $clock_eco_drc
if {![dict size $moves]} {
    puts "clock_eco: the database goes on unchanged"
    pass_on 10_eco 11_clock_eco
}

# Move each clock pin up one buffer
set touched {}
set emptied {}
dict for {name entry} $moves {
    lassign $entry load parent
    set from [$load getNet]
    set to [[$parent findITerm A] getNet]
    puts "clock_eco: $name from [$from getName] to [$to getName]"
    dict set touched [$from getName] 1
    dict set touched [$to getName] 1
    $load disconnect
    $load connect $to
    dict set emptied [$parent getName] 1
}
set removed 0
foreach name [dict keys $emptied] {
    set parent [$block findInst $name]
    set net [[$parent findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbInst_destroy $parent
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "clock_eco: [dict size $touched] clock nets changed, $removed buffers left driving nothing removed"

# Route the changed nets again around the kept wires
route_changed clock_eco [dict keys $touched]
route_in_detail clock_eco $clock_eco_drc 20
report_markers clock_eco $clock_eco_drc

# Report the result on freshly extracted wires
write_extracted 11_clock_eco
set skew_after [report_port_skew $port_skew_limit]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
puts [format "clock_eco: %s, port skew %.1f to %.1f ps" [slack_change $setup_before $hold_before] $skew_before $skew_after]
