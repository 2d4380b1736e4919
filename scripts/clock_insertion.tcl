# Register clock insertion at one corner
# Usage: env CORNER=slow|typical|fast [DB=final.odb SPEF=final.spef MODE=func SAMPLE=port] openroad -exit -no_init scripts/clock_insertion.tcl
# One corner a session, as the hand-off views run. The typical corner reads the slow corner's files with
# _TT_ for _SS_. SAMPLE names an input port whose worst hold path is reported with the clock expanded.

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count [expr {[info exists ::env(THREAD_COUNT)] ? $::env(THREAD_COUNT) : 1}]
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow typical fast}} {
    error "clock_insertion: set CORNER to slow, typical or fast"
}
set corner $::env(CORNER)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/final.spef"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# Pick the corner's libraries
switch $corner {
    slow {set libs $slow_libs}
    fast {set libs $fast_libs}
    typical {set libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]}
}
foreach file [concat $libs $macro_libs [list $database $parasitics]] {
    if {![file exists $file]} {
        error "clock_insertion: $file is missing"
    }
}

# Load the database and its extraction
puts "clock_insertion: reading $database at the $corner corner"
read_db $database
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
read_spef $parasitics
set ::clock_tree_built 1
read_constraints $mode

# Collect each register's latency, midway between early and late as sign-off takes it
puts "clock_insertion: timing $mode"
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies core_clk]} {
    error "clock_insertion: core_clk reaches no register"
}

# Report count, mean, spread and percentiles for a set of latencies in ps
proc report_spread {label values} {
    global corner mode
    set count [llength $values]
    if {!$count} {
        error "clock_insertion: no register in $label"
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set squares 0.0
    foreach value $values {
        set squares [expr {$squares + ($value - $mean) ** 2}]
    }
    set deviation [expr {sqrt($squares / $count)}]
    set first [lindex $sorted [expr {max(0, int(ceil(0.01 * $count)) - 1)}]]
    set last [lindex $sorted [expr {min($count - 1, int(ceil(0.99 * $count)) - 1)}]]
    puts [format "clock insertion: %s %s %-22s %6d registers, mean %.1f ps, min %.1f, max %.1f, deviation %.1f, 1st %.1f, 99th %.1f" \
        $corner $mode $label $count $mean [lindex $sorted 0] [lindex $sorted end] $deviation $first $last]
}

# Split the core clock's registers into flops and latches
dict for {clock pins} $latencies {
    set all {}
    set flops {}
    set latches {}
    dict for {pin corners} $pins {
        set value [expr {[lindex [dict values $corners] 0] * 1e12}]
        lappend all $value
        if {[regexp {^(DLL|DHL)} [get_property [$pin instance] ref_name]]} {
            lappend latches $value
        } else {
            lappend flops $value
        }
    }
    report_spread "$clock all" $all
    if {[llength $latches]} {
        report_spread "$clock flops" $flops
        report_spread "$clock latches" $latches
    }
}

# Report one port's worst hold path with the clock expanded
if {[info exists ::env(SAMPLE)]} {
    set port [get_ports -quiet $::env(SAMPLE)]
    if {$port eq ""} {
        error "clock_insertion: no port $::env(SAMPLE)"
    }
    puts "clock_insertion: worst hold path from $::env(SAMPLE)"
    report_checks -path_delay min -from $port -format full_clock_expanded -fields {slew cap} -digits 1
}
