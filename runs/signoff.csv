name,figure,value
pfb,bench_cycles,3367
pfb,bench_fdi_gbps,54.42
pfb,bench_full_end_ns,2652.47
pfb,bench_full_start_ns,300.468
pfb,bench_idle_end_ns,3884.92
pfb,bench_idle_start_ns,2708.92
pfb,bench_latency_cycles,9
pfb,bench_tlp_gbps,44.01
pfb,cell_area_um2,21321.1
pfb,core_area_um2,98299.1
pfb,die_area_um2,101400
pfb,excepted_endpoints,8
pfb,exceptions,6
pfb,hold_slack_ns,-0.456953
pfb,max_delays_ns,13.528
pfb,period_ns,1.176
pfb,power_mw,162.959
pfb,setup_slack_ns,-0.557185
pfb,synth_cells,115663
pfb,timed_endpoints,97972
pfb,wire_length_um,2.39431e+06
