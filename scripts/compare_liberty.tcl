# Port timing of the block or of its Liberty model, in OpenSTA

source flow/settings.tcl
source flow/backend_settings.tcl
set role $::env(ROLE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set period 888.8

proc fail {message} {
    puts "compare_liberty: FAIL: $message"
    exit 1
}

# Ports sampled at both halves of the south edge, the first, middle and last bit of each data bus
set inputs {
    lrx_data[0] lrx_data[255] lrx_data[511] lrx_hdr[0] lrx_hdr[155] lrx_valid ltx_credit
    bis_credit bir_valid bir_hdr[11] xrs_data[0] xrs_data[255] xrs_data[511] xrs_hdr[0] xrs_valid xrq_credit
}
set outputs {
    ltx_data[0] ltx_data[255] ltx_data[511] ltx_hdr[0] ltx_valid ltx_up lrx_ready lrx_wb_ready
    bis_valid bis_hdr[57] bir_ready xrq_data[0] xrq_data[255] xrq_data[511] xrq_hdr[0] xrq_valid xrq_up xrs_credit
}

if {$role eq "block"} {
    # Read the block with its parasitics and the constraints that the model was written from
    foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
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

    # Time each sampled port alone from the clock pin, as the model counts it
    # The budgets stand relative to the mean register clock, which the model holds inside its arcs, so
    # each port gets a zero delay from the clock edge at the pin instead, and no uncertainty.
    unset_clock_uncertainty -setup -hold [get_clocks core_clk]
    unset_input_delay [get_ports $inputs]
    unset_output_delay [get_ports $outputs]
} elseif {$role eq "model"} {
    # Read the model in a wrapper that instantiates it
    foreach file [list $::env(LIBERTY) $::env(PINS) $::env(SDC)] {
        if {![file exists $file]} {
            fail "missing input $file"
        }
    }
    if {[catch {read_liberty $::env(LIBERTY)} message]} {
        fail "$::env(LIBERTY) not read: $message"
    }
    set cell [get_lib_cells */$design]
    if {![llength $cell]} {
        fail "$::env(LIBERTY) has no cell $design"
    }

    # Compare the model's pins with the pin table
    set source [open $::env(PINS)]
    set widths {}
    set directions {}
    set table {}
    foreach line [split [read $source] \n] {
        if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
        lassign [split $line ,] pin direction
        lappend table $pin
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $pin - bus bit
        set width [expr {$bit eq "" ? 0 : $bit + 1}]
        if {![dict exists $widths $bus] || [dict get $widths $bus] < $width} {
            dict set widths $bus $width
        }
        dict set directions $bus $direction
    }
    close $source
    set cell_name [get_name [lindex [get_libs *] 0]]/[get_name $cell]
    set missing [lmap pin $table {expr {[llength [get_lib_pins -quiet $cell_name/$pin]] ? [continue] : $pin}}]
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
    set listed $table
    puts "compare_liberty: the model has all [llength $listed] pins of the table"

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

    # Clock the model at its pin, with the block's loads
    # The clock is propagated, since with an ideal clock the tool takes the model's clock tree delay off
    # every arc.
    create_clock -name core_clk -period $period [get_ports core_clk]
    set_propagated_clock [get_clocks core_clk]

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
    set_load 2 [get_ports -filter "direction == output" {lrx_* ltx_* bis_* bir_*}]
    set_load 6 [get_ports -filter "direction == output" {xrq_* xrs_*}]
} else {
    fail "unknown role $role"
}

# Measure each sampled port
set_input_delay 0 -clock core_clk [get_ports $inputs]
set_output_delay 0 -clock core_clk [get_ports $outputs]
set target [open $output w]
puts $target "port,direction,quantity,ps"
set missing 0
foreach port $inputs {
    foreach {quantity delay} {setup max hold min} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
            puts "compare_liberty: no $quantity path from $port"
            incr missing
            continue
        }
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        # Setup at the pin is what the period leaves, hold the negative of the hold slack
        set value [expr {$quantity eq "setup" ? $period - $slack : -$slack}]
        puts $target [format "%s,input,%s,%.1f" $port $quantity $value]
    }
}
foreach port $outputs {
    foreach {quantity delay} {clock_to_output_max max clock_to_output_min min} {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
            puts "compare_liberty: no $quantity path to $port"
            incr missing
            continue
        }
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        set value [expr {$delay eq "max" ? $period - $slack : $slack}]
        puts $target [format "%s,output,%s,%.1f" $port $quantity $value]
    }
}
close $target
if {$missing} {
    fail "$missing sampled paths not found"
}
puts "compare_liberty: $role at the $corner corner, [llength $inputs] inputs and [llength $outputs] outputs written to $output"
