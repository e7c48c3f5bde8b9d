name,figure,value
mcdp,bench_loaded_latency_ns,110.9
mcdp,bench_mesh_peak_pct,100
mcdp,bench_rate_pct,93.7
mcdp,bench_read_only_pct,69
mcdp,bench_write_only_pct,84.2
mcdp,cell_area_um2,23449.8
mcdp,core_area_um2,313860
mcdp,die_area_um2,315915
mcdp,excepted_endpoints,140
mcdp,exceptions,11
mcdp,hold_slack_ns,5.9e-05
mcdp,max_delays_ns,2.0951
mcdp,period_ns,0.6666
mcdp,power_mw,769.81
mcdp,setup_slack_ns,0.00037
mcdp,synth_cells,79255
mcdp,timed_endpoints,122028
mcdp,wire_length_um,3.38401e+06
mcdp_subch,bench_loaded_latency_ns,110.9
mcdp_subch,bench_mesh_peak_pct,100
mcdp_subch,bench_rate_pct,93.7
mcdp_subch,bench_read_only_pct,69
mcdp_subch,bench_write_only_pct,84.2
mcdp_subch,cell_area_um2,17873.1
mcdp_subch,core_area_um2,27839.6
mcdp_subch,die_area_um2,28299.7
mcdp_subch,excepted_endpoints,4640
mcdp_subch,exceptions,23
mcdp_subch,hold_slack_ns,0.008381
mcdp_subch,max_delays_ns,3.2936
mcdp_subch,period_ns,0.6666
mcdp_subch,power_mw,44.533
mcdp_subch,setup_slack_ns,0.011196
mcdp_subch,synth_cells,87599
mcdp_subch,timed_endpoints,102576
mcdp_subch,wire_length_um,813392
