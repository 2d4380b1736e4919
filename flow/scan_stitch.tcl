# Scan chain stitching

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/floorplan_settings.tcl
set_thread_count $thread_count
read_db $build_dir/5_detail_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the driver of a net, an instance pin or a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc is_repeater {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

# Name the clock branch of a clock pin
# The branch is the clock gate, the port or the clock mux that drives the pin, seen through any buffers.
# The chains are ordered by gate, so a copy made at placement is named by its gate. The tree stage gives
# each run of a chain on one gate a copy of its own (flow/clock_gates.tcl).
proc clock_branch {iterm} {
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} {
            error "scan: [[$iterm getInst] getName] has no clock"
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "scan: clock net [$net getName] has no driver"
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![is_repeater $master]} {
            if {[string match ICG* [$master getName]]} {
                regsub {_copy_[0-9]+$} [$inst getName] {} gate
                dict set ::gate_branches $gate 1
                return $gate
            }
            return [[$driver getNet] getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Find the second stage that a synchronizer's first stage feeds, through buffers and inverters
proc second_stage {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "D"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} $name]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    error "scan: synchronizer stage [$flop getName] feeds no second stage"
}

# List the scan flops with their place and clock branch
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "scan: the database holds no scan flops"
}

# Keep each synchronizer's first stage beside its second
# The chain takes the two stages as one step, so stages that placement left far apart make a long hop.
# The first stage's input comes from another clock domain under a one-period bound, so it loses nothing by
# moving, and a short wire between the stages helps their settling time.
set moved 0
foreach flop $flops {
    if {![string match *stage1_reg [$flop getName]]} continue
    set second [second_stage $flop]
    lassign [$flop getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    if {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu) > $sync_pair_distance} {
        $flop setLocation $x2 $y2
        $flop setPlacementStatus PLACED
        incr moved
    }
}
if {$moved} {
    detailed_placement
    puts "scan: moved $moved synchronizer first stages beside their second stages"
}

set flop_table $build_dir/scan_flops.tsv
set gate_branches {}
set table [open $flop_table w]
puts $table "name\tx\ty\tbranch\tgated\tfollower"
set synchronizers 0
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set follower -
    if {[string match *stage1_reg [$flop getName]]} {
        set follower [[second_stage $flop] getName]
        incr synchronizers
    }
    set branch [clock_branch [$flop findITerm CLK]]
    set gated [dict exists $gate_branches $branch]
    puts $table [format "%s\t%.3f\t%.3f\t%s\t%d\t%s" [$flop getName] $x $y $branch $gated $follower]
}
close $table
puts "scan: [llength $flops] scan flops, $synchronizers synchronizer first stages kept ahead of their second stage"

# List where no lockup latch can stand
# The legalizer moves a latch off a memory, with its halo, or a hard blockage to the nearest free row.
set blocked_table $build_dir/scan_blocked.tsv
set table [open $blocked_table w]
puts $table "kind\tx0\ty0\tx1\ty1"
set core [$block getCoreArea]
puts $table [format "core\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $table [format "memory\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / double($dbu) - $macro_halo}] \
        [expr {[$box yMin] / double($dbu) - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}] \
        [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100} continue
    set box [$blockage getBBox]
    puts $table [format "blockage\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $table

# Order the chains
# A run on one gate is cut by a lockup latch where it outgrows one copy of the gate. The cut leaves 2 ps of
# the copy's slew budget for the legalization of the latches.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
lassign $gate_fits - per_pin per_um slew_budget
set spot_table $build_dir/scan_lockup_spots.tsv
puts [exec $python scripts/write_chain_def $flop_table $chain_file --chains $chain_count \
    --max-hop $scan_max_hop --target $scan_hop_target --penalties [join $scan_branch_penalties ,] \
    --gate-size $gate_cluster_size --gate-slew $per_pin,$per_um,[expr {$slew_budget - 2.0}] \
    --blocked $blocked_table --lockup-spots $spot_table 2>@1]
set lockup_spots {}
set source [open $spot_table]
gets $source
while {[gets $source line] >= 0} {
    lassign [split $line \t] name x y
    dict set lockup_spots $name [list $x $y]
}
close $source

# Place a new cell near a point
proc place_near {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc pin_center {object} {
    global dbu
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "scan: net $name already exists"
    }
    return $net
}

# Buffer a scan port
# Every switching port gets a buffer, so the scan ports get one each, like the ports buffered at placement.
proc port_buffer {port name} {
    global db block port_buffer
    set inst [odb::dbInst_create $block [$db findMaster $port_buffer] $name]
    lassign [pin_center [lindex [$port getBPins] 0]] x y
    place_near $inst [expr {$x + 1.0}] $y
    return $inst
}

# Remove a net that no longer reaches a load, with the buffer or tie cell that drove it
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    set driver [net_driver $net]
    set loads [expr {[llength [$net getITerms]] - ($driver eq "NULL" ? 0 : 1)}]
    if {$loads > 0} return
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    puts "scan: removing [$inst getName], which drives nothing now"
    odb::dbInst_destroy $inst
    foreach input $inputs {
        remove_dangling $input
    }
}

