# Clock gate clusters

# Split placed pins into local groups
# A group is split in halves across the longer side of its box until each part holds at most size pins and,
# where a command fits is given, that command accepts its pin count and its width plus height in um.
proc split_groups {points size {fits ""}} {
    if {[group_fits $points $size $fits]} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $fits] \
        [split_groups [lrange $sorted $half end] $size $fits]]
}

# Whether a group of pins is within the size and, where given, the fits command
proc group_fits {points size fits} {
    if {[llength $points] > $size} {
        return 0
    }
    if {$fits eq "" || [llength $points] < 2} {
        return 1
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]}]
    {*}$fits [llength $points] [expr {$span / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Pack chain runs into groups that fit
# Each run is a list of pins with its centroid and stays whole. Halving cuts across the long boxes of the
# runs, and on the stitched database of run cts_36 it made 1,540 gates against 1,258 now. Each step instead
# takes the largest group that fits from one end of the runs sorted along x, y or a diagonal, and groups
# whose union still fits are then merged, smallest first. A run that fits nowhere alone is a group of its own.
proc pack_runs {runs size fits} {
    set groups {}
    while {[llength $runs]} {
        set keyed [lmap run $runs {list {*}$run [expr {[lindex $run 1] + [lindex $run 2]}] \
            [expr {[lindex $run 1] - [lindex $run 2]}]}]
        set best {0 {} {}}
        foreach index {1 2 3 4} {
            set sorted [lmap run [lsort -real -index $index $keyed] {lrange $run 0 2}]
            foreach order [list $sorted [lreverse $sorted]] {
                set taken {}
                set count 0
                foreach run $order {
                    set candidate [concat $taken [lindex $run 0]]
                    if {![group_fits $candidate $size $fits]} break
                    set taken $candidate
                    incr count
                }
                if {[llength $taken] > [lindex $best 0]} {
                    set best [list [llength $taken] $taken [lrange $order $count end]]
                }
            }
        }
        if {![lindex $best 0]} {
            set best [list 0 [lindex $runs 0 0] [lrange $runs 1 end]]
        }
        lappend groups [lindex $best 1]
        set runs [lindex $best 2]
    }

    # Merge groups
    set merged 1
    while {$merged} {
        set merged 0
        set groups [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
        for {set first 0} {$first < [llength $groups] && !$merged} {incr first} {
            for {set second [expr {[llength $groups] - 1}]} {$second > $first} {incr second -1} {
                set union [concat [lindex $groups $first] [lindex $groups $second]]
                if {[group_fits $union $size $fits]} {
                    set groups [lreplace [lreplace $groups $second $second] $first $first $union]
                    set merged 1
                    break
                }
            }
        }
    }
    return $groups
}

# Whether a gate's estimated clock slew stays within budget
proc gate_slew_fits {per_pin per_um budget count span} {
    expr {$per_pin * $count + $per_um * $span <= $budget}
}

# Centroid of placed pins
proc group_center {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Place a cell at the centroid of its pins and return that point
proc place_among {inst points} {
    lassign [group_center $points] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list $x $y]
}

# Find the scan cell that feeds a flop's SI or a latch's D, through buffers
proc scan_source {inst} {
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set name [[$driver getMaster] getName]
        if {[regexp {^(SDF|DLL)} $name]} {
            return $driver
        }
        if {![regexp {^(BUF|HB)} $name]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# Follow a chain run to its first cell
proc run_root {parents_name inst} {
    upvar $parents_name parents
    while {[dict get $parents $inst] ne $inst} {
        set inst [dict get $parents $inst]
    }
    return $inst
}

# Group a gate's sinks into chain runs
# A flop whose scan input comes from a flop of the same gate, and a lockup latch behind such a flop, join
# that flop's run. The cell after a lockup latch starts a run of its own, since the latch may cross between
# copies.
proc chain_runs {sinks} {
    set parents {}
    foreach sink $sinks {
        set inst [[lindex $sink 0] getInst]
        dict set parents $inst $inst
    }
    foreach sink $sinks {
        set inst [[lindex $sink 0] getInst]
        if {![regexp {^(SDF|DLL)} [[$inst getMaster] getName]]} continue
        set ahead [scan_source $inst]
        if {$ahead eq "NULL" || ![dict exists $parents $ahead] || ![string match SDF* [[$ahead getMaster] getName]]} continue
        set first [run_root parents $inst]
        set other [run_root parents $ahead]
        if {$first ne $other} {
            dict set parents $first $other
        }
    }
    set runs {}
    foreach sink $sinks {
        dict lappend runs [run_root parents [[lindex $sink 0] getInst]] $sink
    }
    set result {}
    dict for {root pins} $runs {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            set x [expr {$x + [lindex $pin 1]}]
            set y [expr {$y + [lindex $pin 2]}]
        }
        lappend result [list $pins [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    }
    return $result
}

# Give each clock gate only a local cluster of registers
# A gate that drove 600 registers had a subtree of its own, and the tree builder balanced the gated subtrees
# against the ungated registers with a chain of 13 delay buffers at the root, so that the two sides shared
# only the clock port (run signoff_5). Each cluster now gets a copy of its gate, placed among its registers,
# and every gate is a sink of the one tree, like a leaf buffer. Gates that clock a memory keep their
# place, since the tree stage moves them itself.
# Each copy is a clock branch of its own, so a chain may pass from one copy to another only at a lockup
# latch. With a slew budget (at the tree stage) the registers and latches of a gate and of all its copies
# are packed again together along chain runs, and a copy left without a cluster is removed. A copy takes
# its gate's name with the next free copy number, which the chain check strips to find the listed gate.
proc clone_clock_gates {size master_name {fits ""}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set families {}
    set last_copy {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set base [$inst getName]
        set number 0
        regexp {^(.*)_copy_([0-9]+)$} [$inst getName] - base number
        dict lappend families $base $inst
        if {![dict exists $last_copy $base] || [dict get $last_copy $base] < $number} {
            dict set last_copy $base $number
        }
    }
    set resized 0
    set clones 0
    set removed 0
    set over 0
    dict for {base gates} $families {
        set sinks {}
        set memory 0
        set live {}
        foreach gate $gates {
            set net [[$gate findITerm GCLK] getNet]
            if {$net eq "NULL"} continue
            lappend live $gate
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set memory 1
                }
                lassign [$iterm getAvgXY] - x y
                lappend sinks [list $iterm $x $y]
            }
        }
        if {$memory || [llength $sinks] < 2} continue

        # Keep the gate itself first, then its copies in order
        set live [lsort -command {apply {{a b} {
            regexp {_copy_([0-9]+)$} [$a getName] - first
            regexp {_copy_([0-9]+)$} [$b getName] - second
            expr {[info exists first] ? ([info exists second] ? $first - $second : 1) : ([info exists second] ? -1 : 0)}
        }}} $live]
        if {$fits eq ""} {
            set groups [split_groups $sinks $size]
        } else {
            set groups [pack_runs [chain_runs $sinks] $size $fits]
        }

        # Give each cluster the nearest gate of the family, the gate itself first, and copy the nearest for the rest
        # A gate keeps the enable and scan-enable wires buffered for its old place, so a gate moved far from it
        # waits on a wire that runs out to that place and back.
        set centers [lmap group $groups {group_center $group}]
        set origins [lmap gate $live {$gate getLocation}]
        set pairs {}
        for {set gate 0} {$gate < [llength $live]} {incr gate} {
            lassign [lindex $origins $gate] x y
            for {set group 0} {$group < [llength $groups]} {incr group} {
                lassign [lindex $centers $group] cx cy
                lappend pairs [list [expr {abs($x - $cx) + abs($y - $cy)}] $gate $group]
            }
        }
        set pairs [lsort -real -index 0 $pairs]
        set chosen [dict create]
        set used [dict create]
        foreach pair [concat [lsearch -all -inline -index 1 -exact $pairs 0] $pairs] {
            lassign $pair - gate group
            if {[dict exists $used $gate] || [dict exists $chosen $group]} continue
            dict set chosen $group [lindex $live $gate]
            dict set used $gate 1
        }
        for {set group 0} {$group < [llength $groups]} {incr group} {
            set points [lindex $groups $group]
            if {![group_fits $points $size $fits]} {
                incr over
            }
            if {[dict exists $chosen $group]} {
                set copy [dict get $chosen $group]
                set out [[$copy findITerm GCLK] getNet]
            } else {
                lassign [lindex $centers $group] cx cy
                set nearest [lindex [lsort -real -index 0 [lmap gate $live origin $origins {
                    list [expr {abs([lindex $origin 0] - $cx) + abs([lindex $origin 1] - $cy)}] $gate
                }]] 0 1]
                dict incr last_copy $base
                set name ${base}_copy_[dict get $last_copy $base]
                set copy [odb::dbInst_create $block $master $name]
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$nearest findITerm $pin] getNet]
                }
                set out [odb::dbNet_create $block ${name}_clk]
                $out setSigType CLOCK
                [$copy findITerm GCLK] connect $out
                incr clones
            }
            if {[[$copy getMaster] getName] ne $master_name} {
                $copy swapMaster $master
                incr resized
            }
            foreach sink $points {
                set iterm [lindex $sink 0]
                if {[$iterm getNet] ne $out} {
                    $iterm disconnect
                    $iterm connect $out
                }
            }
            place_among $copy $points
        }

        # Remove copies left without registers
        for {set gate 0} {$gate < [llength $live]} {incr gate} {
            if {[dict exists $used $gate]} continue
            set copy [lindex $live $gate]
            set out [[$copy findITerm GCLK] getNet]
            odb::dbInst_destroy $copy
            odb::dbNet_destroy $out
            incr removed
        }
    }
    puts "clock gates: $resized resized to $master_name, $clones copies added, $removed copies removed"
    if {$over} {
        puts "clock gates: $over clusters over the size or slew budget, each a single chain run"
    }
}
