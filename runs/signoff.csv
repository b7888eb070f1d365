name,figure,value
xpic_part,bench_bins_per_cycle,1
xpic_part,bench_refresh_cycles,3270
xpic_part,bench_weight_passes,4
xpic_part,cell_area_um2,2.13173e+06
xpic_part,core_area_um2,4.0274e+06
xpic_part,die_area_um2,4.05469e+06
xpic_part,excepted_endpoints,0
xpic_part,exceptions,5
xpic_part,hold_slack_ns,0.049935
xpic_part,period_ns,8.333
xpic_part,power_mw,78.6559
xpic_part,setup_slack_ns,0.020833
xpic_part,synth_cells,181794
xpic_part,timed_endpoints,95423
xpic_part,wire_length_um,5.85779e+06
xpic_top,bench_bins_per_cycle,1
xpic_top,bench_refresh_cycles,3964
xpic_top,bench_weight_passes,4
xpic_top,cell_area_um2,684071
xpic_top,core_area_um2,1.78325e+07
xpic_top,die_area_um2,1.78902e+07
xpic_top,excepted_endpoints,0
xpic_top,exceptions,6
xpic_top,hold_slack_ns,0.050359
xpic_top,period_ns,8.333
xpic_top,power_mw,337.132
xpic_top,setup_slack_ns,0.12263
xpic_top,synth_cells,32872
xpic_top,timed_endpoints,30783
xpic_top,wire_length_um,3.5895e+06
