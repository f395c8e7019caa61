name,figure,value
psch-base,bench_cycles_per_sample,11
psch-base,cell_area_um2,901632
psch-base,core_area_um2,6.29166e+06
psch-base,die_area_um2,6.40403e+06
psch-base,excepted_endpoints,0
psch-base,exceptions,1
psch-base,hold_slack_ns,0.067464
psch-base,period_ns,8.51
psch-base,power_mw,53.0289
psch-base,setup_slack_ns,1.13342
psch-base,synth_cells,41416
psch-base,timed_endpoints,37938
psch-base,wire_length_um,3.91225e+06
psch-base-eco,bench_cycles_per_sample,11
psch-base-eco,cell_area_um2,892159
psch-base-eco,core_area_um2,6.29166e+06
psch-base-eco,die_area_um2,6.40403e+06
psch-base-eco,excepted_endpoints,0
psch-base-eco,exceptions,1
psch-base-eco,hold_slack_ns,0.062698
psch-base-eco,period_ns,8.51
psch-base-eco,power_mw,52.3533
psch-base-eco,setup_slack_ns,0.944115
psch-base-eco,synth_cells,41261
psch-base-eco,timed_endpoints,37948
psch-base-eco,wire_length_um,3.90744e+06
psch-compact,bench_cycles_per_sample,11
psch-compact,cell_area_um2,814682
psch-compact,core_area_um2,4.27783e+06
psch-compact,die_area_um2,4.37148e+06
psch-compact,excepted_endpoints,0
psch-compact,exceptions,1
psch-compact,hold_slack_ns,0.068492
psch-compact,period_ns,8.51
psch-compact,power_mw,25.1595
psch-compact,setup_slack_ns,0.997778
psch-compact,synth_cells,30992
psch-compact,timed_endpoints,38330
psch-compact,wire_length_um,3.36869e+06
psch-deep,bench_cycles_per_sample,11
psch-deep,cell_area_um2,827297
psch-deep,core_area_um2,5.70629e+06
psch-deep,die_area_um2,5.81332e+06
psch-deep,excepted_endpoints,0
psch-deep,exceptions,1
psch-deep,hold_slack_ns,0.07282
psch-deep,period_ns,8.51
psch-deep,power_mw,49.9685
psch-deep,setup_slack_ns,0.759826
psch-deep,synth_cells,38996
psch-deep,timed_endpoints,35498
psch-deep,wire_length_um,3.33842e+06
psch-deep-eco,bench_cycles_per_sample,11
psch-deep-eco,cell_area_um2,824128
psch-deep-eco,core_area_um2,5.70629e+06
psch-deep-eco,die_area_um2,5.81332e+06
psch-deep-eco,excepted_endpoints,0
psch-deep-eco,exceptions,1
psch-deep-eco,hold_slack_ns,0.083404
psch-deep-eco,period_ns,8.51
psch-deep-eco,power_mw,49.9438
psch-deep-eco,setup_slack_ns,0.751399
psch-deep-eco,synth_cells,39151
psch-deep-eco,timed_endpoints,35508
psch-deep-eco,wire_length_um,3.35736e+06
psch-fast,bench_cycles_per_sample,11
psch-fast,cell_area_um2,891108
psch-fast,core_area_um2,6.29166e+06
psch-fast,die_area_um2,6.40403e+06
psch-fast,excepted_endpoints,0
psch-fast,exceptions,1
psch-fast,hold_slack_ns,0.076519
psch-fast,period_ns,7.4
psch-fast,power_mw,60.7797
psch-fast,setup_slack_ns,0.223627
psch-fast,synth_cells,41059
psch-fast,timed_endpoints,37948
psch-fast,wire_length_um,3.86628e+06
psch-fast-strip,bench_cycles_per_sample,11
psch-fast-strip,cell_area_um2,880862
psch-fast-strip,core_area_um2,5.50071e+06
psch-fast-strip,die_area_um2,5.60805e+06
psch-fast-strip,excepted_endpoints,0
psch-fast-strip,exceptions,1
psch-fast-strip,hold_slack_ns,0.083885
psch-fast-strip,period_ns,7.4
psch-fast-strip,power_mw,59.2523
psch-fast-strip,setup_slack_ns,0.43268
psch-fast-strip,synth_cells,41059
psch-fast-strip,timed_endpoints,37948
psch-fast-strip,wire_length_um,3.69514e+06
psch-lp,bench_cycles_per_sample,11
psch-lp,cell_area_um2,795301
psch-lp,core_area_um2,6.09991e+06
psch-lp,die_area_um2,6.21106e+06
psch-lp,excepted_endpoints,0
psch-lp,exceptions,1
psch-lp,hold_slack_ns,0.0793
psch-lp,period_ns,8.51
psch-lp,power_mw,25.7639
psch-lp,setup_slack_ns,0.905826
psch-lp,synth_cells,30992
psch-lp,timed_endpoints,38330
psch-lp,wire_length_um,3.59127e+06
psch-lp-strip,bench_cycles_per_sample,11
psch-lp-strip,cell_area_um2,803460
psch-lp-strip,core_area_um2,5.32095e+06
psch-lp-strip,die_area_um2,5.42714e+06
psch-lp-strip,excepted_endpoints,0
psch-lp-strip,exceptions,1
psch-lp-strip,hold_slack_ns,0.068706
psch-lp-strip,period_ns,8.51
psch-lp-strip,power_mw,26.2859
psch-lp-strip,setup_slack_ns,0.949525
psch-lp-strip,synth_cells,30992
psch-lp-strip,timed_endpoints,38330
psch-lp-strip,wire_length_um,3.58122e+06
psch-strip,bench_cycles_per_sample,11
psch-strip,cell_area_um2,879013
psch-strip,core_area_um2,5.50071e+06
psch-strip,die_area_um2,5.60805e+06
psch-strip,excepted_endpoints,0
psch-strip,exceptions,1
psch-strip,hold_slack_ns,0.070202
psch-strip,period_ns,8.51
psch-strip,power_mw,52.1074
psch-strip,setup_slack_ns,0.523259
psch-strip,synth_cells,41416
psch-strip,timed_endpoints,37938
psch-strip,wire_length_um,3.7864e+06
psch-strip-eco,bench_cycles_per_sample,11
psch-strip-eco,cell_area_um2,884409
psch-strip-eco,core_area_um2,5.50071e+06
psch-strip-eco,die_area_um2,5.60805e+06
psch-strip-eco,excepted_endpoints,0
psch-strip-eco,exceptions,1
psch-strip-eco,hold_slack_ns,0.05058
psch-strip-eco,period_ns,8.51
psch-strip-eco,power_mw,51.3164
psch-strip-eco,setup_slack_ns,1.01314
psch-strip-eco,synth_cells,41261
psch-strip-eco,timed_endpoints,37948
psch-strip-eco,wire_length_um,3.87233e+06
