name,figure,value
kencur_dfe,bench_headroom_msym_per_s,11.4057
kencur_dfe,bench_msym_per_s,10.7601
kencur_dfe,bench_peak_end_ns,573578
kencur_dfe,bench_peak_start_ns,475716
kencur_dfe,bench_tap_swap_boundary,2
kencur_dfe,cell_area_um2,1.60527e+06
kencur_dfe,core_area_um2,4.4119e+06
kencur_dfe,die_area_um2,8.13093e+06
kencur_dfe,excepted_endpoints,2090
kencur_dfe,exceptions,18
kencur_dfe,hold_slack_ns,0.055694
kencur_dfe,max_delays_ns,21.858
kencur_dfe,period_ns,7.286
kencur_dfe,power_mw,207.509
kencur_dfe,setup_slack_ns,0.11229
kencur_dfe,synth_cells,74366
kencur_dfe,timed_endpoints,126039
kencur_dfe,wire_length_um,5.32124e+06
