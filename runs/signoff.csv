name,figure,value
efpga_tile,bench_coded_load_cycles,146
efpga_tile,bench_load_cycles,867
efpga_tile,bench_load_words,867
efpga_tile,bench_power_end_ns,2207
efpga_tile,bench_power_start_ns,1873
efpga_tile,cell_area_um2,2965.56
efpga_tile,core_area_um2,5797.3
efpga_tile,die_area_um2,6130.89
efpga_tile,excepted_endpoints,5256
efpga_tile,exceptions,14
efpga_tile,hold_slack_ns,0.023214
efpga_tile,max_delays_ns,14
efpga_tile,multicycles,3
efpga_tile,period_ns,1.111
efpga_tile,power_mw,6.1843
efpga_tile,setup_slack_ns,0
efpga_tile,synth_cells,25784
efpga_tile,timed_endpoints,13191
efpga_tile,wire_length_um,119100
efpga_top,bench_coded_load_cycles,146
efpga_top,bench_load_cycles,867
efpga_top,bench_load_words,867
efpga_top,bench_power_end_ns,2207
efpga_top,bench_power_start_ns,1873
efpga_top,cell_area_um2,1193.88
efpga_top,core_area_um2,66064
efpga_top,die_area_um2,66616
efpga_top,excepted_endpoints,7134
efpga_top,exceptions,15
efpga_top,hold_slack_ns,0.021219
efpga_top,load_cycles_per_word,1
efpga_top,max_delays_ns,35.111
efpga_top,multicycles,3
efpga_top,period_ns,1.111
efpga_top,power_mw,52.0736
efpga_top,setup_slack_ns,0.015271
efpga_top,synth_cells,7793
efpga_top,timed_endpoints,8710
efpga_top,wire_length_um,88851.7
