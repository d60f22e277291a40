name,figure,value
lielupe_sbe,bench_merge_cycles,269
lielupe_sbe,bench_rx_stall_cycles,0
lielupe_sbe,bench_sort_depth,32
lielupe_sbe,cell_area_um2,919687
lielupe_sbe,core_area_um2,3.02746e+06
lielupe_sbe,die_area_um2,6.01177e+06
lielupe_sbe,excepted_endpoints,31923
lielupe_sbe,exceptions,56
lielupe_sbe,hold_slack_ns,0.041095
lielupe_sbe,max_delays_ns,7.14
lielupe_sbe,merge_fill_cycles,13
lielupe_sbe,period_ns,7.14
lielupe_sbe,power_mw,67.1932
lielupe_sbe,setup_slack_ns,0.212729
lielupe_sbe,synth_cells,51288
lielupe_sbe,timed_endpoints,82327
lielupe_sbe,wire_length_um,3.23231e+06
lielupe_sbe_d64,bench_merge_cycles,525
lielupe_sbe_d64,bench_rx_stall_cycles,0
lielupe_sbe_d64,bench_sort_depth,64
lielupe_sbe_d64,cell_area_um2,1.05689e+06
lielupe_sbe_d64,core_area_um2,3.24817e+06
lielupe_sbe_d64,die_area_um2,6.32782e+06
lielupe_sbe_d64,excepted_endpoints,34935
lielupe_sbe_d64,exceptions,56
lielupe_sbe_d64,hold_slack_ns,0.051281
lielupe_sbe_d64,max_delays_ns,7.14
lielupe_sbe_d64,merge_fill_cycles,13
lielupe_sbe_d64,period_ns,7.14
lielupe_sbe_d64,power_mw,69.4227
lielupe_sbe_d64,setup_slack_ns,0.134304
lielupe_sbe_d64,synth_cells,102693
lielupe_sbe_d64,timed_endpoints,90559
lielupe_sbe_d64,wire_length_um,3.62914e+06
lielupe_sbe_eco,bench_merge_cycles,269
lielupe_sbe_eco,bench_rx_stall_cycles,0
lielupe_sbe_eco,bench_sort_depth,32
lielupe_sbe_eco,cell_area_um2,916100
lielupe_sbe_eco,core_area_um2,3.02746e+06
lielupe_sbe_eco,die_area_um2,6.01177e+06
lielupe_sbe_eco,excepted_endpoints,31856
lielupe_sbe_eco,exceptions,54
lielupe_sbe_eco,hold_slack_ns,0.045315
lielupe_sbe_eco,max_delays_ns,7.14
lielupe_sbe_eco,merge_fill_cycles,13
lielupe_sbe_eco,period_ns,7.14
lielupe_sbe_eco,power_mw,66.8894
lielupe_sbe_eco,setup_slack_ns,0.08437
lielupe_sbe_eco,synth_cells,51092
lielupe_sbe_eco,timed_endpoints,82217
lielupe_sbe_eco,wire_length_um,3.19624e+06
