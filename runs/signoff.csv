name,figure,value
kenitra_nse,bench_gather_latency_cycles,10
kenitra_nse,bench_steady_end_ns,5968
kenitra_nse,bench_steady_start_ns,1872
kenitra_nse,bench_tuples_per_kcycle,8000
kenitra_nse,cell_area_um2,4631.72
kenitra_nse,core_area_um2,54159.7
kenitra_nse,die_area_um2,55194
kenitra_nse,excepted_endpoints,328
kenitra_nse,exceptions,25
kenitra_nse,hold_slack_ns,-0.018092
kenitra_nse,max_delays_ns,1
kenitra_nse,period_ns,1
kenitra_nse,power_mw,217.64
kenitra_nse,setup_slack_ns,-0.012505
kenitra_nse,synth_cells,28280
kenitra_nse,timed_endpoints,39835
kenitra_nse,wire_length_um,538986
nse_lane,bench_gather_latency_cycles,10
nse_lane,bench_steady_end_ns,5968
nse_lane,bench_steady_start_ns,1872
nse_lane,bench_tuples_per_kcycle,8000
nse_lane,cell_area_um2,3504.81
nse_lane,core_area_um2,7608.66
nse_lane,die_area_um2,8006.17
nse_lane,excepted_endpoints,278
nse_lane,exceptions,6
nse_lane,hold_slack_ns,0.006591
nse_lane,max_delays_ns,1
nse_lane,period_ns,1
nse_lane,power_mw,38.4383
nse_lane,setup_slack_ns,0.002766
nse_lane,synth_cells,24502
nse_lane,timed_endpoints,27346
nse_lane,wire_length_um,135001
