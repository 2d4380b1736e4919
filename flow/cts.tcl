# Clock tree

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/clock_gates.tcl
set_thread_count $thread_count
read_db $build_dir/6_scan_stitch.odb
read_corners
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Take any port buffer off the clock inputs, so that each tree starts at its pin
set port_buffers {}
foreach port {core_clk tck} {
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        lappend port_buffers [[lindex $loads 0] getName]
    }
}
if {[llength $port_buffers]} {
    puts "cts: removing the clock port buffers $port_buffers"
    remove_buffers {*}$port_buffers
}

# Split the gate clusters again with their lockup latches
# Scan stitching hangs each lockup latch on the gate of the flop ahead of it, halfway to the next flop, so a
# cluster can gain latches well outside its box.
clone_clock_gates $gate_cluster_size $gate_cell $gate_fits

# Take the memory clock pins off their gates
# The tree builder would put the memories on a macro tree of their own, clocked well ahead of the
# registers. Each memory goes back on its wrapper's gate, a sink of the register tree, once the tree is built.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_names} continue
    foreach pin $memory_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend memory_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: took [llength $memory_clocks] memory clock pins off the tree"

# Build one tree for flops, clock gates and lockup latches
# Each gate drives its own cluster directly (see flow/place_detail.tcl), so only the nets that no gate drives
# get a tree, and the gates are its sinks like the registers. Without -no_insertion_delay the tree builder
# puts the gates on a tree of their own and delays the register tree behind a chain of buffers to match.
# The tree builder's dummy loads are left out, since it finds no master for them with two corners loaded
# (CTS-0118).
set tree_nets {}
foreach port {core_clk tck} {
    set net [[$block findBTerm $port] getNet]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend tree_nets [[$output getNet] getName]
            }
        }
    }
}
puts "cts: trees for [join $tree_nets {, }]"
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    -apply_ndr none -dont_use_dummy_load -no_insertion_delay -clk_nets [lsort -unique $tree_nets]
repair_clock_nets

