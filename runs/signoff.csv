name,figure,value
aln_band,bench_samples_per_cycle,4
aln_band,bench_update_cycles,506
aln_band,cell_area_um2,4335.6
aln_band,core_area_um2,7514.97
aln_band,die_area_um2,7745.62
aln_band,excepted_endpoints,465
aln_band,exceptions,16
aln_band,hold_slack_ns,0.009142
aln_band,max_delays_ns,7.2222
aln_band,period_ns,0.8889
aln_band,power_mw,17.0571
aln_band,setup_slack_ns,0.035405
aln_band,synth_cells,25913
aln_band,timed_endpoints,29905
aln_band,wire_length_um,93053.5
langur_aln,bench_samples_per_cycle,4
langur_aln,bench_update_cycles,506
langur_aln,cell_area_um2,5022.23
langur_aln,core_area_um2,44883.1
langur_aln,die_area_um2,45351.4
langur_aln,excepted_endpoints,1134
langur_aln,exceptions,23
langur_aln,hold_slack_ns,0.00672
langur_aln,max_delays_ns,8.2222
langur_aln,period_ns,0.8889
langur_aln,power_mw,99.9908
langur_aln,setup_slack_ns,0.079629
langur_aln,synth_cells,26040
langur_aln,timed_endpoints,44068
langur_aln,wire_length_um,382967
