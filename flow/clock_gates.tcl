# Clock gate clusters

# Split placed pins into local groups
# A group is split in halves across the longer side of its box until each part holds at most size pins and,
# where a command fits is given, that command accepts its pin count and its width plus height in um.
proc split_groups {points size {fits ""}} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $size && ($fits eq "" || [llength $points] < 2 || [{*}$fits [llength $points] \
            [expr {($width + $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]])} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $fits] \
        [split_groups [lrange $sorted $half end] $size $fits]]
}

# Whether a gate's estimated clock slew stays within budget
proc gate_slew_fits {per_pin per_um budget count span} {
    expr {$per_pin * $count + $per_um * $span <= $budget}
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

# Give each clock gate only a local cluster of registers
# A gate that drove 600 registers had a subtree of its own, and the tree builder balanced the gated subtrees
# against the ungated registers with a chain of 13 delay buffers at the root, so that the two sides shared
# only the clock port (run signoff_5). Each cluster now gets a copy of its gate, placed among its registers,
# and every gate is a sink of the one tree, like a leaf buffer. Gates that clock a memory keep their
# place, since the tree stage moves them itself.
# A copy is named after its gate with the next free number, since the scan rules count every copy of a
# gate as one clock branch.
proc clone_clock_gates {size master_name {fits ""}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set last_copy {}
    foreach gate $gates {
        set base [$gate getName]
        set number 0
        regexp {^(.*)_copy_([0-9]+)$} [$gate getName] - base number
        if {![dict exists $last_copy $base] || [dict get $last_copy $base] < $number} {
            dict set last_copy $base $number
        }
    }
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
        set groups [split_groups $sinks $size $fits]
        regsub {_copy_[0-9]+$} [$gate getName] {} base
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set copy $gate
            } else {
                dict incr last_copy $base
                set name ${base}_copy_[dict get $last_copy $base]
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
    puts "clock gates: $resized resized to $master_name, $clones copies added"
}
