# Port timing of the block or of its Liberty model, in OpenSTA

source flow/settings.tcl
source flow/backend_settings.tcl
set role $::env(ROLE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set period 888.8
set tap_period 20000

proc fail {message} {
    puts "compare_liberty: FAIL: $message"
    exit 1
}

# Every port of the pin table but the clocks, timed on core_clk or, at the TAP, on tck
foreach file [list $::env(PINS) $::env(SDC)] {
    if {![file exists $file]} {
        fail "missing input $file"
    }
}
set tap_ports {tms tdi tdo tdo_en}
set clock_ports {core_clk tck}
set source [open $::env(PINS)]
set table {}
set inputs {}
set outputs {}
foreach line [split [read $source] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] pin direction
    lappend table $pin $direction
    if {$pin in $clock_ports} continue
    if {$direction eq "input"} {
        lappend inputs $pin
    } elseif {$direction eq "output"} {
        lappend outputs $pin
    } else {
        fail "pin $pin has direction $direction"
    }
}
close $source
if {[llength $inputs] < 100 || [llength $outputs] < 100} {
    fail "$::env(PINS) gives [llength $inputs] inputs and [llength $outputs] outputs"
}

if {$role eq "block"} {
    # Read the block with its parasitics and the constraints that the model was written from
    foreach file [list $::env(NETLIST) $::env(SPEF)] {
        if {![file exists $file]} {
            fail "missing input $file"
        }
    }
    set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
    foreach lib [concat $libs $macro_libs] {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design $design
    read_spef $::env(SPEF)
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_sdc $::env(SDC)

    # Time each port alone from the clock pin, as the model counts it
    # The budgets stand relative to the mean register clock, which the model holds inside its arcs, so
    # each port gets a zero delay from the clock edge at the pin instead, and no uncertainty.
    unset_clock_uncertainty -setup -hold [all_clocks]
    unset_input_delay [get_ports $inputs]
    unset_output_delay [get_ports $outputs]
} elseif {$role eq "model"} {
    # Read the model in a wrapper that instantiates it
    # LIBERTY names one model for every delay, or a late and an early model for max and min delays.
    set models $::env(LIBERTY)
    if {[llength $models] ni {1 2}} {
        fail "LIBERTY names [llength $models] models"
    }
    foreach model $models usage [expr {[llength $models] == 2 ? {-max -min} : {{}}}] {
        if {![file exists $model]} {
            fail "missing input $model"
        }
        if {[catch {read_liberty {*}$usage $model} message]} {
            fail "$model not read: $message"
        }
    }

    # Compare each model's pins with the pin table
    set widths {}
    set directions {}
    set listed {}
    foreach {pin direction} $table {
        lappend listed $pin
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $pin - bus bit
        set width [expr {$bit eq "" ? 0 : $bit + 1}]
        if {![dict exists $widths $bus] || [dict get $widths $bus] < $width} {
            dict set widths $bus $width
        }
        dict set directions $bus $direction
    }
    foreach library [get_libs *] model $models {
        set cell_name [get_name $library]/$design
        if {![llength [get_lib_cells -quiet $cell_name]]} {
            fail "$model has no cell $design"
        }
        set missing [lmap pin $listed {expr {[llength [get_lib_pins -quiet $cell_name/$pin]] ? [continue] : $pin}}]
        set extra {}
        foreach pin [get_lib_pins $cell_name/*] {
            set name [get_name $pin]
            regexp {^[^\[]+} $name bus
            if {![dict exists $widths $bus] && $bus ni {VDD VSS}} {
                lappend extra $name
            }
        }
        if {[llength $missing] || [llength $extra]} {
            fail "the model's pins differ from the pin table: [llength $missing] missing ([lrange $missing 0 4]),\
                [llength $extra] not in the table ([lrange $extra 0 4])"
        }
        puts "compare_liberty: the model [file tail $model] has all [llength $listed] pins of the table"
    }

    # Write and link the wrapper
    set wrapper [file rootname $output].wrapper.v
    set target [open $wrapper w]
    puts $target "module ${design}_model ("
    puts $target "    [join [dict keys $widths] ",\n    "]\n);"
    set connections {}
    dict for {bus width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $target "    [dict get $directions $bus] $range$bus;"
        lappend connections ".$bus\($bus\)"
    }
    puts $target "    $design model ([join $connections {, }]);\nendmodule"
    close $target
    read_verilog $wrapper
    link_design ${design}_model

    # Clock the model at its pins, with the block's loads
    # The clocks are propagated, since with an ideal clock the tool takes the model's clock tree delay off
    # every arc.
    create_clock -name core_clk -period $period [get_ports core_clk]
    create_clock -name tck -period $tap_period [get_ports tck]
    set_propagated_clock [all_clocks]

    # Derate the model's delays as the block's constraints derate every cell, as the chip's timing will
    set source [open $::env(SDC)]
    set constraints [read $source]
    close $source
    set derates [regexp -all -line -inline {^set_timing_derate -(early|late) -cell_delay ([0-9.]+)$} $constraints]
    if {[llength $derates] != 6} {
        fail "no early and late cell derates in $::env(SDC)"
    }
    foreach {- edge factor} $derates {
        set_timing_derate -$edge -cell_delay $factor
    }
    set loads [regexp -all -line -inline {^set_load [0-9.]+ \[get_ports [^\]]+\]$} $constraints]
    if {[llength $loads] != 3} {
        fail "[llength $loads] port loads in $::env(SDC), not 3"
    }
    foreach line $loads {
        eval $line
    }
} else {
    fail "unknown role $role"
}

# Measure each port at each edge of its data
# Setup at an input is what the capture period leaves of the slack, hold the negative of the hold slack,
# and clock to output the arrival at the output from the launching clock's rising edge at its pin. Each
# is read from the port's worst slack. With the port at the clock source and the registers behind the
# tree, launch and capture share no clock path, so no reconvergence credit is lost. A quantity without
# a path is written as none. A port that reaches no timing check reads a slack of exactly zero, so a
# path search decides that case.
proc port_slack {port direction delay transition} {
    set slack [get_property [get_ports $port] slack_${delay}_$transition]
    if {![string is double -strict $slack]} {
        fail "$port has slack_${delay}_$transition $slack"
    }
    if {abs($slack) > 1e6} {
        return ""
    }
    if {$slack == 0.0} {
        set through [expr {$direction eq "input" ? "-${transition}_from" : "-${transition}_to"}]
        if {![llength [find_timing_paths $through [get_ports $port] -path_delay $delay]]} {
            return ""
        }
    }
    return $slack
}
set core_inputs [lmap port $inputs {expr {$port in $tap_ports ? [continue] : $port}}]
set core_outputs [lmap port $outputs {expr {$port in $tap_ports ? [continue] : $port}}]
set_input_delay 0 -clock core_clk [get_ports $core_inputs]
set_output_delay 0 -clock core_clk [get_ports $core_outputs]
set_input_delay 0 -clock tck [get_ports {tms tdi}]
set_output_delay 0 -clock tck [get_ports {tdo tdo_en}]
set target [open $output w]
puts $target "port,direction,quantity,transition,ps"
set found 0
foreach port [concat $inputs $outputs] {
    set direction [expr {$port in $inputs ? "input" : "output"}]
    set cycle [expr {$port in $tap_ports ? $tap_period : $period}]
    set quantities [expr {$direction eq "input" ? {setup max hold min} : {clock_to_output_max max clock_to_output_min min}}]
    foreach {quantity delay} $quantities {
        foreach transition {rise fall} {
            set slack [port_slack $port $direction $delay $transition]
            if {$slack eq ""} {
                set value none
            } else {
                incr found
                set value [format %.2f [expr {$delay eq "max" ? $cycle - $slack : ($direction eq "input" ? -$slack : $slack)}]]
            }
            puts $target "$port,$direction,$quantity,$transition,$value"
        }
    }
}
close $target
if {!$found} {
    fail "no port has a path"
}
puts "compare_liberty: PASS: $role at the $corner corner, [llength $inputs] inputs and [llength $outputs] outputs timed, $found quantities with a path, written to $output"
