# Register clock power and units of the cells
# Usage: env POWER_DIR=<sign-off out>/power OUT_DIR=<folder> openroad -exit -no_init scripts/power_detail.tcl
# The session repeats sign-off's power session from the files that its power check wrote: its libraries,
# database, extraction, port loads and the workload's activity. OpenSTA gives power by instance only, so
# each register is read again with every pin but CLK held still at its duty, which leaves the internal
# power that the clock alone causes (registers.tsv).
# Synthesis names only registers, clock gates and memories after their unit. Every other cell takes the
# unit of the nearest named cell that it feeds, found backward from the named cells' data pins, and cells
# that feed only output ports take "(output ports)" (units.tsv). Clock pins are not followed, so the
# tree's buffers keep no unit.

source scripts/clock_branch.tcl
if {![info exists ::env(POWER_DIR)] || ![info exists ::env(OUT_DIR)]} {
    error "power_detail: set POWER_DIR and OUT_DIR"
}
set folder $::env(POWER_DIR)
foreach file {power.tcl ports.sdc instances.tsv} {
    if {![file exists $folder/$file]} {
        error "power_detail: $folder/$file is missing"
    }
}
file mkdir $::env(OUT_DIR)

# Take sign-off's inputs from its script
namespace eval ::so {}
set source [open $folder/power.tcl]
set text [read $source]
close $source
foreach key {libs odb spef annotate} {
    if {![regexp -line "^set ::so::$key (.*)\$" $text - value]} {
        error "power_detail: $folder/power.tcl sets no $key"
    }
    eval [list set ::so::$key] $value
}
foreach file [concat $::so::libs [list $::so::odb $::so::annotate]] {
    if {![file exists $file]} {
        error "power_detail: $file is missing"
    }
}

# Load as sign-off does
puts "power_detail: reading $::so::odb with [llength $::so::libs] libraries"
foreach lib $::so::libs {
    read_liberty $lib
}
read_db $::so::odb
if {$::so::spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
    read_spef $::so::spef
    sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $folder/ports.sdc
puts "power_detail: annotating the workload's activity"
source $::so::annotate
set block [ord::get_db_block]

# Read sign-off's figure for each instance
set signed {}
set source [open $folder/instances.tsv]
gets $source
while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "power_detail: unparsed line in $folder/instances.tsv: $line"
    }
    dict set signed [lindex $fields 0] [lindex $fields 5]
}
close $source

# Power of every register as the workload runs
set registers {}
set worst_difference 0.0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {![regexp {^(SDF|DFF|DLL|DHL)} $cell]} continue
    set name [string map {\\ {}} [get_full_name $inst]]
    if {![dict exists $signed $name]} {
        error "power_detail: $name is not in $folder/instances.tsv"
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set worst_difference [expr {max($worst_difference, abs([lindex $power 3] - [dict get $signed $name]))}]
    lappend registers [list $inst $name $cell $power]
}
if {![llength $registers]} {
    error "power_detail: the design has no register"
}
puts [format "power_detail: %d registers, at most %.3g uW from sign-off's figure" [llength $registers] [expr {$worst_difference * 1e6}]]
if {$worst_difference > 1e-9} {
    error "power_detail: the session does not repeat sign-off's power"
}

# Hold every pin but the clock still at its duty
# Every duty is read before any is set, since each change makes the timer propagate the activity again.
set still_pins {}
foreach entry $registers {
    set inst [lindex $entry 0]
    set clocked 0
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_name [$pin port]] eq "CLK"} {
            set clocked 1
            continue
        }
        lappend still_pins $pin [lindex [get_property $pin activity] 1]
    }
    if {!$clocked} {
        error "power_detail: [lindex $entry 1] has no connected CLK pin"
    }
}
foreach {pin duty} $still_pins {
    sta::set_power_pin_activity $pin 0 $duty
}

# Write each register's power with and without its data
puts "power_detail: reading the registers again with their data still"
set out [open $::env(OUT_DIR)/registers.tsv w]
puts $out "instance\tcell\tbranch\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w"
foreach entry $registers {
    lassign $entry inst name cell power
    set still [sta::instance_power $inst [sta::cmd_scene]]
    set branch [clock_branch [[sta::sta_to_db_inst $inst] findITerm CLK]]
    puts $out [join [list $name $cell $branch {*}$power [lindex $still 0]] \t]
}
close $out
puts "power_detail: wrote $::env(OUT_DIR)/registers.tsv"

# Seed the units from the names
set unit {}
set queue {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^([^.]+)\.} $name - prefix]} {
        dict set unit $inst $prefix
        lappend queue $inst
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set unit $inst "(top module)"
        lappend queue $inst
    }
}
set named [llength $queue]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![dict exists $unit $inst]} {
            dict set unit $inst "(output ports)"
            lappend queue $inst
        }
    }
}

# Give each cell the unit of the nearest cell that it feeds
set clock_pins {CLK clk rclk wclk}
set visited {}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set owner [dict get $unit $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $visited $net]} continue
        dict set visited $net 1
        foreach other [$net getITerms] {
            set driver [$other getInst]
            if {[$other isOutputSignal] && ![dict exists $unit $driver] && ![[$driver getMaster] isBlock]} {
                dict set unit $driver $owner
                lappend queue $driver
            }
        }
    }
}
puts "power_detail: $named cells named after a unit, [expr {[llength $queue] - $named}] more reached from them"

set out [open $::env(OUT_DIR)/units.tsv w]
puts $out "instance\tunit"
foreach inst [$block getInsts] {
    if {[dict exists $unit $inst]} {
        puts $out "[string map {\\ ""} [$inst getName]]\t[dict get $unit $inst]"
    }
}
close $out
puts "power_detail: wrote $::env(OUT_DIR)/units.tsv"
