name,figure,value
heze_sqm,bench_samples_per_kcycle,250
heze_sqm,cell_area_um2,1.17185e+06
heze_sqm,core_area_um2,6.07829e+06
heze_sqm,die_area_um2,6.13316e+06
heze_sqm,excepted_endpoints,12534
heze_sqm,exceptions,16
heze_sqm,hold_slack_ns,0.072771
heze_sqm,max_delays_ns,34.415
heze_sqm,period_ns,9.615
heze_sqm,power_mw,177.079
heze_sqm,setup_slack_ns,0.215453
heze_sqm,synth_cells,83181
heze_sqm,timed_endpoints,90672
heze_sqm,wire_length_um,6.05296e+06
heze_sqm12,bench_samples_per_kcycle,250
heze_sqm12,cell_area_um2,1.62323e+06
heze_sqm12,core_area_um2,8.06039e+06
heze_sqm12,die_area_um2,8.12355e+06
heze_sqm12,excepted_endpoints,570
heze_sqm12,exceptions,16
heze_sqm12,hold_slack_ns,0.031617
heze_sqm12,max_delays_ns,34.415
heze_sqm12,period_ns,9.615
heze_sqm12,power_mw,179.519
heze_sqm12,setup_slack_ns,0.128792
heze_sqm12,synth_cells,109399
heze_sqm12,timed_endpoints,125649
heze_sqm12,wire_length_um,8.07774e+06
heze_sqm_eco,bench_samples_per_kcycle,250
heze_sqm_eco,cell_area_um2,1.1818e+06
heze_sqm_eco,core_area_um2,6.07829e+06
heze_sqm_eco,die_area_um2,6.13316e+06
heze_sqm_eco,excepted_endpoints,12534
heze_sqm_eco,exceptions,16
heze_sqm_eco,hold_slack_ns,0.054814
heze_sqm_eco,max_delays_ns,34.415
heze_sqm_eco,period_ns,9.615
heze_sqm_eco,power_mw,179.307
heze_sqm_eco,setup_slack_ns,0.129075
heze_sqm_eco,synth_cells,83181
heze_sqm_eco,timed_endpoints,90672
heze_sqm_eco,wire_length_um,6.07179e+06
