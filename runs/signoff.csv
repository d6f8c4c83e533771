name,figure,value
rdu_part,bench_bursty_gbyte_s,64
rdu_part,bench_cycles,5953
rdu_part,bench_first_beat_latency_cycles,13
rdu_part,bench_link_gbyte_s,64
rdu_part,bench_random_gbyte_s,64
rdu_part,bench_steady_end_ns,5055
rdu_part,bench_steady_start_ns,655
rdu_part,cell_area_um2,12017.5
rdu_part,core_area_um2,26254.9
rdu_part,die_area_um2,27119.2
rdu_part,excepted_endpoints,80358
rdu_part,exceptions,16
rdu_part,hold_slack_ns,0.002938
rdu_part,max_delays_ns,11.5
rdu_part,period_ns,1
rdu_part,power_mw,87.6205
rdu_part,setup_slack_ns,-0.004657
rdu_part,synth_cells,76252
rdu_part,timed_endpoints,82320
rdu_part,wire_length_um,751864
tulcea_rdu,bench_bursty_gbyte_s,64
tulcea_rdu,bench_cycles,5953
tulcea_rdu,bench_first_beat_latency_cycles,13
tulcea_rdu,bench_link_gbyte_s,64
tulcea_rdu,bench_random_gbyte_s,64
tulcea_rdu,bench_steady_end_ns,5055
tulcea_rdu,bench_steady_start_ns,655
tulcea_rdu,cell_area_um2,1965.12
tulcea_rdu,core_area_um2,133196
tulcea_rdu,die_area_um2,135013
tulcea_rdu,excepted_endpoints,464
tulcea_rdu,exceptions,16
tulcea_rdu,hold_slack_ns,-0.013864
tulcea_rdu,max_delays_ns,1
tulcea_rdu,period_ns,1
tulcea_rdu,power_mw,418.52
tulcea_rdu,setup_slack_ns,0.009884
tulcea_rdu,synth_cells,8492
tulcea_rdu,timed_endpoints,19462
tulcea_rdu,wire_length_um,159092
