name,figure,value
xbf_part,bench_beam_latency_cycles,6
xbf_part,bench_busy_end_ns,145519
xbf_part,bench_busy_start_ns,49518.8
xbf_part,bench_cycles,20393
xbf_part,bench_idle_end_ns,249331
xbf_part,bench_idle_start_ns,224331
xbf_part,bench_mvectors_per_s,160
xbf_part,cell_area_um2,197579
xbf_part,core_area_um2,412215
xbf_part,die_area_um2,426670
xbf_part,excepted_endpoints,0
xbf_part,exceptions,4
xbf_part,hold_slack_ns,0.11801
xbf_part,period_ns,12.5
xbf_part,power_mw,8.99495
xbf_part,setup_slack_ns,0.99193
xbf_part,synth_cells,12823
xbf_part,timed_endpoints,17616
xbf_part,wire_length_um,578159
xbf_part_100,bench_beam_latency_cycles,6
xbf_part_100,bench_busy_end_ns,316135
xbf_part_100,bench_busy_start_ns,239335
xbf_part_100,bench_cycles,40365
xbf_part_100,bench_idle_end_ns,399185
xbf_part_100,bench_idle_start_ns,379185
xbf_part_100,bench_mvectors_per_s,160
xbf_part_100,cell_area_um2,198429
xbf_part_100,core_area_um2,412215
xbf_part_100,die_area_um2,426670
xbf_part_100,excepted_endpoints,0
xbf_part_100,exceptions,4
xbf_part_100,hold_slack_ns,0.09654
xbf_part_100,period_ns,10
xbf_part_100,power_mw,11.6984
xbf_part_100,setup_slack_ns,0.514658
xbf_part_100,synth_cells,13784
xbf_part_100,timed_endpoints,17616
xbf_part_100,wire_length_um,596388
xbf_part_100_lp,bench_beam_latency_cycles,6
xbf_part_100_lp,bench_busy_end_ns,316135
xbf_part_100_lp,bench_busy_start_ns,239335
xbf_part_100_lp,bench_cycles,40365
xbf_part_100_lp,bench_idle_end_ns,399185
xbf_part_100_lp,bench_idle_start_ns,379185
xbf_part_100_lp,bench_mvectors_per_s,160
xbf_part_100_lp,cell_area_um2,197947
xbf_part_100_lp,core_area_um2,412215
xbf_part_100_lp,die_area_um2,426670
xbf_part_100_lp,excepted_endpoints,0
xbf_part_100_lp,exceptions,4
xbf_part_100_lp,hold_slack_ns,0.0921
xbf_part_100_lp,period_ns,10
xbf_part_100_lp,power_mw,10.8134
xbf_part_100_lp,setup_slack_ns,0.149186
xbf_part_100_lp,synth_cells,13817
xbf_part_100_lp,timed_endpoints,17688
xbf_part_100_lp,wire_length_um,603536
xbf_part_eco,bench_beam_latency_cycles,6
xbf_part_eco,bench_busy_end_ns,372569
xbf_part_eco,bench_busy_start_ns,276569
xbf_part_eco,bench_cycles,38557
xbf_part_eco,bench_idle_end_ns,476381
xbf_part_eco,bench_idle_start_ns,451381
xbf_part_eco,bench_mvectors_per_s,160
xbf_part_eco,cell_area_um2,199251
xbf_part_eco,core_area_um2,412215
xbf_part_eco,die_area_um2,426670
xbf_part_eco,excepted_endpoints,0
xbf_part_eco,exceptions,4
xbf_part_eco,hold_slack_ns,0.118468
xbf_part_eco,period_ns,12.5
xbf_part_eco,power_mw,9.35044
xbf_part_eco,setup_slack_ns,0.87898
xbf_part_eco,synth_cells,13025
xbf_part_eco,timed_endpoints,17616
xbf_part_eco,wire_length_um,616846
xbf_top,bench_beam_latency_cycles,6
xbf_top,bench_busy_end_ns,145519
xbf_top,bench_busy_start_ns,49518.8
xbf_top,bench_cycles,20393
xbf_top,bench_idle_end_ns,249331
xbf_top,bench_idle_start_ns,224331
xbf_top,bench_mvectors_per_s,160
xbf_top,cell_area_um2,279666
xbf_top,core_area_um2,3.01434e+06
xbf_top,die_area_um2,5.16258e+06
xbf_top,excepted_endpoints,3162
xbf_top,exceptions,8
xbf_top,hold_slack_ns,0.086746
xbf_top,max_delays_ns,10
xbf_top,period_ns,12.5
xbf_top,power_mw,92.8614
xbf_top,setup_slack_ns,0.488002
xbf_top,synth_cells,13785
xbf_top,timed_endpoints,21006
xbf_top,wire_length_um,2.11866e+06
xbf_top_100,bench_beam_latency_cycles,6
xbf_top_100,bench_busy_end_ns,316135
xbf_top_100,bench_busy_start_ns,239335
xbf_top_100,bench_cycles,40365
xbf_top_100,bench_idle_end_ns,399185
xbf_top_100,bench_idle_start_ns,379185
xbf_top_100,bench_mvectors_per_s,160
xbf_top_100,cell_area_um2,293833
xbf_top_100,core_area_um2,3.01434e+06
xbf_top_100,die_area_um2,5.16258e+06
xbf_top_100,excepted_endpoints,3262
xbf_top_100,exceptions,8
xbf_top_100,hold_slack_ns,0.130717
xbf_top_100,max_delays_ns,18
xbf_top_100,mvectors_per_s_at_clock,200
xbf_top_100,period_ns,10
xbf_top_100,power_mw,113.488
xbf_top_100,setup_slack_ns,0.613919
xbf_top_100,synth_cells,14031
xbf_top_100,timed_endpoints,21113
xbf_top_100,wire_length_um,2.16e+06
xbf_top_100_lp,bench_beam_latency_cycles,6
xbf_top_100_lp,bench_busy_end_ns,316135
xbf_top_100_lp,bench_busy_start_ns,239335
xbf_top_100_lp,bench_cycles,40365
xbf_top_100_lp,bench_idle_end_ns,399185
xbf_top_100_lp,bench_idle_start_ns,379185
xbf_top_100_lp,bench_mvectors_per_s,160
xbf_top_100_lp,cell_area_um2,294983
xbf_top_100_lp,core_area_um2,3.01434e+06
xbf_top_100_lp,die_area_um2,5.16258e+06
xbf_top_100_lp,excepted_endpoints,3266
xbf_top_100_lp,exceptions,8
xbf_top_100_lp,hold_slack_ns,0.116197
xbf_top_100_lp,max_delays_ns,18
xbf_top_100_lp,mvectors_per_s_at_clock,200
xbf_top_100_lp,period_ns,10
xbf_top_100_lp,power_mw,103.805
xbf_top_100_lp,setup_slack_ns,0.741997
xbf_top_100_lp,synth_cells,14230
xbf_top_100_lp,timed_endpoints,21187
xbf_top_100_lp,wire_length_um,2.16562e+06
xbf_top_100_rev,bench_beam_latency_cycles,6
xbf_top_100_rev,bench_busy_end_ns,316135
xbf_top_100_rev,bench_busy_start_ns,239335
xbf_top_100_rev,bench_cycles,40365
xbf_top_100_rev,bench_idle_end_ns,399185
xbf_top_100_rev,bench_idle_start_ns,379185
xbf_top_100_rev,bench_mvectors_per_s,160
xbf_top_100_rev,cell_area_um2,296962
xbf_top_100_rev,core_area_um2,3.01434e+06
xbf_top_100_rev,die_area_um2,5.16258e+06
xbf_top_100_rev,excepted_endpoints,3462
xbf_top_100_rev,exceptions,8
xbf_top_100_rev,hold_slack_ns,0.123836
xbf_top_100_rev,max_delays_ns,18
xbf_top_100_rev,mvectors_per_s_at_clock,200
xbf_top_100_rev,period_ns,10
xbf_top_100_rev,power_mw,103.245
xbf_top_100_rev,setup_slack_ns,0.975703
xbf_top_100_rev,synth_cells,14769
xbf_top_100_rev,timed_endpoints,21911
xbf_top_100_rev,wire_length_um,2.22191e+06
xbf_top_eco,bench_beam_latency_cycles,6
xbf_top_eco,bench_busy_end_ns,372569
xbf_top_eco,bench_busy_start_ns,276569
xbf_top_eco,bench_cycles,38557
xbf_top_eco,bench_idle_end_ns,476381
xbf_top_eco,bench_idle_start_ns,451381
xbf_top_eco,bench_mvectors_per_s,160
xbf_top_eco,cell_area_um2,279666
xbf_top_eco,core_area_um2,3.01434e+06
xbf_top_eco,die_area_um2,5.16258e+06
xbf_top_eco,excepted_endpoints,3162
xbf_top_eco,exceptions,8
xbf_top_eco,hold_slack_ns,0.086746
xbf_top_eco,max_delays_ns,10
xbf_top_eco,period_ns,12.5
xbf_top_eco,power_mw,90.3766
xbf_top_eco,setup_slack_ns,0.488002
xbf_top_eco,synth_cells,13785
xbf_top_eco,timed_endpoints,21006
xbf_top_eco,wire_length_um,2.11866e+06
xbf_top_metal,bench_beam_latency_cycles,6
xbf_top_metal,bench_busy_end_ns,395169
xbf_top_metal,bench_busy_start_ns,299169
xbf_top_metal,bench_cycles,40365
xbf_top_metal,bench_idle_end_ns,498981
xbf_top_metal,bench_idle_start_ns,473981
xbf_top_metal,bench_mvectors_per_s,160
xbf_top_metal,cell_area_um2,279666
xbf_top_metal,core_area_um2,3.01434e+06
xbf_top_metal,die_area_um2,5.16258e+06
xbf_top_metal,excepted_endpoints,3162
xbf_top_metal,exceptions,8
xbf_top_metal,hold_slack_ns,0.086746
xbf_top_metal,max_delays_ns,10
xbf_top_metal,period_ns,12.5
xbf_top_metal,power_mw,90.1455
xbf_top_metal,setup_slack_ns,0.483939
xbf_top_metal,synth_cells,13806
xbf_top_metal,timed_endpoints,21006
xbf_top_metal,wire_length_um,2.13548e+06
xbf_top_rev,bench_beam_latency_cycles,6
xbf_top_rev,bench_busy_end_ns,395169
xbf_top_rev,bench_busy_start_ns,299169
xbf_top_rev,bench_cycles,40365
xbf_top_rev,bench_idle_end_ns,498981
xbf_top_rev,bench_idle_start_ns,473981
xbf_top_rev,bench_mvectors_per_s,160
xbf_top_rev,cell_area_um2,287807
xbf_top_rev,core_area_um2,3.01434e+06
xbf_top_rev,die_area_um2,5.16258e+06
xbf_top_rev,excepted_endpoints,3230
xbf_top_rev,exceptions,8
xbf_top_rev,hold_slack_ns,0.12488
xbf_top_rev,max_delays_ns,10
xbf_top_rev,period_ns,12.5
xbf_top_rev,power_mw,90.2601
xbf_top_rev,setup_slack_ns,1.57232
xbf_top_rev,synth_cells,13870
xbf_top_rev,timed_endpoints,21097
xbf_top_rev,wire_length_um,2.12808e+06
