# Hold cell census of one stage
# Usage: env DB=7_cts.odb OUT=7_cts.hold.tsv [PREVIOUS=earlier.hold.tsv] openroad -exit -no_init scripts/hold_census.tcl
# Hold cells are the buffers that repair_timing -hold adds, named hold followed by a number, at the tree,
# global route and the ECO alike. Each is classed from the netlist alone, by the registers, gates,
# memories and ports in its fan-out and fan-in cones. A timed path for each cell took about two seconds.

source scripts/clock_branch.tcl
set hold_pattern {^hold[0-9]+$}
set register_pattern {^(SDF|DFF|DLL|DHL)}
# Levels of logic searched behind a hold cell for ports and registers
set cone_depth 12
foreach name {DB OUT} {
    if {![info exists ::env($name)]} {
        error "hold_census: $name is not set"
    }
}
foreach name {DB PREVIOUS} {
    if {[info exists ::env($name)] && ![file exists $::env($name)]} {
        error "hold_census: $::env($name) is missing"
    }
}
set stage [file rootname [file tail $::env(DB)]]

puts "hold_census: reading $::env(DB)"
read_db $::env(DB)
set block [ord::get_db_block]

# Count the flow's cells by name prefix, so that hold cells under another name show up between stages
set names {}
set prefixes {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    dict set names $name $inst
    if {![regexp {[.\[]} $name]} {
        dict incr prefixes [regsub -all {[0-9]+} $name N]
    }
}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr cells [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}
puts "hold_census: $stage: $cells standard cells without taps and fillers"
foreach prefix [lsort [dict keys $prefixes]] {
    puts [format "hold_census: %s: %6d cells named %s" $stage [dict get $prefixes $prefix] $prefix]
}

# Read the census of the stage before
set previous {}
if {[info exists ::env(PREVIOUS)]} {
    set source [open $::env(PREVIOUS)]
    gets $source
    while {[gets $source line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 5} {
            error "hold_census: unparsed line in $::env(PREVIOUS): $line"
        }
        dict set previous [lindex $fields 0] [lindex $fields 2]
    }
    close $source
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Pins that a cell drives through logic, up to cone_depth levels: {instance pin} pairs of registers,
# clock gates and memories, and "port NAME" for output ports
proc sinks_of {inst} {
    global register_pattern cone_depth
    set found {}
    set level [list $inst]
    set seen [dict create $inst 1]
    for {set depth 0} {$depth < $cone_depth && [llength $level]} {incr depth} {
        set next {}
        foreach cell $level {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                foreach port [$net getBTerms] {
                    lappend found [list port [$port getName]]
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set other [$load getInst]
                    set master [$other getMaster]
                    if {[regexp $register_pattern [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
                        lappend found [list $other [[$load getMTerm] getName]]
                    } elseif {![dict exists $seen $other]} {
                        dict set seen $other 1
                        lappend next $other
                    }
                }
            }
        }
        set level $next
    }
    return $found
}

# Input ports and registers in the fan-in cone of a cell, up to cone_depth levels of logic
proc sources_of {inst} {
    global register_pattern cone_depth
    set ports {}
    set registers {}
    set level [list $inst]
    set seen [dict create $inst 1]
    for {set depth 0} {$depth < $cone_depth && [llength $level]} {incr depth} {
        set next {}
        foreach cell $level {
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                foreach port [$net getBTerms] {
                    dict set ports [$port getName] 1
                }
                set driver [driver_of $net]
                if {$driver eq ""} continue
                set other [$driver getInst]
                if {[dict exists $seen $other]} continue
                dict set seen $other 1
                set master [$other getMaster]
                if {[regexp $register_pattern [$master getName]] || [$master isBlock]} {
                    dict set registers $other 1
                } else {
                    lappend next $other
                }
            }
        }
        set level $next
    }
    return [list [dict keys $ports] [dict keys $registers]]
}

# Class of a hold cell
proc hold_class {inst} {
    global register_pattern
    set sinks [sinks_of $inst]
    lassign [sources_of $inst] ports registers
    set ends {}
    set gate_enable 0
    foreach sink $sinks {
        lassign $sink cell pin
        if {$cell eq "port"} {
            if {[string match scan_out* $pin]} {
                return [list "scan and lockup" $pin]
            }
            continue
        }
        set master [$cell getMaster]
        if {[$master isBlock]} {
            return [list "memory input" [string map {\\ ""} [$cell getName]]/$pin]
        }
        if {$pin eq "SI" || ([regexp {^(DLL|DHL)} [$master getName]] && $pin eq "D")} {
            return [list "scan and lockup" [string map {\\ ""} [$cell getName]]/$pin]
        }
        if {[string match ICG* [$master getName]]} {
            set gate_enable 1
        } elseif {[regexp $register_pattern [$master getName]]} {
            lappend ends $cell
        }
    }
    foreach port [lsort $ports] {
        if {[regexp {^(scan_in|scan_en)} $port]} {
            return [list "scan and lockup" $port]
        }
    }
    foreach port [lsort $ports] {
        if {![regexp {^(core_clk|tck)$} $port]} {
            return [list "port input [regsub {\[[0-9]+\]$} $port {}]" $port]
        }
    }
    if {$gate_enable} {
        return [list "clock gate enable" -]
    }
    if {[llength $ends] && [llength $registers]} {
        set to {}
        foreach cell $ends {
            dict set to [clock_branch [$cell findITerm CLK]] 1
        }
        foreach cell $registers {
            set clock [$cell findITerm CLK]
            if {$clock ne "NULL" && ![dict exists $to [clock_branch $clock]]} {
                return [list "register, across branches" [string map {\\ ""} [$cell getName]]]
            }
        }
        return [list "register, same branch" [string map {\\ ""} [[lindex $ends 0] getName]]]
    }
    lassign [lindex $sinks 0] cell pin
    if {$cell eq ""} {
        return [list "other" "drives nothing"]
    }
    return [list "other" [expr {$cell eq "port" ? $pin : "[string map {\\ ""} [$cell getName]]/$pin"}]]
}

# Class every hold cell
set out [open $::env(OUT) w]
puts $out "name\tcell\tclass\tdetail\tnew"
set counts {}
set new_counts {}
set total 0
set new 0
dict for {name inst} $names {
    if {![regexp $hold_pattern $name]} continue
    incr total
    if {$total % 1000 == 0} {
        puts "hold_census: $stage: classed $total hold cells"
    }
    lassign [hold_class $inst] class detail
    set is_new [expr {![dict exists $previous $name]}]
    puts $out [join [list $name [[$inst getMaster] getName] $class $detail $is_new] \t]
    dict incr counts $class
    if {$is_new} {
        dict incr new_counts $class
        incr new
    }
}
close $out

# Report the census
set removed {}
dict for {name class} $previous {
    if {![dict exists $names $name]} {
        dict incr removed $class
    }
}
set removed_total [tcl::mathop::+ 0 {*}[dict values $removed]]
puts [format "hold census: %s: %d hold cells, %d new, %d removed since %s" $stage $total $new $removed_total \
    [expr {[info exists ::env(PREVIOUS)] ? [file tail $::env(PREVIOUS)] : "nothing"}]]
foreach class [lsort [dict keys [dict merge $counts $removed]]] {
    puts [format "hold census: %s: %-28s %6d, %6d new, %6d removed" $stage $class \
        [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}] \
        [expr {[dict exists $new_counts $class] ? [dict get $new_counts $class] : 0}] \
        [expr {[dict exists $removed $class] ? [dict get $removed $class] : 0}]]
}
puts "hold_census: wrote $::env(OUT)"
