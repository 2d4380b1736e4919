# Constraint read-back of greywacke_psp in OpenSTA

source flow/settings.tcl
source flow/backend_settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set sdc $::env(SDC)
set expected $::env(EXPECTED)

proc fail {message} {
    puts "read_back_sdc: FAIL: $message"
    exit 1
}

foreach file [list $netlist $spef $sdc $expected] {
    if {![file exists $file]} {
        fail "missing input $file"
    }
}

# Read the libraries, the netlist and the parasitics
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef
puts "read_back_sdc: $netlist with $spef at the $corner corner"

# Read the mode's constraints
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc not read: $message"
}
puts "read_back_sdc: read $sdc"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Compare the worst slacks with the flow's timing of the same mode and corner
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "read_back_sdc: %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $mode $corner $setup $setup_tns $hold $hold_tns]
set source [open $expected]
set log [read $source]
close $source
set pattern "views: final $mode $corner: setup WNS (\\S+) ps TNS (\\S+) ps, hold WNS (\\S+) ps TNS (\\S+) ps"
if {![regexp $pattern $log line flow_setup flow_setup_tns flow_hold flow_hold_tns]} {
    fail "no figures for $mode $corner in $expected"
}
puts "read_back_sdc: the flow gave $line"
set problems 0
foreach {name value reference} [list "setup WNS" $setup $flow_setup "setup TNS" $setup_tns $flow_setup_tns \
    "hold WNS" $hold $flow_hold "hold TNS" $hold_tns $flow_hold_tns] {
    # TNS sums thousands of endpoints, so it is held to 0.1% besides the rounding of the log
    set tolerance [expr {0.051 + 0.001 * abs($reference)}]
    if {abs($value - $reference) > $tolerance} {
        puts [format "read_back_sdc: %s %.1f ps differs from the flow's %.1f ps" $name $value $reference]
        incr problems
    }
}
if {$problems} {
    fail "$problems figures differ from the flow's timing"
}
puts "read_back_sdc: PASS: $sdc gives the flow's timing in $mode at the $corner corner"
