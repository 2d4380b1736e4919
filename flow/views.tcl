# Hand-off views and final timing
# One session for each corner (CORNER), so that no view mixes corners. VIEW_STEP timing reports one mode
# (MODE) and writes its constraints, VIEW_STEP model writes the corner's timing model, SPEF, netlist and abstract.
# VIEW_STAGE cts reports a mode on the clock tree database with placement parasitics instead.

source flow/settings.tcl
source flow/backend_settings.tcl
# Run on fewer threads where the caller shares the machine
set_thread_count [expr {[info exists ::env(THREAD_COUNT)] ? $::env(THREAD_COUNT) : $thread_count}]
set corner $::env(CORNER)
set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "timing"}]
if {$corner ni $corner_names || $step ni {timing model}} {
    error "views: unknown corner $corner or step $step"
}
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
if {$stage ni {final cts} || ($stage eq "cts" && $step ne "timing")} {
    error "views: unknown stage $stage for step $step"
}
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
if {$stage eq "cts"} {
    set views_dir $build_dir/reports/cts
    read_db $build_dir/7_cts.odb
    foreach lib [concat $libs $macro_libs] {
        read_liberty $lib
    }
    source flow/wire_rc.tcl
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    read_db $build_dir/final.odb
    foreach lib [concat $libs $macro_libs] {
        read_liberty $lib
    }
    read_spef $build_dir/final.spef
}
file mkdir $views_dir
set ::clock_tree_built 1

if {$step eq "timing"} {
    set mode $::env(MODE)
    read_constraints $mode

    # Report the mode at this corner
    set report $views_dir/timing_${mode}_$corner.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} >> $report
    report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
    report_clock_skew -setup >> $report
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set setup_tns [sta::total_negative_slack_cmd max]
    set hold_tns [sta::total_negative_slack_cmd min]
    puts [format "views: %s %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
        $stage $mode $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns]]
    if {$mode in {func capture}} {
        report_port_skew $port_skew_limit
    }
    if {$mode eq "func"} {
        set insertion [lmap {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
            expr {[lindex [dict values $corners] 0] * 1e12}
        }]
        puts [format "insertion delay: %s: %d registers, %.1f to %.1f ps, mean %.1f ps" $corner [llength $insertion] \
            [tcl::mathfunc::min {*}$insertion] [tcl::mathfunc::max {*}$insertion] \
            [expr {[tcl::mathop::+ {*}$insertion] / [llength $insertion]}]]
    }

    # Write the constraints of the mode, with the port budgets' reference pins resolved
    if {$corner eq "slow" && $stage eq "final"} {
        write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
    }
} else {
    # Strip the driving cells for the timing model
    # A driving cell on the clock port would count into every arc of the model and hide hold at the next level.
    set source [open constraints/greywacke_psp.sdc]
    set text [read $source]
    close $source
    set model_sdc $build_dir/views_model.sdc
    set copy [open $model_sdc w]
    puts $copy [regsub -all -line {^\s*set_driving_cell .*$} $text {}]
    close $copy
    set ::SIGNOFF_MODE func
    read_sdc $model_sdc

    write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
    file copy -force $build_dir/final.spef $views_dir/${design}_$corner.spef

    # Write the netlist and the abstract once
    if {$corner eq "slow"} {
        write_verilog -remove_cells $fill_cells $views_dir/$design.v
        write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

        # Keep the blockage on the signal layers and give the supplies their M8 straps as pins
        # The abstract writer blocks every occupied layer, implants and the M8 and M9 grid too, and puts
        # the supplies' pins on M9 only. The chip routes no signal over the block and joins its grid on M8
        # and M9.
        set source [open $views_dir/$design.lef]
        set text [read $source]
        close $source
        set kept {}
        foreach group [regexp -all -inline {    LAYER \S+ ;\n(?:     RECT [^\n]*\n)+} \
            [lindex [regexp -inline {\n  OBS\n(.*?)\n  END\n} $text] 1]\n] {
            regexp {LAYER (\S+)} $group - layer
            if {$layer in {M1 M2 M3 M4 M5 M6 M7}} {
                append kept $group
            }
        }
        regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n${kept}  END\n" text
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        foreach supply {VDD VSS} {
            set rects {}
            foreach swire [[$block findNet $supply] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                        append rects [format "        RECT  %g %g %g %g ;\n" [expr {[$box xMin] / double($dbu)}] \
                            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
                    }
                }
            }
            if {$rects eq ""} {
                error "views: $supply has no M8 strap"
            }
            if {![regsub "(\n  PIN $supply\n.*?\n    PORT\n)" $text "\\1      LAYER M8 ;\n$rects" text]} {
                error "views: the abstract has no pin $supply"
            }
        }
        set target [open $views_dir/$design.lef w]
        puts -nonewline $target $text
        close $target
    }
}
