name,figure,value
aln_band,bench_samples_per_cycle,4
aln_band,bench_update_cycles,506
aln_band,cell_area_um2,4442.47
aln_band,core_area_um2,7548.85
aln_band,die_area_um2,7780.33
aln_band,excepted_endpoints,465
aln_band,exceptions,15
aln_band,hold_slack_ns,0.012586
aln_band,max_delays_ns,7.2222
aln_band,period_ns,0.8889
aln_band,power_mw,17.1212
aln_band,setup_slack_ns,0.012153
aln_band,synth_cells,26129
aln_band,timed_endpoints,29901
aln_band,wire_length_um,90260.4
langur_aln,bench_samples_per_cycle,4
langur_aln,bench_update_cycles,506
langur_aln,cell_area_um2,5984.14
langur_aln,core_area_um2,45313.7
langur_aln,die_area_um2,45784.3
langur_aln,excepted_endpoints,1131
langur_aln,exceptions,23
langur_aln,hold_slack_ns,0.010892
langur_aln,max_delays_ns,8.2222
langur_aln,period_ns,0.8889
langur_aln,power_mw,135.69
langur_aln,setup_slack_ns,0.039686
langur_aln,synth_cells,28285
langur_aln,timed_endpoints,43761
langur_aln,wire_length_um,420470
