# Hold ECO after the clock ECO
# The clock ECO clocks some registers earlier, and paths between them and the rest lose or gain hold. In
# run signoff_16 it left four scan hops into the response buffer's header slots short by up to 3.5 ps at
# FF. This stage repairs every endpoint under the margin on the extracted wires, legalizes only the new
# cells and routes only the nets that changed.

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/eco_steps.tcl
set_thread_count $thread_count

# Time the TAP inputs from the mean of all registers
# The clock ECO moves the TAP registers only together, so their hold from tms and tdi against their own
# mean, which the timing ECO repaired, stays as it was. Against the mean of all registers, as capture and
# shift time them, it shrinks by the delay that the clock ECO put at the root of the TAP tree. In run
# signoff_17 that left tdi to tap.ir_shift_reg[3] at -3.6 ps in capture and shift at SS.
read_routed 11_clock_eco {slow fast} 0

# Hold margin in ps
# In run signoff_16 the first ECO ended at +5.6 ps, so a margin of 5 ps touched only the endpoints that the
# clock ECO lowered.
set hold_eco_margin 5
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set hold_eco_drc $build_dir/hold_eco_drc.rpt
file delete $hold_eco_drc
if {$hold_before * 1e12 >= $hold_eco_margin} {
    puts [format "hold_eco: hold WNS %.1f ps is within the margin, the database goes on unchanged" [sta::time_sta_ui $hold_before]]
    pass_on 11_clock_eco 12_hold_eco
}

# Record every cell's place and every net's pins
lassign [snapshot] cells_before nets_before

# Repair hold on the extracted wires
report_checks -path_delay min -group_path_count 10 -format end
repair_hold $hold_eco_margin

# Legalize only the new and resized cells
legalize_new_cells $cells_before

# Find the nets whose pins changed or moved
lassign [snapshot] cells_after nets_after
set touched [changed_nets $cells_before $nets_before $cells_after $nets_after]
set added 0
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    }
}
puts "hold_eco: $added cells added, [dict size $touched] nets changed"

# Route the changed nets again around the kept wires
route_changed hold_eco [dict keys $touched]
route_in_detail hold_eco $hold_eco_drc 20
report_markers hold_eco $hold_eco_drc

# Report the result on freshly extracted wires
write_extracted 12_hold_eco
report_port_skew $port_skew_limit
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
puts "hold_eco: [slack_change $setup_before $hold_before]"