# Balance the clock gates at the leaves
# A gate hung on a leaf net clocks its registers one gate delay after the ungated registers of that leaf.
# A gate whose registers are late against the mean of every register takes its clock from the leaf
# buffer's input instead, where that brings them nearer the mean.
proc pin_arrival {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [expr {[dict get $times core_clk $corner] * 1e12}]
}
estimate_parasitics -placement
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set mean [expr {[register_mean $latencies slow] * 1e12}]
set gate_moves {}
set gate_offsets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm GCLK] getNet]
    set sink NULL
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
            set sink $iterm
            break
        }
    }
    if {$sink eq "NULL"} continue
    set sink_name [string map {\\ ""} [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    set offset [expr {[pin_arrival $sink_name slow] - $mean}]
    set driver [net_driver_inst [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        lappend gate_offsets $offset
        continue
    }
    set driver_name [string map {\\ ""} [$driver getName]]
    set step [expr {[pin_arrival $driver_name/Y slow] - [pin_arrival $driver_name/A slow]}]
    set gain [expr {abs($offset) - abs($offset - $step)}]
    if {$gain > 0} {
        lappend gate_moves [list $gain $inst [[$driver findITerm A] getNet] $offset $step]
    } else {
        lappend gate_offsets $offset
    }
}

# Move the gates that gain most, while the upper net stays within the leaf fanout
# In run signoff_11, 15 gates moved onto one upper net, which then drove 30 loads and 95 fF. Its clock pins
# reached 65.1 ps of slew at TT against 60, and a lockup latch on it missed hold at FF.
proc input_loads {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
set left {}
set moved 0
foreach move [lsort -real -decreasing -index 0 $gate_moves] {
    lassign $move gain inst net offset step
    if {[input_loads $net] >= $gate_move_fanout} {
        lappend gate_offsets $offset
        continue
    }
    dict set left [net_driver_inst [[$inst findITerm CLK] getNet]] 1
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $net
    lappend gate_offsets [expr {$offset - $step}]
    incr moved
}

# Remove leaf buffers left driving nothing
foreach buffer [dict keys $left] {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}
estimate_parasitics -placement
puts [format "cts: %d of %d clock gates moved up one buffer, estimated gated registers %.1f to %.1f ps from the mean %.1f ps" \
    $moved [llength $gate_offsets] [tcl::mathfunc::min {*}$gate_offsets] [tcl::mathfunc::max {*}$gate_offsets] $mean]

# Balance the TAP clock against the registers
# In test mode the TAP registers take core_clk through the test clock mux and a tree of their own, which
# clocked them about 270 ps after the registers and failed setup and hold between the two (run cts_9). The
# mux input on the register tree moves up to the level that brings the TAP registers nearest the mean.
foreach tree_net $tree_nets {
    set net [$block findNet $tree_net]
    set mux [net_driver_inst $net]
    if {$mux eq "NULL"} continue
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [net_driver_inst [$iterm getNet]]
        if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} continue

        # Find a TAP register below the mux
        set below [[lindex [lmap output [$mux getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}] 0] getNet]
        set probe ""
        while {$probe eq ""} {
            set next NULL
            foreach load [$below getITerms] {
                if {![$load isInputSignal]} continue
                set master [[$load getInst] getMaster]
                if {[regexp {^(SDF|DFF|DLL)} [$master getName]]} {
                    set probe [string map {\\ ""} [[$load getInst] getName]/[[$load getMTerm] getName]]
                    break
                }
                set next [lindex [lmap output [[$load getInst] getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}] 0]
            }
            if {$probe ne ""} break
            if {$next eq "NULL"} {
                error "cts: no register found below [$mux getName]"
            }
            set below [$next getNet]
        }

        # Choose the level of the register tree
        set pin_name [string map {\\ ""} [$mux getName]/[[$iterm getMTerm] getName]]
        set start [pin_arrival $pin_name slow]
        set offset [expr {[pin_arrival $probe slow] - $mean}]
        set best [list [expr {abs($offset)}] [$iterm getNet] 0]
        set level 0
        set candidate $driver
        # Any buffer of the tree counts, since the repair after the tree can put a wire buffer by the root.
        # Stopped at one such buffer, the mux moved up 4 levels and the TAP registers stayed 116.5 ps late
        # of the mean in capture at SS (run signoff_11).
        while {$candidate ne "NULL" && [string match BUF* [[$candidate getMaster] getName]]} {
            incr level
            set input [[$candidate findITerm A] getNet]
            set upper [net_driver_inst $input]
            set arrival [expr {$upper eq "NULL" ? 0.0 : [pin_arrival [string map {\\ ""} [$upper getName]]/Y slow]}]
            set moved [expr {abs($offset - ($start - $arrival))}]
            if {$moved < [lindex $best 0]} {
                set best [list $moved $input $level]
            }
            set candidate $upper
        }
        if {[lindex $best 2]} {
            $iterm disconnect
            $iterm connect [lindex $best 1]
        }
        puts [format "cts: %s moved up %d levels, TAP registers %.1f ps from the mean before" \
            $pin_name [lindex $best 2] $offset]

        # Check the level on the tree
        # The choice above leaves out the load that the mux adds to the upper net, and the TAP registers
        # drift later after it as the memory gates join the upper nets and the tree is legalized. In run
        # cts_42 they sat 20.8 ps ahead of the mean at SS after the choice, 38 ps after it at the end of the
        # stage and 66.7 ps after it at global route (run route_42), a drift of about 87 ps. The mux moves up,
        # one buffer at a time, while that brings the TAP registers nearer a lead of tap_mux_lead on the mean.
        # On that placement it stayed at 6 levels (runs cts_42 and cts_43), and why the move to the clock
        # port's net was not taken was not read.
        estimate_parasitics -placement
        set late [expr {[pin_arrival $probe slow] - $mean}]
        while {$late > -$tap_mux_lead} {
            set driver [net_driver_inst [$iterm getNet]]
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
            set here [$iterm getNet]
            $iterm disconnect
            $iterm connect [[$driver findITerm A] getNet]
            estimate_parasitics -placement
            set after [expr {[pin_arrival $probe slow] - $mean}]
            if {abs($after + $tap_mux_lead) >= abs($late + $tap_mux_lead)} {
                $iterm disconnect
                $iterm connect $here
                estimate_parasitics -placement
                break
            }
            set late $after
        }
        puts [format "cts: %s leaves the TAP registers %.1f ps from the mean" $pin_name \
            [expr {[pin_arrival $probe slow] - $mean}]]
    }
}
estimate_parasitics -placement

# Hang the memory clock pins on their gates again
foreach entry $memory_clocks {
    lassign $entry name pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "cts: the clock net $net_name of $name/$pin is gone"
    }
    [[$block findInst $name] findITerm $pin] connect $net
}

# Clock each memory gate beside its wrapper's other gates
# The tree builder balances a gate that drives nothing as if a whole subtree hung below it, and put about 20
# delay buffers in front of each memory gate, which clocked the memories 500 ps after their registers. Each
# memory gate now takes its clock from the net of another gate of its wrapper, and buffers left driving
# nothing are removed.
set memory_gates [lsort -unique [lmap entry $memory_clocks {[net_driver_inst [$block findNet [lindex $entry 2]]] getName}]]
foreach gate_name $memory_gates {
    set gate [$block findInst $gate_name]
    set prefix [string range $gate_name 0 [string last .ram. $gate_name]+4]
    set sibling NULL
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name ne $gate_name && [string first $prefix $name] == 0 && [string match ICG* [[$inst getMaster] getName]]} {
            set sibling $inst
            break
        }
    }
    if {$sibling eq "NULL"} {
        puts "cts: $gate_name has no other gate in its wrapper and keeps its clock"
        continue
    }
    set old_net [[$gate findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$sibling findITerm CLK] getNet]
    while {$old_net ne "NULL" && ![llength [$old_net getBTerms]] && [llength [$old_net getITerms]] == 1} {
        set buffer [net_driver_inst $old_net]
        if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} break
        set dead_net $old_net
        set old_net [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $dead_net
    }
}
estimate_parasitics -placement

