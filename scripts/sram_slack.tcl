# SRAM read and write slack
# DB, SPEF and CORNER (slow or fast) are required, MODE defaults to func. Write paths end at the memory
# inputs and read paths start at the memory outputs. Both are timed with the constraints' derates.

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count 2
foreach name {DB SPEF CORNER} {
    if {![info exists ::env($name)]} {
        error "sram_slack: $name is not set"
    }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    error "sram_slack: unknown corner $corner"
}
if {![file exists $::env(SPEF)]} {
    error "sram_slack: missing parasitics $::env(SPEF)"
}
read_db $::env(DB)
read_corners $corner
set ::clock_tree_built 1
read_constraints [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_spef $::env(SPEF)

# Find the memories and their pins
set inputs {}
set outputs {}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set name [get_full_name $pin]
        if {[regexp {/(r|w)?clk$} $name]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
}
if {$count == 0 || ![llength $inputs] || ![llength $outputs]} {
    error "sram_slack: no memory or memory pins found ($count memories)"
}

# Report the worst path of each kind
proc worst {label args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        error "sram_slack: no $label path"
    }
    set path [lindex $paths 0]
    puts [format "sram_slack: %s %s %.1f ps, from %s to %s" $::corner $label \
        [expr {[$path slack] * 1e12}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "sram_slack: $count memories, [llength $inputs] input and [llength $outputs] output pins"
worst "write setup" -to $inputs -path_delay max
worst "write hold" -to $inputs -path_delay min
worst "read setup" -through $outputs -path_delay max
worst "read hold" -through $outputs -path_delay min