# Find a bit of a port bus, with or without the database's escapes
proc find_port {bus bit} {
    set block [ord::get_db_block]
    set port [$block findBTerm "$bus\[$bit\]"]
    if {$port eq "NULL"} {
        set port [$block findBTerm "$bus\\\[$bit\\\]"]
    }
    return $port
}

# Stitch each chain from its scan_in port to its scan_out port
set lockup_master [$db findMaster $lockup_cell]
set chain_rows {}
set source [open $chain_file]
while {[gets $source line] >= 0} {
    if {[string match #* $line] || [string match chain,* $line]} continue
    dict lappend chain_rows [lindex [split $line ,] 0] [split $line ,]
}
close $source
if {[dict size $chain_rows] != $chain_count} {
    error "scan: $chain_file holds [dict size $chain_rows] chains, not $chain_count"
}
set lockups 0
dict for {chain rows} $chain_rows {
    set scan_in [find_port scan_in $chain]
    set scan_out [find_port scan_out $chain]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: chain $chain has no scan_in or scan_out port"
    }

    # Drive the chain from the port through its buffer
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [new_net [$scan_in getName]]
        $scan_in connect $port_net
    }
    if {[llength [$port_net getITerms]]} {
        error "scan: scan_in\[$chain\] already drives [llength [$port_net getITerms]] pins"
    }
    set buffer [port_buffer $scan_in scan_in_buffer_$chain]
    [$buffer findITerm A] connect $port_net
    set chain_net [new_net scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $chain_net

    set last_flop NULL
    set pending_latch NULL
    foreach row $rows {
        lassign $row - position kind name branch inverted
        if {$kind eq "flop"} {
            set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$flop eq "NULL"} {
                error "scan: $name is not in the database"
            }

            # Place a lockup latch between its two flops, where the chain order put it
            # Placed beside the flop ahead of it, a latch made the whole hop to the next flop alone, and the
            # tree stage's legalization stretched one such hop to 40.5 um (run signoff_3).
            if {$pending_latch ne "NULL"} {
                set latch_name [$pending_latch getName]
                if {![dict exists $lockup_spots $latch_name]} {
                    error "scan: $spot_table gives no place for $latch_name"
                }
                place_near $pending_latch {*}[dict get $lockup_spots $latch_name]
                set pending_latch NULL
            }
            [$flop findITerm SI] connect $chain_net
            set chain_net [[$flop findITerm QN] getNet]
            if {$chain_net eq "NULL"} {
                set chain_net [new_net ${name}_scan]
                [$flop findITerm QN] connect $chain_net
            }
            set last_flop $flop
            continue
        }

        # Insert a lockup latch on the clock of the flop ahead of it, or on core_clk at the scan-out
        set latch [odb::dbInst_create $block $lockup_master $name]
        [$latch findITerm D] connect $chain_net
        if {[string match *_out $name]} {
            [$latch findITerm CLK] connect [[$block findBTerm core_clk] getNet]
        } else {
            [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
        }
        set chain_net [new_net ${name}_q]
        [$latch findITerm Q] connect $chain_net
        if {[string match *_out $name]} {
            lassign [pin_center [$last_flop findITerm QN]] x y
            place_near $latch $x $y
        } else {
            if {$pending_latch ne "NULL"} {
                error "scan: chain $chain has two lockup latches in a row at $name"
            }
            set pending_latch $latch
        }
        incr lockups
    }

    # Take the RTL's tie-off off the scan_out port and drive it through a buffer
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        remove_dangling $old_net
    }
    set buffer [port_buffer $scan_out scan_out_buffer_$chain]
    [$buffer findITerm A] connect $chain_net
    set out_net [new_net [$scan_out getName]]
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
}
puts "scan: stitched [dict size $chain_rows] chains with $lockups lockup latches"

# Check that every scan input is stitched
foreach flop $flops {
    if {[[$flop findITerm SI] getNet] eq "NULL"} {
        error "scan: [$flop getName] is on no chain"
    }
}

# Connect supplies and legalize the new cells
global_connect
detailed_placement
check_placement -verbose

# Measure each hop between consecutive cells of a chain on the legal placement
set longest {0.0 - -}
set long_hops 0
dict for {chain rows} $chain_rows {
    set previous NULL
    foreach row $rows {
        set name [lindex $row 3]
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            error "scan: $name of chain $chain is not in the database"
        }
        set here [pin_center $inst]
        if {$previous ne "NULL"} {
            set hop [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
            if {$hop > $scan_max_hop} {
                puts "scan: chain $chain: hop of [format %.1f $hop] um from [$previous getName] to $name"
                incr long_hops
            }
            if {$hop > [lindex $longest 0]} {
                set longest [list $hop [$previous getName] $name]
            }
        }
        set previous $inst
        set there $here
    }
}
puts "scan: longest hop [format %.1f [lindex $longest 0]] um, from [lindex $longest 1] to [lindex $longest 2] (limit $scan_max_hop um)"
if {$long_hops} {
    error "scan: $long_hops hops longer than $scan_max_hop um on the legal placement"
}

write_db $build_dir/6_scan_stitch.odb
