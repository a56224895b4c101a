name,figure,value
aln_band,bench_samples_per_cycle,4
aln_band,bench_update_cycles,506
aln_band,cell_area_um2,4396.88
aln_band,core_area_um2,7882.3
aln_band,die_area_um2,8120.13
aln_band,excepted_endpoints,465
aln_band,exceptions,15
aln_band,hold_slack_ns,0.012237
aln_band,max_delays_ns,7.2222
aln_band,period_ns,0.8889
aln_band,power_mw,16.9476
aln_band,setup_slack_ns,0.036682
aln_band,synth_cells,26129
aln_band,timed_endpoints,29901
aln_band,wire_length_um,89906
