name,figure,value
greywacke_psp,bench_cycles,7830
greywacke_psp,bench_decisions_per_cycle,1
greywacke_psp,bench_mbist_cycles,1437
greywacke_psp,bench_read_gbps,72
greywacke_psp,bench_scatter_conflicts,44
greywacke_psp,bench_scatter_decisions_per_cycle,0.403
greywacke_psp,bench_scatter_out_of_order,6755
greywacke_psp,bench_scatter_read_gbps,18.774
greywacke_psp,bench_scatter_write_gbps,7.337
greywacke_psp,bench_window_end_ns,5177.3
greywacke_psp,bench_window_start_ns,733.3
greywacke_psp,bench_write_gbps,72
greywacke_psp,cell_area_um2,13533
greywacke_psp,core_area_um2,39132.9
greywacke_psp,die_area_um2,40083.7
greywacke_psp,excepted_endpoints,172
greywacke_psp,exceptions,13
greywacke_psp,hold_slack_ns,0.005033
greywacke_psp,max_delays_ns,0.8888
greywacke_psp,period_ns,0.8888
greywacke_psp,power_mw,77.3838
greywacke_psp,setup_slack_ns,0.005379
greywacke_psp,synth_cells,70960
greywacke_psp,timed_endpoints,183719
greywacke_psp,wire_length_um,1.02585e+06
