name,figure,value
downham_dsp,acs_step_cycles_times_butterflies,8
downham_dsp,bench_acs_butterflies,2
downham_dsp,bench_acs_cycles_per_step,4
downham_dsp,bench_cycles,4531
downham_dsp,bench_fir_macs_per_cycle,2
downham_dsp,cell_area_um2,1.17703e+06
downham_dsp,core_area_um2,4.45669e+06
downham_dsp,die_area_um2,4.45669e+06
downham_dsp,excepted_endpoints,10814
downham_dsp,exceptions,10
downham_dsp,hold_slack_ns,-0.034243
downham_dsp,max_delays_ns,8.547
downham_dsp,period_ns,8.547
downham_dsp,power_mw,67.1622
downham_dsp,setup_slack_ns,-0.229663
downham_dsp,synth_cells,126040
downham_dsp,timed_endpoints,39764
downham_dsp,wire_length_um,6.1128e+06
