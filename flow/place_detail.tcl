# Port buffers, repair and detailed placement

source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/4_global_place.odb

# Drop the channel density limits
# They only steer global placement. The legalizer takes a partial blockage for a full one and then cannot
# place the compares and MBIST registers that belong in the channels.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
source flow/load_timing.tcl
read_sdc constraints/greywacke_psp.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Split placed pins into local groups
# A group is split in halves across the longer side of its box until each part fits.
proc split_groups {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]]
}
# Place a cell at the centroid of its pins and return that point
proc place_among {inst points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list $x $y]
}

# Drive a port's loads through a tree of buffers
# Left to slew repair, the 16,000 loads of scan_en were driven through a chain of about 90 buffers in series
# along one Steiner tree, 5.5 ns from the port to the receive buffer (run route_11). The loads are grouped
# under leaf buffers, and each level of buffers is grouped the same way until the port buffer drives few
# enough.
proc build_buffer_tree {port leaf_cell branch_cell leaf_size branch_size} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set port_net [[$block findBTerm $port] getNet]
    set root NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            set root [$iterm getInst]
        }
    }
    if {$root eq "NULL" || [llength [$port_net getITerms]] != 1} {
        error "place_detail: $port does not drive a single port buffer"
    }
    set net [[$root findITerm Y] getNet]

    # Collect the loads behind the buffers that timing-driven placement added, and remove those buffers
    set loads {}
    set dead {}
    set nets [list $net]
    set removed 0
    while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && ![llength [$out getBTerms]]} {
                    lappend nets $out
                    lappend dead $inst
                    continue
                }
            }
            lassign [$iterm getAvgXY] - x y
            lappend loads [list $iterm $x $y]
        }
    }
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    foreach inst $dead {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
    }
    foreach load $loads {
        [lindex $load 0] connect $net
    }
    puts "place_detail: $port has [llength $loads] loads behind [expr {$removed + 1}] buffers, $removed removed"
    set level 0
    set size $leaf_size
    set cell $leaf_cell
    while {[llength $loads] > $branch_size} {
        set next {}
        set index 0
        foreach group [split_groups $loads $size] {
            set name ${port}_tree_${level}_$index
            set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
            set out [odb::dbNet_create $block ${name}_net]
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $out
            }
            [$buffer findITerm Y] connect $out
            [$buffer findITerm A] connect $net
            lappend next [list [$buffer findITerm A] {*}[place_among $buffer $group]]
            incr index
        }
        puts "place_detail: $port tree level $level has $index buffers"
        set loads $next
        set size $branch_size
        set cell $branch_cell
        incr level
    }
}

# Give each clock gate only a local cluster of registers
# A gate that drove 600 registers had a subtree of its own, and the tree builder balanced the gated subtrees
# against the ungated registers with a chain of 13 delay buffers at the root, so that the two sides shared
# only the clock port (run signoff_5). Each cluster now gets a copy of its gate, placed among its registers,
# and every gate is a sink of the one tree, like a leaf buffer. Gates that clock a memory keep their
# place, since the tree stage moves them itself.
proc clone_clock_gates {size master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set resized 0
    set clones 0
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sinks {}
        set memory 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set memory 1
            }
            lassign [$iterm getAvgXY] - x y
            lappend sinks [list $iterm $x $y]
        }
        if {$memory || [llength $sinks] < 2} continue
        $gate swapMaster $master
        incr resized

        # Place a copy among each further cluster, and the gate itself among the first
        set groups [split_groups $sinks $size]
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set copy $gate
            } else {
                set name [$gate getName]_copy_$index
                set copy [odb::dbInst_create $block $master $name]
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set out [odb::dbNet_create $block ${name}_clk]
                $out setSigType CLOCK
                [$copy findITerm GCLK] connect $out
                foreach sink $group {
                    [lindex $sink 0] disconnect
                    [lindex $sink 0] connect $out
                }
                incr clones
            }
            place_among $copy $group
            incr index
        }
    }
    puts "place_detail: $resized clock gates resized to $master_name, $clones copies added"
}
clone_clock_gates 20 ICGx3_ASAP7_75t_L

# Build the scan enable tree
build_buffer_tree scan_en BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R 24 12
global_connect
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement

# Repair setup
repair_timing -setup -repair_tns 100 -max_passes 5
report_worst_slack -max
report_tns

# Legalize
detailed_placement
global_connect
optimize_mirroring
check_placement -verbose

write_db $build_dir/5_detail_place.odb
