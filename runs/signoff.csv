name,figure,value
greywacke_psp,bench_cycles,7830
greywacke_psp,bench_decisions_per_cycle,1
greywacke_psp,bench_mbist_cycles,1435
greywacke_psp,bench_read_gbps,72
greywacke_psp,bench_window_end_ns,5177.3
greywacke_psp,bench_window_start_ns,733.3
greywacke_psp,bench_write_gbps,72
greywacke_psp,cell_area_um2,13584.3
greywacke_psp,core_area_um2,39132.9
greywacke_psp,die_area_um2,40083.7
greywacke_psp,excepted_endpoints,168
greywacke_psp,exceptions,13
greywacke_psp,hold_slack_ns,0.000356
greywacke_psp,max_delays_ns,0.8888
greywacke_psp,period_ns,0.8888
greywacke_psp,power_mw,78.8479
greywacke_psp,setup_slack_ns,-0.049599
greywacke_psp,synth_cells,70390
greywacke_psp,timed_endpoints,179639
greywacke_psp,wire_length_um,1.06886e+06
