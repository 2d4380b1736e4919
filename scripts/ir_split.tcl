# IR drop split by grid level
# Usage: env DB=final.odb IR_INPUTS=<sign-off ir folder>/VDD.tcl NET=VDD openroad -exit -no_init scripts/ir_split.tcl
# The instance powers, feed points and layer resistances are read as data from the script that sign-off's
# ir check wrote, so the split uses exactly its load. Each solve makes some levels nearly ideal, and the
# drop that is left belongs to the levels still resistive.

foreach name {DB IR_INPUTS NET} {
    if {![info exists ::env($name)]} {
        error "ir_split: $name is not set"
    }
}
foreach name {DB IR_INPUTS} {
    if {![file exists $::env($name)]} {
        error "ir_split: $::env($name) is missing"
    }
}
set net_name $::env(NET)

# Read the load and feed points
set source [open $::env(IR_INPUTS)]
set text [read $source]
close $source
foreach key {watts ohms sources volts} {
    if {![regexp "\nset ::so::$key (\[^\n\]+)\n" $text -> value]} {
        error "ir_split: $::env(IR_INPUTS) gives no $key"
    }
    set $key [lindex [eval list $value] 0]
}
unset text

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
    error "ir_split: no net $net_name"
}

# Set supplies and instance powers
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
set powered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        incr powered
    }
}
if {!$powered} {
    error "ir_split: no instance of $::env(DB) has a power in $::env(IR_INPUTS)"
}

# Feed the net at the bump points
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_split_source]
}
set pin [odb::dbBPin_create $port]
foreach feed $sources {
    odb::dbBox_create $pin [$tech findLayer [lindex $feed 0]] {*}[lindex $feed 1]
}
$pin setPlacementStatus FIRM

# Solve with one group of levels resistive at a time
proc worst_drop {ohms ideal path} {
    global net_name volts tech
    dict for {layer value} $ohms {
        [$tech findLayer $layer] setResistance [expr {$layer in $ideal ? 1e-6 : $value}]
    }
    analyze_power_grid -net $net_name -voltage_file $path
    set source [open $path]
    gets $source
    set worst 0.0
    set count 0
    while {[gets $source line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
        incr count
    }
    close $source
    if {!$count} {
        error "ir_split: $path holds no voltage"
    }
    return $worst
}

set rails {M1 V1 M2}
set stacks {V2 M3 V3 M4 V4}
set straps {M5 V5 M6 V6}
set folder [file dirname $::env(DB)]
set all [worst_drop $ohms {} $folder/ir_split_all.csv]
set above_rails [worst_drop $ohms $rails $folder/ir_split_above_rails.csv]
set above_stacks [worst_drop $ohms [concat $rails $stacks] $folder/ir_split_above_stacks.csv]
set top [worst_drop $ohms [concat $rails $stacks $straps] $folder/ir_split_top.csv]

# Report each level's share of the worst drop
proc report_share {label drop} {
    global net_name volts
    puts [format "ir split: %s %-38s %6.2f mV %5.2f%%" $net_name $label [expr {$drop * 1e3}] [expr {100 * $drop / $volts}]]
}
report_share "whole grid" $all
report_share "M7 to M9 with V7 and V8" $top
report_share "M5 and M6 straps with V5 and V6" [expr {$above_stacks - $top}]
report_share "via stacks from M2 to M5" [expr {$above_rails - $above_stacks}]
report_share "M1 and M2 rails with V1" [expr {$all - $above_rails}]
