# Greywacke-PSP constraints (ps, fF)

# Mode
# Sign-off sets SIGNOFF_MODE. The flow runs without it and leaves test_mode and scan_en free, so that shift
# paths get hold repair along with the functional ones. It times the TAP on core_clk, as in capture, which is
# far tighter than tck.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift capture mbist flow}} {
    error "greywacke_psp.sdc: unknown mode $mode"
}
set core_period [expr {$mode eq "shift" ? 10000.0 : 888.8}]

# Core clock
if {$mode eq "shift"} {
    create_clock -name core_clk -period $core_period -waveform {0 4000} [get_ports core_clk]
} else {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
}
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TAP clock
set tap_clocked [expr {$mode in {func mbist}}]
if {$tap_clocked} {
    create_clock -name tck -period 20000 [get_ports tck]
    set_clock_uncertainty -setup 25 [get_clocks tck]
    set_clock_uncertainty -hold 8 [get_clocks tck]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10%, since their views are typical only
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Widen the memories' setup and hold checks by 10% as well
# OpenSTA derates checks only with -cell_check, and takes the early factor for hold, so both factors are 1.10.
set_timing_derate -early -cell_check 1.10 $memories
set_timing_derate -late -cell_check 1.10 $memories

# Test mode
# Hold test_mode low in the functional modes, where tck clocks the TAP registers through the test clock mux.
if {$mode in {func mbist}} {
    set_case_analysis 0 [get_ports test_mode]
}
# Hold test_mode high in scan, where the mux hands core_clk to the TAP registers and the reset follows its pin.
if {$mode in {shift capture}} {
    set_case_analysis 1 [get_ports test_mode]
}
# Hold tck low in scan, since the mux no longer passes it and the tester leaves it idle. The flow does the
# same, so that the TAP registers see core_clk alone.
if {$mode in {shift capture flow}} {
    set_case_analysis 0 [get_ports tck]
}

# Scan enable
# Hold scan_en low outside shift, so clock gates follow their enables and flops capture D.
if {$mode in {func capture mbist}} {
    set_case_analysis 0 [get_ports scan_en]
}
# Hold the scan inputs low in the functional modes, where the chip parks its test controller.
if {$mode in {func mbist}} {
    set_case_analysis 0 [get_ports scan_in*]
}

# MBIST commands
# Hold every memory wrapper's copy of mbist_active high (its QN low), so the MBIST command, not the
# functional request, reaches each memory in this mode.
if {$mode eq "mbist"} {
    set_case_analysis 0 [get_pins *active_copy_reg/QN]
}

# Drivers and loads
# Every port is driven like the output of a neighbor's BUFx4 port buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# Load link outputs with the abutting neighbor's input buffer and a few um of wire.
set_load 2 [get_ports -filter "direction == output" {lrx_* ltx_* bis_* bir_*}]
# Load crossbar outputs with a repeater on the far side of the channel, about 25 um away.
set_load 6 [get_ports -filter "direction == output" {xrq_* xrs_*}]
# Load TAP and scan outputs with the chip's test wiring to its TAP chain and test controller.
set_load 4 [get_ports {tdo tdo_en scan_out*}]

# Port budgets
source /opt/signoff/sdc.tcl

# The register clock pins that a clock port reaches through buffers and the test clock mux
proc port_clock_pins {port} {
    set registers {}
    foreach pin [sta::all_registers -clock_pins] {
        dict set registers [get_full_name $pin] 1
    }
    set found {}
    set nets [get_nets -quiet $port]
    if {![llength $nets]} {
        error "greywacke_psp.sdc: no net on the port $port"
    }
    for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
        set next {}
        foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            if {[dict exists $registers [get_full_name $load]]} {
                lappend found [get_full_name $load]
                continue
            }
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                lappend next [get_nets -quiet -of_objects $output]
            }
        }
        set nets [lsort -unique [concat {*}$next]]
    }
    return [lsort -unique $found]
}

# The words '-clock CLOCK -reference_pin PIN' for the register of a group nearest the group's own mean at
# every corner, and '-clock CLOCK' before the tree
proc group_mean_arrival {clock names} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        return [list -clock $name]
    }
    set wanted {}
    foreach pin_name $names {
        dict set wanted $pin_name 1
    }
    set group [dict filter $pins script {pin corners} {dict exists $wanted [sta::get_full_name $pin]}]
    if {![dict size $group]} {
        error "greywacke_psp.sdc: none of [llength $names] register clock pins is on $name"
    }
    set sums {}
    dict for {pin corners} $group {
        dict for {corner time} $corners {
            dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
        }
    }
    set ranked {}
    dict for {pin corners} $group {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0.0
        dict for {corner time} [dict get $rising $name] {
            set off [expr {max($off, abs($time - [dict get $sums $corner] / [dict size $group]))}]
        }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "greywacke_psp.sdc: no register of the group takes the rising edge of $name"
    }
    return [list -clock $name -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}

# How much later the first reference pin's clock arrives than the second's on the late side, at the corner
# where the first arrives latest, and 0 before the tree
proc arrival_lead {later earlier} {
    if {[llength $later] < 4 || [llength $earlier] < 4} {
        return 0.0
    }
    set clock [lindex $later 1]
    set times {}
    foreach {index words} [list 0 $later 1 $earlier] {
        dict for {key time} [::clock_arrival::edges [lindex [[lindex $words 3] vertices] 0] rise max] {
            lassign $key name corner edge
            if {$name eq $clock && $edge eq "rise"} {
                dict set times $corner $index $time
            }
        }
    }
    set lead 0.0
    set latest -1.0
    dict for {corner pair} $times {
        if {[dict size $pair] == 2 && [dict get $pair 0] > $latest} {
            set latest [dict get $pair 0]
            set lead [expr {[dict get $pair 0] - [dict get $pair 1]}]
        }
    }
    if {$latest < 0} {
        error "greywacke_psp.sdc: no late rising arrival of $clock at both reference pins"
    }
    return [sta::time_sta_ui $lead]
}
set core_arrival [at_mean_arrival core_clk]
set link_inputs [get_ports -filter "direction == input" {lrx_* ltx_* bis_* bir_*}]
set link_outputs [get_ports -filter "direction == output" {lrx_* ltx_* bis_* bir_*}]
set crossbar_inputs [get_ports -filter "direction == input" {xrq_* xrs_*}]
set crossbar_outputs [get_ports -filter "direction == output" {xrq_* xrs_*}]