# Drive each memory's two 25 fF clock pins through a strong buffer after its gate
foreach net_name [lsort -unique [lmap entry $memory_clocks {lindex $entry 2}]] {
    set net [$block findNet $net_name]
    set gate [net_driver_inst $net]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] : [continue]}}]
    insert_buffer -buffer_cell $memory_clock_buffer -net [string map {\\ ""} $net_name] \
        -load_pins [get_pins [string map {\\ ""} $loads]] -buffer_name [$gate getName]_driver
}
puts "cts: clocked [llength $memory_gates] memory gates beside their wrappers' gates"
estimate_parasitics -placement

# Clock the memories ahead of the registers
# A memory input needs 55 ps of hold with the typical view's derate, and the gate and its buffer clock the
# memory about 50 ps after the leaf that its wrapper's gates share. Each memory gate moves up the tree, one
# buffer at a time, until its memory's clock at the fast corner leads the mean of all registers by the
# target. Memory inputs then need little hold repair, and the read paths gain what the write paths give.
set register_means {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict for {corner seconds} $corners {
        dict lappend register_means $corner [expr {$seconds * 1e12}]
    }
}
set register_means [dict map {corner values} $register_means {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
foreach entry $memory_clocks {
    dict set memory_pins [string map {\\ ""} [lindex $entry 0]/[lindex $entry 1]] [lrange $entry 0 1]
}
foreach gate_name $memory_gates {
    set gate [$block findInst $gate_name]
    set probe ""
    dict for {pin place} $memory_pins {
        set buffer [net_driver_inst [[[$block findInst [lindex $place 0]] findITerm [lindex $place 1]] getNet]]
        if {$buffer ne "NULL" && [net_driver_inst [[$buffer findITerm A] getNet]] eq $gate} {
            set probe $pin
            break
        }
    }
    if {$probe eq ""} {
        error "cts: no memory clock pin found below $gate_name"
    }
    set insertion [expr {[pin_arrival $probe fast] - [pin_arrival [string map {\\ ""} $gate_name]/CLK fast]}]
    set goal [expr {[dict get $register_means fast] - $memory_clock_lead - $insertion}]
    set steps 0
    set net [[$gate findITerm CLK] getNet]
    while {1} {
        set driver [net_driver_inst $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        if {[pin_arrival [string map {\\ ""} [$driver getName]]/Y fast] <= $goal} break
        set net [[$driver findITerm A] getNet]
        incr steps
    }
    if {$steps} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $net
    }
    lappend memory_moves [list $gate_name $probe $steps]
}
estimate_parasitics -placement
foreach move $memory_moves {
    lassign $move gate_name probe steps
    puts [format "cts: %s up %d buffers, memory clock %.1f ps fast and %.1f ps slow, registers %.1f and %.1f ps" \
        $gate_name $steps [pin_arrival $probe fast] [pin_arrival $probe slow] \
        [dict get $register_means fast] [dict get $register_means slow]]
}

# Legalize the tree
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# Read the constraints again on the built tree
# The port budgets now count from the mean arrival at the registers at each corner.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_port_skew $port_skew_limit
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup, then hold at both corners
# The constraints leave scan_en free, so the shift paths across clock branches and lockups are repaired too.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -max_passes $setup_passes \
    -max_iterations $setup_iterations -max_utilization $repair_max_utilization
report_hold_classes
repair_hold $hold_margin
detailed_placement
estimate_parasitics -placement

# Balance the port registers
# This comes after the repairs, whose legalization moves the clock buffers and shifts the arrivals.
balance_port_registers cts

# Repair the hold that the delayed clocks cost, and legalize
repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree
report_clock_skew -setup
report_port_skew $port_skew_limit
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

# Put a non-default rule on the trunk
# Walking down from the clock port, every net of the tree that drives only clock buffers is trunk, and gets
# double spacing at the layer's own width. The deck forbids a wire of twice the width on M4 and M5.
create_ndr -name $trunk_ndr -spacing [list $trunk_ndr_layers *2]
set rule [$block findNonDefaultRule $trunk_ndr]
set trunk_nets 0
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set buffers {}
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
        } else {
            incr others
        }
    }
    if {$others || ![llength $buffers]} continue
    $net setNonDefaultRule $rule
    incr trunk_nets
    foreach buffer $buffers {
        lappend nets [[$buffer findITerm Y] getNet]
    }
}
puts "cts: non-default rule $trunk_ndr on $trunk_nets trunk nets"

write_db $build_dir/7_cts.odb
