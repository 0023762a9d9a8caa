name,figure,value
acq_corr,bench_sample_cycles,4
acq_corr,cell_area_um2,268012
acq_corr,core_area_um2,1.22762e+06
acq_corr,die_area_um2,1.23794e+06
acq_corr,excepted_endpoints,0
acq_corr,exceptions,2
acq_corr,hold_slack_ns,0.073498
acq_corr,period_ns,7.2727
acq_corr,power_mw,20.6077
acq_corr,setup_slack_ns,0.32738
acq_corr,synth_cells,11708
acq_corr,timed_endpoints,8748
acq_corr,wire_length_um,1.00287e+06
acq_corr_150,bench_sample_cycles,4
acq_corr_150,cell_area_um2,267187
acq_corr_150,core_area_um2,1.22762e+06
acq_corr_150,die_area_um2,1.23794e+06
acq_corr_150,excepted_endpoints,0
acq_corr_150,exceptions,2
acq_corr_150,hold_slack_ns,0.078946
acq_corr_150,period_ns,6.6667
acq_corr_150,power_mw,22.5813
acq_corr_150,setup_slack_ns,0.253371
acq_corr_150,synth_cells,11665
acq_corr_150,timed_endpoints,8748
acq_corr_150,wire_length_um,996288
hackberry_acq,bench_sample_cycles,4
hackberry_acq,cell_area_um2,408933
hackberry_acq,core_area_um2,6.10895e+06
hackberry_acq,die_area_um2,6.14881e+06
hackberry_acq,excepted_endpoints,3776
hackberry_acq,exceptions,4
hackberry_acq,hold_slack_ns,0.093969
hackberry_acq,max_delays_ns,47.2727
hackberry_acq,period_ns,7.2727
hackberry_acq,power_mw,91.2775
hackberry_acq,setup_slack_ns,0.190277
hackberry_acq,synth_cells,13142
hackberry_acq,timed_endpoints,18716
hackberry_acq,wire_length_um,2.44936e+06
hackberry_acq_150,bench_sample_cycles,4
hackberry_acq_150,cell_area_um2,404718
hackberry_acq_150,core_area_um2,6.10895e+06
hackberry_acq_150,die_area_um2,6.14881e+06
hackberry_acq_150,excepted_endpoints,3776
hackberry_acq_150,exceptions,4
hackberry_acq_150,hold_slack_ns,0.097647
hackberry_acq_150,max_delays_ns,46.6667
hackberry_acq_150,period_ns,6.6667
hackberry_acq_150,power_mw,99.7281
hackberry_acq_150,setup_slack_ns,0.384094
hackberry_acq_150,synth_cells,13189
hackberry_acq_150,timed_endpoints,18716
hackberry_acq_150,wire_length_um,2.26701e+06
hackberry_acq_150_base,bench_sample_cycles,4
hackberry_acq_150_base,cell_area_um2,339481
hackberry_acq_150_base,core_area_um2,6.10895e+06
hackberry_acq_150_base,die_area_um2,6.14881e+06
hackberry_acq_150_base,excepted_endpoints,2476
hackberry_acq_150_base,exceptions,4
hackberry_acq_150_base,hold_slack_ns,0.101614
hackberry_acq_150_base,max_delays_ns,46.6667
hackberry_acq_150_base,period_ns,6.6667
hackberry_acq_150_base,power_mw,98.5742
hackberry_acq_150_base,setup_slack_ns,0.419753
hackberry_acq_150_base,synth_cells,11964
hackberry_acq_150_base,timed_endpoints,14821
hackberry_acq_150_base,wire_length_um,1.48532e+06
hackberry_acq_150_eco2,bench_sample_cycles,4
hackberry_acq_150_eco2,cell_area_um2,339481
hackberry_acq_150_eco2,core_area_um2,6.10895e+06
hackberry_acq_150_eco2,die_area_um2,6.14881e+06
hackberry_acq_150_eco2,excepted_endpoints,2476
hackberry_acq_150_eco2,exceptions,4
hackberry_acq_150_eco2,hold_slack_ns,0.101616
hackberry_acq_150_eco2,max_delays_ns,46.6667
hackberry_acq_150_eco2,period_ns,6.6667
hackberry_acq_150_eco2,power_mw,98.5748
hackberry_acq_150_eco2,setup_slack_ns,0.419753
hackberry_acq_150_eco2,synth_cells,11920
hackberry_acq_150_eco2,timed_endpoints,14825
hackberry_acq_150_eco2,wire_length_um,1.48607e+06
hackberry_acq_base,bench_sample_cycles,4
hackberry_acq_base,cell_area_um2,336854
hackberry_acq_base,core_area_um2,6.10895e+06
hackberry_acq_base,die_area_um2,6.14881e+06
hackberry_acq_base,excepted_endpoints,2476
hackberry_acq_base,exceptions,4
hackberry_acq_base,hold_slack_ns,0.103231
hackberry_acq_base,max_delays_ns,47.2727
hackberry_acq_base,period_ns,7.2727
hackberry_acq_base,power_mw,89.799
hackberry_acq_base,setup_slack_ns,0.669309
hackberry_acq_base,synth_cells,11909
hackberry_acq_base,timed_endpoints,14821
hackberry_acq_base,wire_length_um,1.43391e+06
hackberry_acq_eco1,bench_sample_cycles,4
hackberry_acq_eco1,cell_area_um2,325102
hackberry_acq_eco1,core_area_um2,6.10895e+06
hackberry_acq_eco1,die_area_um2,6.14881e+06
hackberry_acq_eco1,excepted_endpoints,2380
hackberry_acq_eco1,exceptions,4
hackberry_acq_eco1,hold_slack_ns,0.073524
hackberry_acq_eco1,max_delays_ns,47.2727
hackberry_acq_eco1,period_ns,7.2727
hackberry_acq_eco1,power_mw,89.9691
hackberry_acq_eco1,setup_slack_ns,0.485031
hackberry_acq_eco1,synth_cells,11909
hackberry_acq_eco1,timed_endpoints,14629
hackberry_acq_eco1,wire_length_um,1.37133e+06
hackberry_acq_eco2,bench_sample_cycles,4
hackberry_acq_eco2,cell_area_um2,336854
hackberry_acq_eco2,core_area_um2,6.10895e+06
hackberry_acq_eco2,die_area_um2,6.14881e+06
hackberry_acq_eco2,excepted_endpoints,2476
hackberry_acq_eco2,exceptions,4
hackberry_acq_eco2,hold_slack_ns,0.103161
hackberry_acq_eco2,max_delays_ns,47.2727
hackberry_acq_eco2,period_ns,7.2727
hackberry_acq_eco2,power_mw,89.7996
hackberry_acq_eco2,setup_slack_ns,0.669267
hackberry_acq_eco2,synth_cells,11884
hackberry_acq_eco2,timed_endpoints,14825
hackberry_acq_eco2,wire_length_um,1.43469e+06
