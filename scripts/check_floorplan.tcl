# Floorplan and scan rules

set failures 0
proc fail {message} {
    global failures
    puts "check_floorplan: FAIL $message"
    incr failures
}
proc pass {message} {
    puts "check_floorplan: ok $message"
}

# Find the inputs
foreach settings {flow/settings.tcl flow/floorplan_settings.tcl} {
    if {![file exists $settings]} {
        puts "check_floorplan: FAIL $settings is missing"
        exit 1
    }
    source $settings
}
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/5_detail_place.odb"}]
set pin_order [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "flow/pin_order.csv"}]
foreach input [list $database $pin_order] {
    if {![file exists $input]} {
        puts "check_floorplan: FAIL $input is missing"
        exit 1
    }
}
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$core dx]]
set height [um [$core dy]]
set outline_failures $failures
if {abs($width - $core_width) > 0.001 || abs($height - $core_height) > 0.001} {
    fail "core is $width x $height um, not the frozen $core_width x $core_height um"
}
if {$width / $height < 2.3 || $width / $height > 2.7} {
    fail [format "core aspect is %.2f, not about 2.5" [expr {$width / $height}]]
}
if {[$die xMin] != 0 || [$die yMin] != 0 || abs([um [$die xMax]] - $core_width - 2 * $core_margin) > 0.001} {
    fail "die does not surround the core by $core_margin um"
}
if {$failures == $outline_failures} {
    pass [format "core %.3f x %.3f um" $width $height]
}

# Utilization of cells, taps and macros over the core
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
# A placement without its clock tree and hold repair is held to the placed share instead
set built [expr {[llength [lsearch -all -glob [lmap inst $cells {$inst getName}] clkbuf_*]] > 0}]
set goal [expr {$built ? $target_utilization : $placed_utilization}]
set utilization [expr {$area / ($width * $height)}]
set figures [format "%.1f%% with %d cells and %d macros" [expr {100 * $utilization}] [llength $cells] [llength $macros]]
if {abs($utilization - $goal) > 0.04} {
    fail "utilization is $figures, not near [expr {round(100 * $goal)}]%"
} else {
    pass "utilization $figures"
}

