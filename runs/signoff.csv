name,figure,value
psch-base,bench_cycles_per_sample,11
psch-base,cell_area_um2,882764
psch-base,core_area_um2,6.29166e+06
psch-base,die_area_um2,6.40403e+06
psch-base,excepted_endpoints,0
psch-base,exceptions,2
psch-base,hold_slack_ns,0.074682
psch-base,period_ns,8.51
psch-base,power_mw,51.2889
psch-base,setup_slack_ns,0.794192
psch-base,synth_cells,41458
psch-base,timed_endpoints,30820
psch-base,wire_length_um,3.73835e+06