# Link layer and crossbar
# In shift the tester drives and strobes them at half the shift period, like the scan ports.
if {$mode eq "shift"} {
    set_input_delay {*}$core_arrival -max 5000 [concat $link_inputs $crossbar_inputs]
    set_input_delay {*}$core_arrival -min 0 [concat $link_inputs $crossbar_inputs]
    set_output_delay {*}$core_arrival -max 5000 [concat $link_outputs $crossbar_outputs]
    set_output_delay {*}$core_arrival -min 0 [concat $link_outputs $crossbar_outputs]
} else {
    set_input_delay {*}$core_arrival -max 355 $link_inputs
    set_input_delay {*}$core_arrival -min 0 $link_inputs
    set_output_delay {*}$core_arrival -max 355 $link_outputs
    set_output_delay {*}$core_arrival -min 0 $link_outputs
    set_input_delay {*}$core_arrival -max 445 $crossbar_inputs
    set_input_delay {*}$core_arrival -min 0 $crossbar_inputs
    set_output_delay {*}$core_arrival -max 445 $crossbar_outputs
    set_output_delay {*}$core_arrival -min 0 $crossbar_outputs
}

# TAP
# With test_mode high the TAP registers run on core_clk, and the tester times their pins at half its period.
if {$tap_clocked} {
    set tap_arrival [at_mean_arrival tck]
    set tap_budget 10000
} else {
    set tap_arrival $core_arrival
    set tap_budget [expr {$core_period / 2}]
}
# In func and mbist the hold of tms and tdi counts from the TAP registers' own mean on tck. The flow times
# the TAP on core_clk, whose mean can lie far from theirs, so a stage that sets tap_own_mean, which only
# the ECOs do on extracted wires, counts both budgets from the TAP register nearest their mean, and moves
# the max budget by the late lead at the slow corner to keep the setup of capture. The tree and
# global-route stages pick their reference pins before any wire estimate, and there the same pick cost
# 127 ps of setup from tdi (run cts_47).
if {$mode eq "flow" && [info exists ::tap_own_mean] && $::tap_own_mean} {
    set tap_input_arrival [group_mean_arrival core_clk [port_clock_pins tck]]
    set tap_input_budget [expr {$tap_budget + [arrival_lead $core_arrival $tap_input_arrival]}]
} else {
    set tap_input_arrival $tap_arrival
    set tap_input_budget $tap_budget
}
set_input_delay {*}$tap_input_arrival -max $tap_input_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_input_arrival -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_arrival -max $tap_budget [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_arrival -min 0 [get_ports {tdo tdo_en}]

# Scan
# The tester drives and strobes the scan ports at half the core period, 5 ns in shift.
set scan_budget [expr {$core_period / 2}]
if {$mode in {shift capture flow}} {
    set_input_delay {*}$core_arrival -max $scan_budget [get_ports scan_in*]
    set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
}
# The tester strobes the scan outputs only in shift. In the other modes each follows its scan-out latch,
# which opens half a cycle after the tree's mean arrival, and the port keeps 100 ps for the wire to the
# test controller.
set scan_out_budget [expr {$mode eq "shift" ? $scan_budget : 100}]
set_output_delay {*}$core_arrival -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
if {$mode in {shift flow}} {
    set_input_delay {*}$core_arrival -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
}
# Bound scan_en in the flow by its 5 ns shift budget instead of the core period, since it switches only
# between shift and capture and fans out to every flop and clock gate. Its hold check stays.
if {$mode eq "flow"} {
    set_max_delay 5000 -from [get_ports scan_en]
}

# Reset
# In shift the reset bypasses its synchronizer, so the tester drives it like a scan input. The flow keeps
# the shift hold check, so that repair covers the path into the synchronizer's first stage.
if {$mode eq "shift"} {
    set_input_delay {*}$core_arrival -max $scan_budget [get_ports core_rst_n]
}
if {$mode in {shift flow}} {
    set_input_delay {*}$core_arrival -min 0 [get_ports core_rst_n]
}
# Hold the reset off in capture, since the tester changes it only while shifting and never between the
# launch and capture edges. Its paths to every control flop are timed in shift.
if {$mode eq "capture"} {
    set_case_analysis 1 [get_ports core_rst_n]
}
# Bound the asynchronous reset pin at one core period, and drop its hold check, since the pin has no timing
# relation to core_clk. Outside scan it reaches only its synchronizer's first stage.
if {$mode in {func mbist flow}} {
    set_max_delay -ignore_clock_latency 888.8 -from [get_ports core_rst_n]
}
if {$mode in {func mbist}} {
    set_false_path -hold -from [get_ports core_rst_n]
}

# TAP and core crossings
# Bound the MBIST start, select and status crossings at one core period, so each bit reaches its
# synchronizer or capture register in time, and drop their hold checks, since the clocks are asynchronous.
if {$tap_clocked} {
    set_max_delay -ignore_clock_latency 888.8 -from [get_clocks tck] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency 888.8 -from [get_clocks core_clk] -to [get_clocks tck]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
}
