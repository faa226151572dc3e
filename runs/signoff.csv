name,figure,value
ipp_port,bench_grant_to_data_cycles,8
ipp_port,bench_lookup_latency_cycles,16
ipp_port,bench_lookups_per_kcycle,485.6
ipp_port,bench_retry_probe_pct,9.32
ipp_port,cell_area_um2,17552
ipp_port,core_area_um2,54497.9
ipp_port,die_area_um2,54965.4
ipp_port,excepted_endpoints,0
ipp_port,exceptions,1
ipp_port,hold_slack_ns,0.002094
ipp_port,period_ns,0.941176
ipp_port,power_mw,124.7
ipp_port,setup_slack_ns,-0.018039
ipp_port,synth_cells,100656
ipp_port,timed_endpoints,101053
ipp_port,wire_length_um,1.22364e+06
