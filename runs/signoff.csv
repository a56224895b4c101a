name,figure,value
aln_band,bench_samples_per_cycle,4
aln_band,bench_update_cycles,506
aln_band,cell_area_um2,4367.6
aln_band,core_area_um2,7550.5
aln_band,die_area_um2,7781.21
aln_band,excepted_endpoints,469
aln_band,exceptions,16
aln_band,hold_slack_ns,0.008875
aln_band,max_delays_ns,7.2222
aln_band,period_ns,0.8889
aln_band,power_mw,17.2081
aln_band,setup_slack_ns,0.035266
aln_band,synth_cells,26062
aln_band,timed_endpoints,29971
aln_band,wire_length_um,94284.8
langur_aln,bench_samples_per_cycle,4
langur_aln,bench_update_cycles,506
langur_aln,cell_area_um2,5049.75
langur_aln,core_area_um2,44780.4
langur_aln,die_area_um2,45248.2
langur_aln,excepted_endpoints,1140
langur_aln,exceptions,27
langur_aln,hold_slack_ns,0.000923
langur_aln,max_delays_ns,8.2222
langur_aln,period_ns,0.8889
langur_aln,power_mw,100.794
langur_aln,setup_slack_ns,0.010178
langur_aln,synth_cells,25944
langur_aln,timed_endpoints,44156
langur_aln,wire_length_um,384057
