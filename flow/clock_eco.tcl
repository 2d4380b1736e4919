# Clock ECO on the routed database
# Three repairs, judged on the extracted wires before any change and routed together:
# - A port register that the routed tree clocks more than the flow's port-skew limit after the mean of all
#   registers at the slow corner takes its clock one buffer higher. Behind a clock gate the gate moves,
#   since the register must keep its gated clock. In run signoff_15 the header slots of the crossbar
#   response buffer came 46.3 ps after the mean on four gates under one leaf buffer, against sign-off's
#   44.4 ps.
# - When the TAP port registers lead the mean by more than the limit, buffers at the root of the TAP tree
#   delay all TAP registers together, as the tree stage does. In func the TAP pins count from the TAP
#   registers' own mean, so they must not move apart.
# - A register clock pin over the slew target at the typical corner, where sign-off judges clock slew,
#   gets a buffer among the loads of its gate, a larger gate or leaf buffer, or, where the leaf buffer is
#   already the largest, a copy of it that takes the part of its loads farther from it.
# Only the clock nets that change are routed again, and every other wire stays.

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/eco_steps.tcl
set_thread_count $thread_count
read_routed 10_eco {slow fast typical}
set block [ord::get_db_block]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set skew_before [report_port_skew $port_skew_limit]
lassign [snapshot] cells_before nets_before

# TAP settings, in ps
# Each buffer at the root of the TAP tree adds about this much at SS and at FF (run cts_48)
set tap_step_slow 17.0
set tap_step_fast 11.0

