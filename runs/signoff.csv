name,figure,value
downham_dsp,acs_step_cycles_times_butterflies,8
downham_dsp,bench_acs_butterflies,2
downham_dsp,bench_acs_cycles_per_step,4
downham_dsp,bench_cycles,4531
downham_dsp,bench_fir_macs_per_cycle,2
downham_dsp,synth_cells,126040
