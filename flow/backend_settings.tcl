# Back-end settings for greywacke_psp

# Corners
# Hold is repaired and judged at the fast corner as well. The memories have a typical view only, so the
# same view serves both corners and the constraints derate it by 10%.
set corner_names {slow fast}
set fast_libs {}
foreach vt $vt_names {
    lappend fast_libs \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}

# Read both corners into one session
# The hand-off views and final figures use one corner a session instead (see flow/views.tcl). A typical
# corner, on the TT views of the slow libraries, serves the clock ECO's slew check, which sign-off makes
# at TT.
proc read_corners {{corners {slow fast}}} {
    global slow_libs fast_libs macro_libs platform_dir dont_use_cells
    define_corners {*}$corners
    foreach corner $corners {
        set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
        if {$corner eq "typical"} {
            set libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
        }
        foreach lib [concat $libs $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
    source flow/wire_rc.tcl
    set_dont_use $dont_use_cells
}

# Read the flow constraints for one mode
# Without a mode the constraints leave scan_en and test_mode free, so shift paths are repaired too.
proc read_constraints {{mode ""}} {
    if {$mode eq ""} {
        unset -nocomplain ::SIGNOFF_MODE
    } else {
        set ::SIGNOFF_MODE $mode
    }
    read_sdc constraints/greywacke_psp.sdc
}

# Scan chains
set chain_count 32
set scan_max_hop 40.0
set scan_hop_target 37.0
# Farthest that a synchronizer's two stages may stand apart before the first moves, in um
set sync_pair_distance 10.0
# Extra um that the chain order counts for a change of clock branch, which costs a lockup latch
set scan_branch_penalties {30 20 40 25 35 15 50 60}
set lockup_cell DLLx1_ASAP7_75t_L
set chain_file flow/scan_chains.csv

# Clock tree
# Clock wires are estimated on M5 (19 ohm/um) rather than the platform's average of 51 ohm/um.
set clock_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set trunk_ndr clock_trunk
set trunk_ndr_layers M4:M7
# Gate clusters with their lockup latches
# An ICGx3 that drove 20 registers and up to 14 lockups over as much as 90 um gave 176.8 ps of clock slew at
# TT against 60 ps (run signoff_6). Over that run's 1,096 gate nets, the slew at TT was about 1.55 ps per
# clock pin plus 0.77 ps per um of width plus height, within 5 ps. An ICGx5 has the same clock pin and about
# 0.65 of that slew. Every gate becomes an ICGx5, and its cluster is split until each part is within the
# budget.
set gate_cell ICGx5_ASAP7_75t_L
set gate_cluster_size 32
set gate_fits {gate_slew_fits 1.0 0.5 40.0}
# Most loads on a net that takes a gate moved up one buffer, the most that the tree builder gives such a net
set gate_move_fanout 16
set memory_clock_pins {clk rclk wclk}
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set port_skew_limit 30.0
set port_skew_target 20.0
# Most buffers that the tree stage puts at the root of the TAP tree
set tap_skew_buffers 8
# Lead of the TAP registers on the mean at SS when the tree stage sets the TAP clock mux, in ps
set tap_mux_lead 90.0
# A BUFx4 drove its registers with up to 120 ps of slew at the slow corner on routed wires (run signoff_3)
set port_skew_buffer BUFx8_ASAP7_75t_L
set latch_clock_buffer BUFx8_ASAP7_75t_L
# A BUFx2 adds about two thirds at the fast corner of what it adds at the slow one
set fast_share 0.65
# Lead of the memory clocks over the mean register clock at the fast corner, in ps
set memory_clock_lead 30.0

# Timing repair
# Setup repair after the tree is held to one pass over the worst 5% of the failing endpoints and 100
# moves. The placed design misses by over 400 ps on its decode logic, which only the RTL can recover, and
# a repair of the worst fifth ran 300 moves in eight minutes to gain 2 ps.
set setup_margin 0
set setup_repair_tns 5
set setup_passes 1
set setup_iterations 100
set hold_margin 6
set eco_setup_margin 20
# The ECO's full reroute moved one repaired hold endpoint by 8.1 ps, to -2.1 ps at FF (run signoff_11)
set eco_hold_margin 10
# The ECO routes every signal net again in detail, with new guides for the changed nets only (guides) or for
# every net (full). On one route, guides ended setup at +20.8 ps and full at +7.3 ps (runs eco_11 and eco_10).
set eco_reroute guides
# Hold repair
# Repair takes the buffer with the most delay for its area. Among the plain buffers that is a BUFx2, about 12
# ps at FF, and a port input that needs 30 ps took five of them in release 1.2. The RVT delay cells give up
# to 41 ps at FF (HB4xp67) for 1.4 times a BUFx2's area, so repair runs on them first. A second repair with
# the plain buffers takes the endpoints whose setup cannot carry a delay cell.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {margin} {
    global hold_cells dont_use_cells repair_max_utilization
    set buffers [get_lib_cells -quiet */BUF*]
    set_dont_use $buffers
    unset_dont_use [get_lib_cells -quiet [lmap cell $hold_cells {string cat */ $cell}]]
    repair_timing -hold -hold_margin $margin -max_utilization $repair_max_utilization
    unset_dont_use $buffers
    set_dont_use $dont_use_cells
    repair_timing -hold -hold_margin $margin -max_utilization $repair_max_utilization
}
# Slew and load are repaired with a margin, since the routed wires come out longer than the estimate
set slew_margin 20
set cap_margin 10
# Buffer for a routed net that still breaks the slew limit after repair
set eco_slew_buffer BUFx4_ASAP7_75t_L
set repair_max_utilization 75

# Routing
# Detailed routing, the longest stage, runs on twelve cores
set route_threads 12
set layer_adjustment 0.25
# Signal layers' resistance in kohm/um and capacitance in fF/um, read from the platform's layer values
proc platform_signal_layer_rc {} {
    global platform_dir signal_layers
    set source [open $platform_dir/setRC.tcl]
    set text [read $source]
    close $source
    lassign [lmap layer $signal_layers {string range $layer 1 end}] lowest highest
    set values {}
    for {set level $lowest} {$level <= $highest} {incr level} {
        if {![regexp -line "^set_layer_rc -layer M$level -resistance (\\S+) -capacitance (\\S+)\\s*\$" $text - \
                resistance capacitance]} {
            error "backend_settings: the platform's layer values have no line for M$level"
        }
        lappend values [list M$level $resistance $capacitance]
    }
    return $values
}
set signal_layer_rc [platform_signal_layer_rc]
set route_cap_scale 1.2
set route_setup_margin 10
set route_repair_tns 20
set route_setup_passes 3

# Fill with plain fillers only, since decaps placed after routing can break spacing to the wires. Each Vt
# needs its own, so that a gap takes the implant of its neighbors.
set fill_cells [concat {*}[lmap tag $vt_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]

# Hand-off
set views_dir $build_dir/views
set gds_files [lmap tag $vt_tags {string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds}]
set layer_map $platform_dir/KLayout/asap7.lyt

# Registers on the port paths
# The south ports, the chain heads, the scan-out latches and the TAP registers on tms, tdi, tdo and tdo_en.
# Each is found from its port through buffers and logic, to the first register on the way in or the last on
# the way out. The depth allows for the hold buffers that repair puts on these paths. Capture mode times
# scan_in, so the first register of each chain holds the port budget there, and in run signoff_13 the chains
# that begin on ungated registers came 51.8 ps ahead of the mean at the slow corner. Capture also times the
# TAP pins on core_clk against the mean, so sign-off counts their 23 registers as port registers.
proc port_registers {{pattern {^(lrx_|ltx_|bis_|bir_|xrq_|xrs_|scan_in|scan_out|tms$|tdi$|tdo)}}} {
    set block [ord::get_db_block]
    set found {}
    set seen {}
    foreach bterm [$block getBTerms] {
        if {![regexp $pattern [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        set inward [expr {[$bterm getIoType] eq "INPUT"}]
        for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL" || [dict exists $seen $inward,$net]} continue
                dict set seen $inward,$net 1
                foreach iterm [$net getITerms] {
                    if {$inward != [$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock]} continue
                    if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
                        if {![string match ICG* [$master getName]]} {
                            dict set found [$inst getName] 1
                        }
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other isInputSignal] != $inward && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict keys $found]
}

# Driver of a net
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Mean clock arrival of every register at one corner, in seconds
proc register_mean {latencies corner} {
    set times [lmap {pin corners} $latencies {dict get $corners $corner}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The net that the test clock mux drives, and the registers and latches below it by name
# The walk starts at the tck port, passes its tree's buffers to the mux, and then follows the buffers below.
proc tap_clock_tree {} {
    set block [ord::get_db_block]
    set net [[$block findBTerm tck] getNet]
    set root NULL
    for {set depth 0} {$depth < 20 && $root eq "NULL"} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set next [$output getNet]
            } else {
                set root [$output getNet]
            }
            break
        }
        if {$root eq "NULL"} {
            if {$next eq "NULL"} break
            set net $next
        }
    }
    if {$root eq "NULL"} {
        error "tap_clock_tree: no test clock mux found below tck"
    }
    set registers {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
                dict set registers [string map {\\ ""} [$inst getName]] 1
            } elseif {[regexp {^(BUF|INV)} $master]} {
                lappend nets [[lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0] getNet]
            }
        }
    }
    if {![dict size $registers]} {
        error "tap_clock_tree: no register below [$root getName]"
    }
    return [list $root $registers]
}

# Put a buffer at the root of the TAP tree, beside the mux, and return the clock net below it
proc delay_tap_tree {root name} {
    global port_skew_buffer
    set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set place [[net_driver_inst $root] getLocation]
    insert_buffer -buffer_cell $port_skew_buffer -net [string map {\\ ""} [$root getName]] \
        -load_pins [get_pins [lmap iterm $loads {string cat [string map {\\ ""} [[$iterm getInst] getName]] / \
            [[$iterm getMTerm] getName]}]] -buffer_name $name -net_name $name
    set below [[lindex $loads 0] getNet]
    set buffer [net_driver_inst $below]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    $below setSigType CLOCK
    return $below
}

# Balance the port registers against the mean of all registers
# A port register clocked more than the target after the mean at the slow corner, from a net that a clock
# buffer drives, first takes its clock from that buffer's input instead. The scan-out latches along the
# west edge sit at the far ends of long leaves, and registers behind stacked balancing buffers came up to
# 100 ps late on the global-route estimate. A buffer left driving nothing is removed.
# Then a port register clocked more than the target ahead of the mean at the slow corner, or more than the
# target's fast share ahead at the fast corner, gets a clock buffer of its own on its leaf net, placed
# among its registers, which delays it toward the mean. Two more rounds stack another buffer where one
# was not enough.
proc balance_port_registers {tag} {
    global port_skew_target port_skew_buffer fast_share latch_clock_buffer tap_skew_buffers
    set block [ord::get_db_block]
    set ports {}
    foreach name [port_registers] {
        dict set ports [string map {\\ ""} $name] 1
    }

    # Move late registers up
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set mean [register_mean $latencies slow]
    set moved 0
    set emptied {}
    dict for {pin corners} $latencies {
        set name [sta::get_full_name $pin]
        if {![dict exists $ports [lindex [split $name /] 0]]} continue
        if {([dict get $corners slow] - $mean) * 1e12 <= $port_skew_target} continue
        set iterm [sta::sta_to_db_pin [lindex [get_pins $name] 0]]
        set driver [net_driver_inst [$iterm getNet]]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        $iterm disconnect
        $iterm connect [[$driver findITerm A] getNet]
        dict set emptied [$driver getName] 1
        incr moved
    }
    set removed 0
    foreach name [dict keys $emptied] {
        set driver [$block findInst $name]
        set net [[$driver findITerm Y] getNet]
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
        }
    }
    estimate_parasitics -placement
    puts "$tag: moved $moved late port registers up the tree and removed $removed buffers left driving nothing"

    # Drive the scan-out latches on a trunk net from a buffer among them
    # Hung on a net that also feeds leaf buffers, the latches at the west edge saw up to 201 ps of clock
    # slew at the typical corner on routed wires (run signoff_3).
    set trunk_latches {}
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_*_out [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                dict lappend trunk_latches [$net getName] [$inst getName]
                break
            }
        }
    }
    set index 0
    dict for {net names} $trunk_latches {
        insert_buffer -buffer_cell $latch_clock_buffer -net [string map {\\ ""} $net] \
            -load_pins [get_pins [lmap name $names {string cat $name /CLK}]] \
            -buffer_name ${tag}_latch_clock_$index -net_name ${tag}_latch_clock_$index
        set x 0
        set y 0
        foreach name $names {
            lassign [[$block findInst $name] getLocation] latch_x latch_y
            incr x $latch_x
            incr y $latch_y
        }
        set buffer [net_driver_inst [[[$block findInst [lindex $names 0]] findITerm CLK] getNet]]
        $buffer setLocation [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    if {$index} {
        estimate_parasitics -placement
    }
    puts "$tag: drove the scan-out latches on $index trunk nets from a buffer among them"

    # Delay the TAP registers together
    # Their pins count from their own mean in func, and a leaf buffer on the TAP port registers alone put
    # them 75 ps after the other TAP registers at SS and failed hold from tms (run cts_46). A buffer at the
    # root of the TAP tree delays them all, one at a time while the earliest TAP port register is early at
    # either corner and the latest is not late at SS. Three rounds left them 75 ps early at FF (run cts_48).
    lassign [tap_clock_tree] tap_root tap_registers
    for {set step 1} {$step <= $tap_skew_buffers} {incr step} {
        set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
        set mean [register_mean $latencies slow]
        set fast_mean [register_mean $latencies fast]
        set lead 0.0
        set fast_lead 0.0
        set lag -1e9
        dict for {pin corners} $latencies {
            set cell [lindex [split [sta::get_full_name $pin] /] 0]
            if {![dict exists $ports $cell] || ![dict exists $tap_registers $cell]} continue
            set lead [expr {max($lead, ($mean - [dict get $corners slow]) * 1e12)}]
            set fast_lead [expr {max($fast_lead, ($fast_mean - [dict get $corners fast]) * 1e12)}]
            set lag [expr {max($lag, ([dict get $corners slow] - $mean) * 1e12)}]
        }
        puts [format "%s: TAP port registers lead the mean by up to %.1f ps at SS and %.1f ps at FF" $tag $lead $fast_lead]
        if {($lead <= $port_skew_target && $fast_lead <= $port_skew_target * $fast_share) || $lag > 0.0} break
        set tap_root [delay_tap_tree $tap_root ${tag}_tap_skew_$step]
        estimate_parasitics -placement
    }
    puts "$tag: delayed the [dict size $tap_registers] TAP registers by [expr {$step - 1}] buffers at the root of their tree"

    # Delay early registers
    for {set round 1} {$round <= 3} {incr round} {
        set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
        set mean [register_mean $latencies slow]
        set fast_mean [register_mean $latencies fast]
        set early {}
        dict for {pin corners} $latencies {
            set name [sta::get_full_name $pin]
            set cell [lindex [split $name /] 0]
            if {![dict exists $ports $cell] || [dict exists $tap_registers $cell]} continue
            if {($mean - [dict get $corners slow]) * 1e12 > $port_skew_target
                || ($fast_mean - [dict get $corners fast]) * 1e12 > $port_skew_target * $fast_share} {
                dict lappend early [get_full_name [get_nets -of_objects [get_pins $name]]] $name
            }
        }
        if {![dict size $early]} break
        puts "$tag: round $round delays [llength [concat {*}[dict values $early]]] early port registers on [dict size $early] leaf nets"
        set index 0
        dict for {net pins} $early {
            insert_buffer -buffer_cell $port_skew_buffer -net $net -load_pins [get_pins $pins] \
                -buffer_name ${tag}_port_skew_${round}_$index -net_name ${tag}_port_skew_${round}_$index

            # Place it among its registers
            # Left beside the leaf buffer, it drove a long wire that the placement estimate missed, and on
            # routed wires its registers came up to 140 ps late.
            set x 0
            set y 0
            foreach pin $pins {
                set iterm [sta::sta_to_db_pin [lindex [get_pins $pin] 0]]
                lassign [[$iterm getInst] getLocation] pin_x pin_y
                incr x $pin_x
                incr y $pin_y
            }
            set buffer [net_driver_inst [$iterm getNet]]
            $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
            $buffer setPlacementStatus PLACED
            incr index
        }
        estimate_parasitics -placement
    }
}

# Route globally and count the overflow in the congestion report
proc route_globally {congestion_report {adjustment ""}} {
    global signal_layers layer_adjustment
    if {$adjustment eq ""} {
        set adjustment $layer_adjustment
    }
    set_global_routing_layer_adjustment [join $signal_layers -] $adjustment
    file delete $congestion_report
    global_route -congestion_iterations 100 -congestion_report_file $congestion_report -allow_congestion -verbose
    return [count_overflow $congestion_report]
}

# Route the changed nets after an incremental start
proc route_globally_incremental {congestion_report} {
    file delete $congestion_report
    global_route -end_incremental -congestion_report_file $congestion_report
    return [count_overflow $congestion_report]
}

proc count_overflow {congestion_report} {
    if {![file exists $congestion_report]} {
        return 0
    }
    set report [open $congestion_report]
    set overflow [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    return $overflow
}

# Scale every signal layer's capacitance from the platform's values
proc scale_signal_layer_capacitance {scale} {
    global signal_layer_rc
    foreach layer $signal_layer_rc {
        lassign $layer name resistance capacitance
        set_layer_rc -layer $name -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
}

# Report the spread of clock arrival at the port registers, against their mean and the mean of every register
proc report_port_skew {limit} {
    set ports {}
    foreach name [port_registers] {
        dict set ports [string map {\\ ""} $name] 1
    }
    set all [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set everyone {}
    set on_ports {}
    dict for {pin corners} $all {
        dict for {corner seconds} $corners {
            dict lappend everyone $corner [expr {$seconds * 1e12}]
        }
        if {[dict exists $ports [lindex [split [sta::get_full_name $pin] /] 0]]} {
            dict for {corner seconds} $corners {
                dict lappend on_ports $corner [list [expr {$seconds * 1e12}] [sta::get_full_name $pin]]
            }
        }
    }
    set worst 0.0
    dict for {corner times} $on_ports {
        set values [lmap entry $times {lindex $entry 0}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set overall [expr {[tcl::mathop::+ {*}[dict get $everyone $corner]] / [llength [dict get $everyone $corner]]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set spread [expr {max($high - $mean, $mean - $low, $high - $overall, $overall - $low)}]
        set worst [expr {max($worst, $spread)}]
        puts [format "port skew: %s: %d port registers, arrival %.1f to %.1f ps, mean %.1f ps, all registers %.1f ps, worst %.1f ps" \
            $corner [llength $values] $low $high $mean $overall $spread]
    }
    if {$worst > $limit} {
        puts [format "port skew: %.1f ps exceeds the %.0f ps limit" $worst $limit]
    }
    return $worst
}

# Count the hold violations by the kind of pin that they end on
proc report_hold_classes {} {
    set classes {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        set slack [expr {[$path_end slack] * 1e12}]
        set port [get_name [$pin port]]
        if {[$pin is_top_level_port]} {
            set class port
        } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            set class memory
        } elseif {$port in {SI}} {
            set class scan_in
        } elseif {[string match *lockup* [get_name [$pin instance]]]} {
            set class lockup
        } elseif {$port in {D}} {
            set class data
        } else {
            set class $port
        }
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 0.0]
        }
        lassign [dict get $classes $class] count worst
        dict set classes $class [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
    }
    dict for {class figures} $classes {
        puts [format "hold classes: %-10s %6d endpoints, worst %.1f ps" $class {*}$figures]
    }
}
