name,figure,value
downham_dsp,acs_step_cycles_times_butterflies,8
downham_dsp,bench_acs_butterflies,2
downham_dsp,bench_acs_cycles_per_step,4
downham_dsp,bench_cycles,4531
downham_dsp,bench_fir_macs_per_cycle,2
downham_dsp,cell_area_um2,1.22997e+06
downham_dsp,core_area_um2,4.45669e+06
downham_dsp,die_area_um2,4.45669e+06
downham_dsp,excepted_endpoints,11632
downham_dsp,exceptions,10
downham_dsp,hold_slack_ns,0.022951
downham_dsp,max_delays_ns,16.239
downham_dsp,period_ns,8.547
downham_dsp,power_mw,75.9934
downham_dsp,setup_slack_ns,0.868341
downham_dsp,synth_cells,125864
downham_dsp,timed_endpoints,42228
downham_dsp,wire_length_um,7.16083e+06
downham_dsp_130,acs_step_cycles_times_butterflies,8
downham_dsp_130,bench_acs_butterflies,2
downham_dsp_130,bench_acs_cycles_per_step,4
downham_dsp_130,bench_cycles,4531
downham_dsp_130,bench_fir_macs_per_cycle,2
downham_dsp_130,cell_area_um2,1.22997e+06
downham_dsp_130,core_area_um2,4.45669e+06
downham_dsp_130,die_area_um2,4.45669e+06
downham_dsp_130,excepted_endpoints,11632
downham_dsp_130,exceptions,10
downham_dsp_130,hold_slack_ns,0.022951
downham_dsp_130,max_delays_ns,7.692
downham_dsp_130,period_ns,7.692
downham_dsp_130,power_mw,83.0169
downham_dsp_130,setup_slack_ns,0.013341
downham_dsp_130,synth_cells,125864
downham_dsp_130,timed_endpoints,42228
downham_dsp_130,wire_length_um,7.16083e+06
downham_dsp_a1,acs_step_cycles_times_butterflies,8
downham_dsp_a1,bench_acs_butterflies,2
downham_dsp_a1,bench_acs_cycles_per_step,4
downham_dsp_a1,bench_cycles,4531
downham_dsp_a1,bench_fir_macs_per_cycle,2
downham_dsp_a1,cell_area_um2,1.22997e+06
downham_dsp_a1,core_area_um2,4.45669e+06
downham_dsp_a1,die_area_um2,4.45669e+06
downham_dsp_a1,excepted_endpoints,11634
downham_dsp_a1,exceptions,10
downham_dsp_a1,hold_slack_ns,0.022949
downham_dsp_a1,max_delays_ns,16.239
downham_dsp_a1,period_ns,8.547
downham_dsp_a1,power_mw,75.7153
downham_dsp_a1,setup_slack_ns,0.866801
downham_dsp_a1,synth_cells,125900
downham_dsp_a1,timed_endpoints,42232
downham_dsp_a1,wire_length_um,7.16317e+06
downham_dsp_a1_130,acs_step_cycles_times_butterflies,8
downham_dsp_a1_130,bench_acs_butterflies,2
downham_dsp_a1_130,bench_acs_cycles_per_step,4
downham_dsp_a1_130,bench_cycles,4531
downham_dsp_a1_130,bench_fir_macs_per_cycle,2
downham_dsp_a1_130,cell_area_um2,1.22997e+06
downham_dsp_a1_130,core_area_um2,4.45669e+06
downham_dsp_a1_130,die_area_um2,4.45669e+06
downham_dsp_a1_130,excepted_endpoints,11634
downham_dsp_a1_130,exceptions,10
downham_dsp_a1_130,hold_slack_ns,0.022949
downham_dsp_a1_130,max_delays_ns,7.692
downham_dsp_a1_130,period_ns,7.692
downham_dsp_a1_130,power_mw,82.701
downham_dsp_a1_130,setup_slack_ns,0.011801
downham_dsp_a1_130,synth_cells,125900
downham_dsp_a1_130,timed_endpoints,42232
downham_dsp_a1_130,wire_length_um,7.16317e+06