# Slew settings, in ps
# Sign-off's limit is 60 ps at the typical corner, and routing a changed net moves slew by a few ps. A gate
# is buffered only where its registers keep this much launch slack after the buffer's delay at SS.
set clock_slew_target 56.0
set slew_buffer BUFx16f_ASAP7_75t_L
set slew_buffer_delay_slow 20.0
set launch_keep 40.0
# A gate that can take no buffer among its loads takes the next size
set slew_gates {ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

# Port registers by cell name
set ports {}
foreach name [port_registers] {
    dict set ports [string map {\\ ""} $name] 1
}

# Slack in ps of a pin, or an empty string where no path is timed
proc pin_slack {pin side} {
    set value [get_property $pin slack_$side]
    if {$value eq "INF" || $value eq "" || $value > 1e6} {
        return ""
    }
    return $value
}

# Worst slack over a list of pins, in ps, and 1e9 where none is timed
proc worst_slack {pins side} {
    set worst 1e9
    foreach pin $pins {
        set value [pin_slack $pin $side]
        if {$value ne "" && $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

# Cells on a clock net, except its driver
proc net_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}
}

# A cell's name as the timer spells it
proc sta_name {inst} {
    string map {\\ ""} [$inst getName]
}

# Whether any of the cells is a port register or a memory
proc holds_port_or_memory {insts} {
    foreach inst $insts {
        if {[dict exists $::ports [sta_name $inst]] || [[$inst getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Worst launch slack of the registers behind a clock net
proc launch_slack {insts} {
    worst_slack [get_pins -of_objects [get_cells [lmap inst $insts {sta_name $inst}]] -filter "direction == output"] max
}

# The clock input pins of cells by the timer's names
proc clock_pins_of {insts} {
    set names {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend names [sta_name $inst]/[[$iterm getMTerm] getName]
            }
        }
    }
    return [get_pins $names]
}

# Width plus height in dbu of the box round cells
proc cells_span {insts} {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Centre of cells in dbu
proc cells_center {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Cut cells in two along the longer side of their box, where the larger part spans least
proc split_cells {insts} {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
    }} $axis] $insts]
    set best ""
    for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
        set first [lrange $sorted 0 [expr {$cut - 1}]]
        set second [lrange $sorted $cut end]
        set span [expr {max([cells_span $first], [cells_span $second])}]
        if {$best eq "" || $span < [lindex $best 0]} {
            set best [list $span $first $second]
        }
    }
    lrange $best 1 2
}

# The next larger cell of a size list, or an empty string
proc next_size {sizes master} {
    set size [lsearch -exact $sizes $master]
    if {$size < 0} {
        return ""
    }
    lindex $sizes [expr {$size + 1}]
}

# Slew in ps at a pin at the typical corner
proc typical_slew {pin} {
    sta::redirect_string_begin
    report_slews -corner typical -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "clock_eco: no typical slew read at [get_full_name $pin]: $text"
    }
    return [expr {max($rise, $fall)}]
}

# Find the late port registers and what clocks them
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

# Offsets of the port registers from the mean at SS and FF, in ps, by cell
set fast_mean [register_mean $latencies fast]
set port_offsets {}
dict for {pin corners} $latencies {
    set cell [lindex [split [sta::get_full_name $pin] /] 0]
    if {![dict exists $ports $cell]} continue
    dict set port_offsets $cell [list [expr {([dict get $corners slow] - $mean) * 1e12}] \
        [expr {([dict get $corners fast] - $fast_mean) * 1e12}]]
}

# Find how far the TAP registers lead the mean
# The tree stage delays them together at the root of their tree, and they can drift ahead on routed wires.
# In run signoff_17 they led by up to 51.4 ps at FF after the timing ECO. Buffers at the root delay them
# all, as far as the latest TAP port register stays within the limit at SS.
lassign [tap_clock_tree] tap_root tap_registers
set tap_lead -1e9
set tap_fast_lead -1e9
set tap_lag -1e9
dict for {cell offsets} $port_offsets {
    if {![dict exists $tap_registers $cell]} continue
    lassign $offsets slow fast
    set tap_lead [expr {max($tap_lead, -$slow)}]
    set tap_fast_lead [expr {max($tap_fast_lead, -$fast)}]
    set tap_lag [expr {max($tap_lag, $slow)}]
}
set tap_wanted [expr {max(0, int(ceil(($tap_fast_lead - $port_skew_limit) / $tap_step_fast)),
    int(ceil(($tap_lead - $port_skew_limit) / $tap_step_slow)))}]
set tap_count [tcl::mathfunc::min $tap_wanted [expr {max(0, int(floor(($port_skew_limit - $tap_lag) / $tap_step_slow)))}]]
puts [format "clock_eco: TAP port registers lead the mean by up to %.1f ps at SS and %.1f ps at FF, %d of %d buffers at the root of their tree" \
    $tap_lead $tap_fast_lead $tap_count $tap_wanted]

# Find the clock pins over the slew target at the typical corner
set slew_fixes {}
set slew_left {}
set worst_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set slew [typical_slew $pin]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew <= $clock_slew_target} continue
    set driver [net_driver_inst [$iterm getNet]]
    if {$driver eq "NULL"} {
        error "clock_eco: no driver on the clock of [get_full_name $pin]"
    }
    if {![dict exists $slew_fixes $driver] || [dict get $slew_fixes $driver] < $slew} {
        dict set slew_fixes $driver $slew
    }
}
puts [format "clock_eco: worst register clock slew %.1f ps at the typical corner, %d drivers over %.0f ps" \
    $worst_slew [dict size $slew_fixes] $clock_slew_target]
