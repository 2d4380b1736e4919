# Port-register clock ECO on the routed database
# A port register that the routed tree clocks more than the flow's port-skew limit after the mean of all
# registers at the slow corner takes its clock one buffer higher. Behind a clock gate the gate moves, since
# the register must keep its gated clock. In run signoff_15 the header slots of the crossbar response
# buffer came 46.3 ps after the mean on four gates under one leaf buffer, against sign-off's 44.4 ps.
# Only the clock nets that change are routed again, and every other wire stays.

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $thread_count
read_db $build_dir/10_eco.odb
read_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
foreach corner $corner_names {
    read_spef -corner $corner $build_dir/10_eco.spef
}
set ::clock_tree_built 1
read_constraints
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
# The global router routes only the nets without wires and counts the kept wires as used tracks, so the
# layer adjustment is dropped, as in the ECO stage.
proc clear_wires {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
clear_wires [dict keys $touched]
set congestion_report $build_dir/clock_eco_congestion.rpt
set overflow [route_globally $congestion_report 0]
if {$overflow} {
    error "clock_eco: global routing overflows in $overflow places, see $congestion_report"
}
puts "clock_eco: global routing has no overflow"
set_thread_count $route_threads

# Route in detail, clearing the nets of any pin without an access point
set clock_eco_drc $build_dir/clock_eco_drc.rpt
file delete $clock_eco_drc
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $clock_eco_drc -verbose 1 -droute_end_iter 20} message]} {
        break
    }
    if {$attempt > 4 || ![string match *DRT-1231* $message]} {
        error $message
    }
    set log [open $build_dir/logs/clock_eco.log]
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
        error "clock_eco: DRT-1231 named no pin on a net that could be cleared"
    }
    puts "clock_eco: clearing [llength $blocked] nets behind DRT-1231 and routing again"
    clear_wires $blocked
}
set source [open $clock_eco_drc]
set markers [regexp -all -line {^\s*violation type} [read $source]]
close $source
puts "clock_eco: $markers routing markers left by the detailed router"

# Report the result on freshly extracted wires
write_db $build_dir/11_clock_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/11_clock_eco.spef
foreach corner $corner_names {
    read_spef -corner $corner $build_dir/11_clock_eco.spef
}
set skew_after [report_port_skew $port_skew_limit]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
puts [format "clock_eco: setup WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps, port skew %.1f to %.1f ps" \
    [sta::time_sta_ui $setup_before] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui $hold_before] [sta::time_sta_ui [sta::worst_slack_cmd min]] $skew_before $skew_after]
