# Fill and final checks

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $thread_count
read_db $build_dir/12_hold_eco.odb
set block [ord::get_db_block]

# Fill every row
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check supplies, antennas and routing
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "finish: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply"
        }
    }
}
if {[check_antennas]} {
    error "finish: antenna violations"
}
# Count the markers of the last detailed route, an ECO's where there is one
set markers 0
foreach report {route_drc.rpt eco_drc.rpt clock_eco_drc.rpt hold_eco_drc.rpt} {
    if {![file exists $build_dir/$report]} continue
    set source [open $build_dir/$report]
    set markers [regexp -all -line {^\s*violation type} [read $source]]
    close $source
}
puts "finish: $markers routing markers left by the detailed router"

# Check the signal layers
source flow/routed_layers.tcl
set top_layer [lindex $signal_layers 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
lassign [routed_layer_counts $block $top_level] routed high
if {!$routed} {
    error "finish: no signal net is routed"
}
if {$high} {
    error "finish: $high signal nets are routed above $top_layer"
}
puts "finish: all $routed routed signal nets stay on $top_layer or below"

# Write the final database, DEF and netlist
# The database is written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
report_design_area
report_cell_usage

# Extract parasitics
# The kit has a single set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