set buffered {}
set resized {}
set split {}
dict for {driver slew} $slew_fixes {
    set master [[$driver getMaster] getName]
    set out [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
    set loads [net_loads $out]
    set larger [next_size $cts_buffers $master]
    if {$larger ne ""} {
        puts [format "clock_eco: %s (%s) drives %.1f ps, resized to %s" [$driver getName] $master $slew $larger]
        dict set resized $driver $larger
        continue
    }
    if {[string match ICG* $master] && ![holds_port_or_memory $loads]} {
        set launch [launch_slack $loads]
        if {$launch - $slew_buffer_delay_slow >= $launch_keep} {
            puts [format "clock_eco: %s drives %.1f ps to %d loads, buffered among them" [$driver getName] $slew [llength $loads]]
            dict set buffered $driver 1
            continue
        }
    }
    set larger [next_size $slew_gates $master]
    if {$larger ne ""} {
        puts [format "clock_eco: %s (%s) drives %.1f ps, resized to %s" [$driver getName] $master $slew $larger]
        dict set resized $driver $larger
        continue
    }
    if {[string match BUF* $master] && [llength $loads] >= 2} {
        puts [format "clock_eco: %s (%s) drives %.1f ps to %d loads, split with a copy" [$driver getName] $master \
            $slew [llength $loads]]
        dict set split $driver 1
        continue
    }
    puts [format "clock_eco: %s (%s) drives %.1f ps, left" [$driver getName] $master $slew]
    lappend slew_left [$driver getName]
}

# End here when nothing is to change
set clock_eco_drc $build_dir/clock_eco_drc.rpt
file delete $clock_eco_drc
if {![dict size $moves] && !$tap_count && ![dict size $buffered] && ![dict size $resized] && ![dict size $split]} {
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

# Put the buffers at the root of the TAP tree, beside the mux
for {set index 1} {$index <= $tap_count} {incr index} {
    dict set touched [$tap_root getName] 1
    set tap_root [delay_tap_tree $tap_root clock_eco_tap_$index]
}

# Put a buffer among the loads of each gate over the slew target
set index 0
dict for {inst -} $buffered {
    set net [[$inst findITerm GCLK] getNet]
    set loads [net_loads $net]
    set center [cells_center $loads]
    set name clock_eco_slew_[incr index]
    set pins [clock_pins_of $loads]
    insert_buffer -buffer_cell $slew_buffer -net [get_nets [string map {\\ ""} [$net getName]]] \
        -load_pins $pins -buffer_name $name -net_name ${name}_clk
    set out [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set buffer [net_driver_inst $out]
    $buffer setLocation {*}$center
    $buffer setPlacementStatus PLACED
    $out setSigType CLOCK
}
dict for {inst master} $resized {
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# Split the loads of each leaf buffer that is already the largest
# A copy of the buffer, on the same input, takes the part of its loads farther from it, so each wire spans
# about half the box. A gate is never copied here, since a chain may leave a copy of a gate only at a lockup
# latch. The loads are read after the clock pins moved.
set index 0
dict for {driver -} $split {
    set out [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$out getNet]
    lassign [split_cells [net_loads $net]] first second
    lassign [$driver getLocation] x y
    set far $second
    lassign [cells_center $first] first_x first_y
    lassign [cells_center $second] second_x second_y
    if {abs($first_x - $x) + abs($first_y - $y) > abs($second_x - $x) + abs($second_y - $y)} {
        set far $first
    }
    set name clock_eco_split_[incr index]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set copy_net [odb::dbNet_create $block ${name}_clk]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$out getMTerm] getName]] connect $copy_net
    foreach load $far {
        foreach iterm [$load getITerms] {
            if {[$iterm getNet] eq $net} {
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
    }
    $copy setLocation {*}[cells_center $far]
    $copy setPlacementStatus PLACED
    puts "clock_eco: [$driver getName] keeps [expr {[llength $first] + [llength $second] - [llength $far]}] loads,\
        $name takes [llength $far]"
}
if {[dict size $split]} {
    global_connect
}
puts "clock_eco: [dict size $moves] clock pins moved and $removed buffers left driving nothing removed,\
    $tap_count buffers at the TAP root, [dict size $buffered] gates buffered,\
    [dict size $resized] gates and leaf buffers resized and [dict size $split] leaf buffers split for slew"

# Legalize the new and resized cells and find the nets that changed
legalize_new_cells $cells_before
lassign [snapshot] cells_after nets_after
foreach name [dict keys [changed_nets $cells_before $nets_before $cells_after $nets_after]] {
    dict set touched $name 1
}
puts "clock_eco: [dict size $touched] nets changed"

# Route the changed nets again around the kept wires
route_changed clock_eco [dict keys $touched]
route_in_detail clock_eco $clock_eco_drc 20
report_markers clock_eco $clock_eco_drc

# Report the result on freshly extracted wires
write_extracted 11_clock_eco
set skew_after [report_port_skew $port_skew_limit]
set worst_after 0.0
foreach pin [sta::all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set worst_after [expr {max($worst_after, [typical_slew $pin])}]
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
puts [format "clock_eco: %s, port skew %.1f to %.1f ps, register clock slew at the typical corner %.1f to %.1f ps" \
    [slack_change $setup_before $hold_before] $skew_before $skew_after $worst_slew $worst_after]
if {[llength $slew_left]} {
    puts "clock_eco: slew left over the target on the clocks of [join $slew_left {, }]"
}
