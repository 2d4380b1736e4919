# Routing
# ROUTE_STEP selects global routing (the default) or antenna repair and detailed routing.

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $thread_count
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
if {$step ni {global detail}} {
    error "route: unknown step $step"
}

# Write a coarse map of global-route usage, each tile's demand over its capacity in its busier direction
proc write_congestion_map {path tile} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "route: the database holds no global-route usage"
    }
    set dbu [$block getDbUnitsPerMicron]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
            lappend layers $layer
        }
    }
    set sums {}
    for {set column 0} {$column < [llength $xs]} {incr column} {
        set tile_x [expr {int([lindex $xs $column] / $dbu / $tile)}]
        for {set row 0} {$row < [llength $ys]} {incr row} {
            set tile_y [expr {int([lindex $ys $row] / $dbu / $tile)}]
            foreach layer $layers {
                set key $tile_x,$tile_y,[$layer getDirection]
                if {![dict exists $sums $key]} {
                    dict set sums $key {0 0}
                }
                lassign [dict get $sums $key] usage capacity
                dict set sums $key [list [expr {$usage + [$grid getUsage $layer $column $row]}] \
                    [expr {$capacity + [$grid getCapacity $layer $column $row]}]]
            }
        }
    }
    set columns [expr {int([lindex $xs end] / $dbu / $tile) + 1}]
    set rows [expr {int([lindex $ys end] / $dbu / $tile) + 1}]
    set map [open $path w]
    puts $map "Global-route demand over capacity in $tile um tiles, busier direction, north at the top:"
    puts $map ". under 50%, - under 60%, = under 70%, + under 80%, * under 90%, # 90% or more"
    for {set tile_y [expr {$rows - 1}]} {$tile_y >= 0} {incr tile_y -1} {
        set line ""
        for {set tile_x 0} {$tile_x < $columns} {incr tile_x} {
            set ratio 0.0
            foreach direction {HORIZONTAL VERTICAL} {
                set key $tile_x,$tile_y,$direction
                if {[dict exists $sums $key] && [lindex [dict get $sums $key] 1] > 0} {
                    lassign [dict get $sums $key] usage capacity
                    set ratio [expr {max($ratio, double($usage) / $capacity)}]
                }
            }
            append line [lindex {. - = + * #} [expr {$ratio < 0.5 ? 0 : $ratio < 0.6 ? 1 : $ratio < 0.7 ? 2 : $ratio < 0.8 ? 3 : $ratio < 0.9 ? 4 : 5}]]
        }
        puts $map $line
    }
    close $map
}

if {$step eq "global"} {
    read_db $build_dir/7_cts.odb
    read_corners
    set ::clock_tree_built 1
    read_constraints
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

    # Route globally and stop on overflow
    # Congestion is judged from the report before anything else, so a congested placement never reaches the
    # detailed router.
    set congestion_report $build_dir/congestion.rpt
    set overflow [route_globally $congestion_report]
    write_congestion_map $build_dir/congestion_map.txt 10.0
    if {$overflow} {
        write_db $build_dir/8_global_route_congested.odb
        error "route: global routing overflows in $overflow places, see $congestion_report"
    }
    puts "route: global routing has no overflow"

    # Report timing on the routes as estimated
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    # Repair setup on signal capacitance scaled to the extraction
    # On the platform's layer values the 300 worst paths of run route_10 had 82 ps less slack on average after
    # extraction than at global route, and 15 ps less with every signal layer's capacitance 20% higher. The
    # clock wires came out faster than either estimate, so hold is repaired on the platform's values.
    global_route -start_incremental
    scale_signal_layer_capacitance $route_cap_scale
    estimate_parasitics -global_routing
    report_worst_slack -max
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns $route_repair_tns -max_passes $route_setup_passes \
        -max_utilization $repair_max_utilization
    report_worst_slack -max
    report_tns

    # Repair hold on the platform's values
    scale_signal_layer_capacitance 1.0
    estimate_parasitics -global_routing
    repair_hold $hold_margin
    detailed_placement
    check_placement -verbose
    set overflow [route_globally_incremental $congestion_report]
    if {$overflow} {
        write_db $build_dir/8_global_route_congested.odb
        error "route: the repaired design overflows in $overflow places, see $congestion_report"
    }
    puts "route: the repaired design routes globally with no overflow"

    # Report timing at global route
    estimate_parasitics -global_routing
    report_clock_skew -setup
    report_port_skew $port_skew_limit
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_tns -min
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_design_area

    # Report the head select into the response stage
    # The stage data registers sit beside the ltx_data registers, so this path carries the wire across the
    # block in the cycle of the head select (specification, section Response path).
    set head_pointers [get_cells response_path.g_lane*.lane_pointer_reg*]
    set stage_registers [get_cells response_path.stage_data_reg*]
    if {![llength $head_pointers] || ![llength $stage_registers]} {
        error "route: no lane pointer or response stage register to report"
    }
    report_checks -path_delay max -from $head_pointers -to $stage_registers -group_path_count 5 -format end
    report_checks -path_delay max -from $head_pointers -to $stage_registers -fields {cap slew}

    # Report setup on the scaled estimate
    scale_signal_layer_capacitance $route_cap_scale
    estimate_parasitics -global_routing
    puts "route: setup on signal capacitance scaled by $route_cap_scale"
    report_worst_slack -max
    report_tns
    write_db $build_dir/8_global_route.odb
} else {
    read_db $build_dir/8_global_route.odb
    set_thread_count $route_threads
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

    # Check antennas
    # The technology LEF has no antenna rules and the kit no diode, so there is nothing to repair, and any
    # finding stops the run.
    if {[check_antennas]} {
        error "route: antenna violations before detailed routing"
    }

    # Route in detail
    # The router stops after 20 passes. On the frozen outline the markers fell to 105 by the 18th pass, all of
    # them on fixed shapes alone ("Rect Only"), which no later pass can move, and each pass took 3 to 6 minutes.
    detailed_route -output_drc $build_dir/route_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 20
    if {[check_antennas]} {
        error "route: antenna violations after detailed routing"
    }
    write_db $build_dir/9_route.odb

    # Extract the routed wires for the ECO
    # This comes after the database is written, since extraction drops the router's patches.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/9_route.spef
}
