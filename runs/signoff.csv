name,figure,value
brc_bank,bench_accept_cycles,6
brc_bank,bench_accepts_per_cycle,4
brc_bank,bench_beats_per_cycle,1
brc_bank,bench_credit_to_beat_cycles,9
brc_bank,bench_cycles,8156
brc_bank,bench_fairness_spread_wait_cycles,476
brc_bank,bench_fairness_wait_cycles,602
brc_bank,bench_random_accepts_per_cycle,0.0793
brc_bank,bench_stray_beats,110
brc_bank,bench_sustained_accepts_per_cycle,0.1013
brc_bank,bench_sustained_beats_per_cycle,0.992
brc_bank,bench_sustained_from_ns,3933.6
brc_bank,bench_sustained_to_ns,6765.6
brc_bank,cell_area_um2,3712.96
brc_bank,core_area_um2,10195.1
brc_bank,die_area_um2,10313.4
brc_bank,excepted_endpoints,5154
brc_bank,exceptions,14
brc_bank,hold_slack_ns,0.009726
brc_bank,max_delays_ns,0.943
brc_bank,period_ns,0.943
brc_bank,power_mw,48.4526
brc_bank,setup_slack_ns,0.012397
brc_bank,synth_cells,20760
brc_bank,timed_endpoints,16972
brc_bank,wire_length_um,199172
brc_bank_eco,bench_accept_cycles,6
brc_bank_eco,bench_accepts_per_cycle,4
brc_bank_eco,bench_beats_per_cycle,1
brc_bank_eco,bench_credit_to_beat_cycles,9
brc_bank_eco,bench_cycles,8316
brc_bank_eco,bench_fairness_spread_wait_cycles,476
brc_bank_eco,bench_fairness_wait_cycles,602
brc_bank_eco,bench_random_accepts_per_cycle,0.0838
brc_bank_eco,bench_stray_beats,92
brc_bank_eco,bench_sustained_accepts_per_cycle,0.0963
brc_bank_eco,bench_sustained_beats_per_cycle,0.992
brc_bank_eco,bench_sustained_from_ns,3933.6
brc_bank_eco,bench_sustained_to_ns,6765.6
brc_bank_eco,cell_area_um2,3742.18
brc_bank_eco,core_area_um2,10195.1
brc_bank_eco,die_area_um2,10313.4
brc_bank_eco,excepted_endpoints,4968
brc_bank_eco,exceptions,14
brc_bank_eco,hold_slack_ns,0.009553
brc_bank_eco,max_delays_ns,0.943
brc_bank_eco,period_ns,0.943
brc_bank_eco,power_mw,48.4079
brc_bank_eco,setup_slack_ns,0.001117
brc_bank_eco,synth_cells,20769
brc_bank_eco,timed_endpoints,16786
brc_bank_eco,wire_length_um,203210
brc_top,bench_accept_cycles,6
brc_top,bench_accepts_per_cycle,4
brc_top,bench_beats_per_cycle,1
brc_top,bench_credit_to_beat_cycles,9
brc_top,bench_cycles,8156
brc_top,bench_fairness_spread_wait_cycles,476
brc_top,bench_fairness_wait_cycles,602
brc_top,bench_random_accepts_per_cycle,0.0793
brc_top,bench_stray_beats,110
brc_top,bench_sustained_accepts_per_cycle,0.1013
brc_top,bench_sustained_beats_per_cycle,0.992
brc_top,bench_sustained_from_ns,3933.6
brc_top,bench_sustained_to_ns,6765.6
brc_top,cell_area_um2,3521.23
brc_top,core_area_um2,61694.4
brc_top,die_area_um2,62170.3
brc_top,excepted_endpoints,3775
brc_top,exceptions,14
brc_top,hold_slack_ns,0.009874
brc_top,max_delays_ns,0.943
brc_top,period_ns,0.943
brc_top,power_mw,202.516
brc_top,setup_slack_ns,0.010859
brc_top,synth_cells,19122
brc_top,timed_endpoints,14849
brc_top,wire_length_um,407546
