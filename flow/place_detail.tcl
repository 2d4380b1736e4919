# Port buffers, repair and detailed placement

source flow/settings.tcl
source flow/clock_gates.tcl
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
