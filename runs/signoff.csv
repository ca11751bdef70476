name,figure,value
corr_slice,bench_cycles,21108
corr_slice,bench_symbols,21108
corr_slice,cell_area_um2,6833.54
corr_slice,core_area_um2,20463.3
corr_slice,die_area_um2,21107.2
corr_slice,excepted_endpoints,0
corr_slice,exceptions,2
corr_slice,hold_slack_ns,0.008857
corr_slice,period_ns,0.6779
corr_slice,power_mw,75.5
corr_slice,setup_slack_ns,0.01839
corr_slice,synth_cells,42708
corr_slice,timed_endpoints,28474
corr_slice,wire_length_um,286946
corr_slice_eco,bench_cycles,21108
corr_slice_eco,bench_symbols,21108
corr_slice_eco,cell_area_um2,6848.49
corr_slice_eco,core_area_um2,20463.3
corr_slice_eco,die_area_um2,21107.2
corr_slice_eco,eco_cells_touched,147
corr_slice_eco,excepted_endpoints,0
corr_slice_eco,exceptions,2
corr_slice_eco,hold_slack_ns,0.008833
corr_slice_eco,period_ns,0.6779
corr_slice_eco,power_mw,75.5264
corr_slice_eco,setup_slack_ns,0.010007
corr_slice_eco,synth_cells,42398
corr_slice_eco,timed_endpoints,28484
corr_slice_eco,wire_length_um,289693
demod,bench_cycles,21108
demod,bench_symbols,21108
demod,cell_area_um2,10936.8
demod,core_area_um2,20495.6
demod,die_area_um2,21032.5
demod,excepted_endpoints,0
demod,exceptions,2
demod,hold_slack_ns,0.011391
demod,period_ns,0.6779
demod,power_mw,63.9426
demod,setup_slack_ns,0.012715
demod,synth_cells,66059
demod,timed_endpoints,46362
demod,wire_length_um,366730
flatfish,bench_cycles,21108
flatfish,bench_symbols,21108
flatfish,cell_area_um2,4222.57
flatfish,core_area_um2,126373
flatfish,die_area_um2,128008
flatfish,excepted_endpoints,33
flatfish,exceptions,6
flatfish,hold_slack_ns,0.012136
flatfish,max_delays_ns,10.6779
flatfish,period_ns,0.6779
flatfish,power_mw,375.962
flatfish,setup_slack_ns,0.003195
flatfish,symbol_rate_gbaud,1.47514
flatfish,synth_cells,17289
flatfish,timed_endpoints,23994
flatfish,wire_length_um,220758
flatfish_eco,bench_cycles,21108
flatfish_eco,bench_symbols,21108
flatfish_eco,cell_area_um2,4222.57
flatfish_eco,core_area_um2,126373
flatfish_eco,die_area_um2,128008
flatfish_eco,excepted_endpoints,33
flatfish_eco,exceptions,6
flatfish_eco,hold_slack_ns,0.012136
flatfish_eco,max_delays_ns,10.6779
flatfish_eco,period_ns,0.6779
flatfish_eco,power_mw,376.068
flatfish_eco,setup_slack_ns,0.003195
flatfish_eco,symbol_rate_gbaud,1.47514
flatfish_eco,synth_cells,17289
flatfish_eco,timed_endpoints,23994
flatfish_eco,wire_length_um,220758
