name,figure,value
aln_band,bench_samples_per_cycle,4
aln_band,bench_update_cycles,506
aln_band,cell_area_um2,4358.91
aln_band,core_area_um2,7524.65
aln_band,die_area_um2,7755.54
aln_band,excepted_endpoints,470
aln_band,exceptions,16
aln_band,hold_slack_ns,0.006236
aln_band,max_delays_ns,7.2222
aln_band,period_ns,0.8889
aln_band,power_mw,17.2993
aln_band,setup_slack_ns,0.033885
aln_band,synth_cells,26051
aln_band,timed_endpoints,29977
aln_band,wire_length_um,94750
langur_aln,bench_samples_per_cycle,4
langur_aln,bench_update_cycles,506
langur_aln,cell_area_um2,5074.95
langur_aln,core_area_um2,45032.6
langur_aln,die_area_um2,45501.7
langur_aln,excepted_endpoints,1140
langur_aln,exceptions,27
langur_aln,hold_slack_ns,0.001859
langur_aln,max_delays_ns,8.2222
langur_aln,period_ns,0.8889
langur_aln,power_mw,101.764
langur_aln,setup_slack_ns,0.035834
langur_aln,synth_cells,25861
langur_aln,timed_endpoints,44216
langur_aln,wire_length_um,404034
