name,figure,value
ipp_port,bench_grant_to_data_cycles,8
ipp_port,bench_lookup_latency_cycles,16
ipp_port,bench_lookups_per_kcycle,500
ipp_port,bench_retry_probe_pct,10.01
ipp_port,cell_area_um2,15990
ipp_port,core_area_um2,54497.9
ipp_port,die_area_um2,54965.4
ipp_port,excepted_endpoints,0
ipp_port,exceptions,2
ipp_port,hold_slack_ns,0.000613
ipp_port,period_ns,0.941176
ipp_port,power_mw,110.554
ipp_port,setup_slack_ns,-0.006105
ipp_port,synth_cells,89716
ipp_port,timed_endpoints,78016
ipp_port,wire_length_um,1.08425e+06
