name,figure,value
kencur_dfe,bench_headroom_msym_per_s,11.4057
kencur_dfe,bench_msym_per_s,10.7601
kencur_dfe,bench_peak_end_ns,573578
kencur_dfe,bench_peak_start_ns,475716
kencur_dfe,bench_tap_swap_boundary,2
kencur_dfe,cell_area_um2,1.73452e+06
kencur_dfe,core_area_um2,4.5994e+06
kencur_dfe,die_area_um2,8.3674e+06
kencur_dfe,excepted_endpoints,2134
kencur_dfe,exceptions,18
kencur_dfe,hold_slack_ns,0.054361
kencur_dfe,max_delays_ns,21.858
kencur_dfe,period_ns,7.286
kencur_dfe,power_mw,217.525
kencur_dfe,setup_slack_ns,0.002318
kencur_dfe,synth_cells,81687
kencur_dfe,timed_endpoints,131947
kencur_dfe,wire_length_um,5.9348e+06
