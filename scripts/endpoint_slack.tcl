# Endpoint slack under one parasitic estimate
# DB, PARASITICS (placement, global_routing or spef:FILE) and OUT are required. ENDPOINTS names a file of
# pins to time, else the 300 worst endpoints are written. WIRE_RC gives signal and clock wire values in
# kohm/um and fF/um, and CAP_SCALE scales every signal layer's capacitance. POWER set to 1 also prints
# the vectorless power at the slow corner with OpenSTA's default input activity, for comparing stages
# and releases only.

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count 2
foreach name {DB PARASITICS OUT} {
    if {![info exists ::env($name)]} {
        error "endpoint_slack: $name is not set"
    }
}
read_db $::env(DB)
read_corners slow
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Load the parasitics
set parasitics $::env(PARASITICS)
if {[string match spef:* $parasitics]} {
    read_spef [string range $parasitics 5 end]
} else {
    if {[info exists ::env(WIRE_RC)]} {
        lassign $::env(WIRE_RC) resistance capacitance clock_resistance clock_capacitance
        set_wire_rc -signal -resistance $resistance -capacitance $capacitance
        set_wire_rc -clock -resistance $clock_resistance -capacitance $clock_capacitance
    }
    if {[info exists ::env(CAP_SCALE)]} {
        scale_signal_layer_capacitance $::env(CAP_SCALE)
    }
    estimate_parasitics -$parasitics
}
report_worst_slack -max

# Vectorless power of the stage
if {[info exists ::env(POWER)] && $::env(POWER)} {
    set report [file rootname $::env(OUT)].power.rpt
    report_power -digits 6 > $report
    set source [open $report]
    set total ""
    regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $source] - total
    close $source
    if {![string is double -strict $total] || $total <= 0} {
        error "endpoint_slack: no power from the design ($total)"
    }
    puts [format "endpoint_slack: power with %s parasitics: %.2f mW" $parasitics [expr {$total * 1e3}]]
}

# Write slack, arrival, required time and capture clock delay in ps
proc write_end {out name path_end} {
    puts $out [format "%s,%.1f,%.1f,%.1f,%.1f" $name [expr {[$path_end slack] * 1e12}] \
        [expr {[$path_end data_arrival_time] * 1e12}] [expr {[$path_end data_required_time] * 1e12}] \
        [expr {[$path_end target_clk_delay] * 1e12}]]
}
set out [open $::env(OUT) w]
if {[info exists ::env(ENDPOINTS)]} {
    set file [open $::env(ENDPOINTS)]
    set names [split [string trim [read $file]] \n]
    close $file
    foreach name $names {
        set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1] 0]
        if {$path_end eq ""} {
            error "endpoint_slack: no path to $name"
        }
        write_end $out $name $path_end
    }
} else {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1] {
        write_end $out [get_full_name [$path_end pin]] $path_end
    }
}
close $out
puts "endpoint_slack: wrote $::env(OUT)"
