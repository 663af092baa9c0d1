name,figure,value
heze_sqm,bench_samples_per_kcycle,250
heze_sqm,cell_area_um2,1.20835e+06
heze_sqm,core_area_um2,6.07829e+06
heze_sqm,die_area_um2,6.13316e+06
heze_sqm,excepted_endpoints,12416
heze_sqm,exceptions,16
heze_sqm,hold_slack_ns,0.088148
heze_sqm,max_delays_ns,34.415
heze_sqm,period_ns,9.615
heze_sqm,power_mw,182.685
heze_sqm,setup_slack_ns,0.171383
heze_sqm,synth_cells,84426
heze_sqm,timed_endpoints,95760
heze_sqm,wire_length_um,6.32877e+06
heze_sqm12,bench_samples_per_kcycle,250
heze_sqm12,cell_area_um2,1.7093e+06
heze_sqm12,core_area_um2,8.06039e+06
heze_sqm12,die_area_um2,8.12355e+06
heze_sqm12,excepted_endpoints,412
heze_sqm12,exceptions,16
heze_sqm12,hold_slack_ns,0.030959
heze_sqm12,max_delays_ns,34.415
heze_sqm12,period_ns,9.615
heze_sqm12,power_mw,190.89
heze_sqm12,setup_slack_ns,0.067574
heze_sqm12,synth_cells,113438
heze_sqm12,timed_endpoints,134823
heze_sqm12,wire_length_um,8.47783e+06
heze_sqm_eco,bench_samples_per_kcycle,250
heze_sqm_eco,cell_area_um2,1.22328e+06
heze_sqm_eco,core_area_um2,6.07829e+06
heze_sqm_eco,die_area_um2,6.13316e+06
heze_sqm_eco,excepted_endpoints,12416
heze_sqm_eco,exceptions,16
heze_sqm_eco,hold_slack_ns,0.032332
heze_sqm_eco,max_delays_ns,34.415
heze_sqm_eco,period_ns,9.615
heze_sqm_eco,power_mw,185.209
heze_sqm_eco,setup_slack_ns,0.12075
heze_sqm_eco,synth_cells,84426
heze_sqm_eco,timed_endpoints,95760
heze_sqm_eco,wire_length_um,6.35305e+06
