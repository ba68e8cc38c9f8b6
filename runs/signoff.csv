name,figure,value
rize_wf,bench_cycles,16261
rize_wf,bench_samples_per_cycle,0.5038
rize_wf,cell_area_um2,322181
rize_wf,core_area_um2,1.03363e+07
rize_wf,die_area_um2,1.03909e+07
rize_wf,excepted_endpoints,11798
rize_wf,exceptions,15
rize_wf,hold_slack_ns,0.072299
rize_wf,max_delays_ns,67.333
rize_wf,period_ns,8.333
rize_wf,power_mw,81.6697
rize_wf,setup_slack_ns,1.1157
rize_wf,synth_cells,11403
rize_wf,timed_endpoints,20925
rize_wf,wire_length_um,1.88378e+06
rize_wf_fr,bench_cycles,8193
rize_wf_fr,bench_samples_per_cycle,0.9999
rize_wf_fr,cell_area_um2,335394
rize_wf_fr,core_area_um2,1.1231e+07
rize_wf_fr,die_area_um2,1.12879e+07
rize_wf_fr,excepted_endpoints,12098
rize_wf_fr,exceptions,17
rize_wf_fr,hold_slack_ns,0.091986
rize_wf_fr,max_delays_ns,67.333
rize_wf_fr,period_ns,8.333
rize_wf_fr,power_mw,112.278
rize_wf_fr,setup_slack_ns,1.27047
rize_wf_fr,synth_cells,11401
rize_wf_fr,timed_endpoints,21255
rize_wf_fr,wire_length_um,1.79414e+06
rize_wf_fr_trial,bench_cycles,8193
rize_wf_fr_trial,bench_samples_per_cycle,0.9999
rize_wf_fr_trial,cell_area_um2,335394
rize_wf_fr_trial,core_area_um2,1.1231e+07
rize_wf_fr_trial,die_area_um2,1.12879e+07
rize_wf_fr_trial,excepted_endpoints,12098
rize_wf_fr_trial,exceptions,17
rize_wf_fr_trial,hold_slack_ns,0.091937
rize_wf_fr_trial,max_delays_ns,67.333
rize_wf_fr_trial,period_ns,8.333
rize_wf_fr_trial,power_mw,112.284
rize_wf_fr_trial,setup_slack_ns,1.27047
rize_wf_fr_trial,synth_cells,11410
rize_wf_fr_trial,timed_endpoints,21259
rize_wf_fr_trial,wire_length_um,1.79665e+06
wf_beam,bench_cycles,16261
wf_beam,bench_samples_per_cycle,0.5038
wf_beam,cell_area_um2,568352
wf_beam,core_area_um2,2.22796e+06
wf_beam,die_area_um2,2.26573e+06
wf_beam,excepted_endpoints,6
wf_beam,exceptions,5
wf_beam,hold_slack_ns,0.007328
wf_beam,max_delays_ns,4
wf_beam,period_ns,8.333
wf_beam,power_mw,16.184
wf_beam,setup_slack_ns,1.42491
wf_beam,synth_cells,28273
wf_beam,timed_endpoints,27007
wf_beam,wire_length_um,2.03569e+06
wf_beam_fr,bench_cycles,8193
wf_beam_fr,bench_samples_per_cycle,0.9999
wf_beam_fr,cell_area_um2,683769
wf_beam_fr,core_area_um2,2.43707e+06
wf_beam_fr,die_area_um2,2.47656e+06
wf_beam_fr,excepted_endpoints,6
wf_beam_fr,exceptions,7
wf_beam_fr,hold_slack_ns,0.055922
wf_beam_fr,max_delays_ns,4
wf_beam_fr,period_ns,8.333
wf_beam_fr,power_mw,23.5615
wf_beam_fr,setup_slack_ns,1.13975
wf_beam_fr,synth_cells,38038
wf_beam_fr,timed_endpoints,29374
wf_beam_fr,wire_length_um,2.91997e+06
wf_beam_fr_trial,bench_cycles,8193
wf_beam_fr_trial,bench_samples_per_cycle,0.9999
wf_beam_fr_trial,cell_area_um2,683769
wf_beam_fr_trial,core_area_um2,2.43707e+06
wf_beam_fr_trial,die_area_um2,2.47656e+06
wf_beam_fr_trial,excepted_endpoints,6
wf_beam_fr_trial,exceptions,7
wf_beam_fr_trial,hold_slack_ns,0.055942
wf_beam_fr_trial,max_delays_ns,4
wf_beam_fr_trial,period_ns,8.333
wf_beam_fr_trial,power_mw,23.5753
wf_beam_fr_trial,setup_slack_ns,1.13975
wf_beam_fr_trial,synth_cells,38216
wf_beam_fr_trial,timed_endpoints,29376
wf_beam_fr_trial,wire_length_um,2.92096e+06