# Memories in index order, west to east
proc memories {master_name} {
    global macros
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set ways [memories fakeregfile_128x64]
set headers [memories fakeregfile_64x64]
set data [memories fakeram7_64x256]
if {[llength $ways] < 6 || [llength $ways] > 10 || [llength $headers] != 2 || [llength $data] != 2} {
    fail "the design has [llength $ways] tracker ways, [llength $headers] header and [llength $data] data memories"
}

# Orientation, order and the north edge
# Even ways are mirrored so their pins face the compare channel they share with the next way.
set previous -1
set index 0
foreach inst [concat $ways $headers $data] {
    set name [$inst getName]
    set expected [expr {$index < [llength $ways] && $index % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        fail "$name is [$inst getOrient], not $expected"
    }
    set box [$inst getBBox]
    if {[$box xMin] <= $previous} {
        fail "$name is out of its west to east order"
    }
    set previous [$box xMin]
    if {[um [expr {[$core yMax] - [$box yMax]}]] > 0.1} {
        fail "$name is not flush with the north edge"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is not fixed"
    }
    incr index
}
set tracker_west [um [expr {[[[lindex $ways 0] getBBox] xMin] - [$core xMin]}]]
set tracker_east [um [expr {[[[lindex $ways end] getBBox] xMax] - [$core xMin]}]]
if {$tracker_west < 25 || $tracker_east > 145} {
    fail [format "tracker spans %.1f to %.1f um, not about 35 to 135 um" $tracker_west $tracker_east]
}
pass [format "%d memories in order and orientation, tracker from %.1f to %.1f um" [llength $macros] $tracker_west $tracker_east]

# Keep-outs around the memories
# Rows stop at the halo, and once cells are legal none may stand in it.
set halo [expr {round($macro_halo * $dbu)}]
set boxes [lmap inst $macros {
    set box [$inst getBBox]
    list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $boxes {
        lassign $keepout name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr intruders
            if {$intruders <= 5} {
                fail "row [$row getName] runs into the keep-out of $name"
            }
        }
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst $cells {
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        set legal 0
        break
    }
}
if {$legal} {
    foreach inst $cells {
        set box [$inst getBBox]
        foreach keepout $boxes {
            lassign $keepout name x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                incr intruders
                if {$intruders <= 5} {
                    fail "[$inst getName] lies in the keep-out of $name"
                }
            }
        }
    }
}
if {!$intruders} {
    set kept [expr {$legal ? "no row or cell" : "no row (cells not yet legal)"}]
    pass "$kept within $macro_halo um of a memory"
}

# Pins against the frozen order
set placed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [string map {\\ ""} [$bterm getName]]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        set edge east
    }
    dict set placed $name [list $edge $layer $x $y]
}
set order [open $pin_order]
set pin_failures $failures
set listed {}
set last {}
set half_ends {}
while {[gets $order line] >= 0} {
    if {[string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] pin edge corner slot layer
    lappend listed $pin
    if {![dict exists $placed $pin]} {
        fail "$pin is in the pin order but not in the design"
        continue
    }
    lassign [dict get $placed $pin] placed_edge placed_layer x y
    if {$placed_edge ne $edge} {
        fail "$pin is on the $placed_edge edge, not $edge"
    }
    if {$placed_layer ne $layer} {
        fail "$pin is on $placed_layer, not $layer"
    }
    set position [dict get {west,south y south,west x south,east x} $edge,$corner]
    set value [expr {$position eq "x" ? $x : $y}]
    set group $edge,$corner
    if {[dict exists $last $group]} {
        set before [dict get $last $group]
        set onward [expr {$corner eq "east" ? $before - $value : $value - $before}]
        if {$onward <= 0} {
            fail "$pin stands out of order on the $edge edge, counted from the $corner"
        }
    }
    dict set last $group $value
    dict lappend half_ends $group $value
}
close $order
dict for {name where} $placed {
    if {$name ni $listed} {
        fail "port $name is not in the pin order"
    }
    if {[lindex $where 0] in {north east}} {
        fail "port $name is on the [lindex $where 0] edge"
    }
}
set west_half [dict get $half_ends south,west]
set east_half [dict get $half_ends south,east]
if {[tcl::mathfunc::max {*}$west_half] >= [tcl::mathfunc::min {*}$east_half]} {
    fail "the link and crossbar halves of the south edge overlap"
}
if {$failures == $pin_failures} {
    pass [format "%d pins in order, south halves %.1f and %.1f um long" [llength $listed] \
    [um [expr {[tcl::mathfunc::max {*}$west_half] - [tcl::mathfunc::min {*}$west_half]}]] \
    [um [expr {[tcl::mathfunc::max {*}$east_half] - [tcl::mathfunc::min {*}$east_half]}]]]
}

# Routing layers
# Signals stay on M1 to M7, so M8 and M9 carry power alone.
set signal_top [lindex $signal_layers 1]
set clock_top [lindex $clock_layers 1]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach layer [list $signal_top $clock_top] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fail "the flow routes signals up to $layer"
    }
}
dict for {name where} $placed {
    if {[[$tech findLayer [lindex $where 1]] getRoutingLevel] > $top_level} {
        fail "port $name is on [lindex $where 1]"
    }
}
source flow/routed_layers.tcl
lassign [routed_layer_counts $block $top_level] - high_wires
if {$high_wires} {
    fail "$high_wires signal nets are routed above M7"
}
pass "signals on M1 to $signal_top, clocks up to $clock_top"

# Scan flops
set flops 0
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL)} $master_name]} {
        fail "[$inst getName] is a $master_name, which has no scan twin"
    } elseif {[string match SDFH* $master_name]} {
        incr flops
        if {[[$inst findITerm SE] getNet] eq "NULL"} {
            fail "[$inst getName] has its scan enable open"
        }
    }
}
if {!$flops} {
    fail "the design has no scan flops"
}
pass "$flops scan flops, every one with its scan enable"

if {$failures} {
    puts "check_floorplan: FAIL $failures rules broken"
    exit 1
}
puts "check_floorplan: PASS"
