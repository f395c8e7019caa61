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
psch-strip,bench_cycles_per_sample,11
psch-strip,cell_area_um2,877228
psch-strip,core_area_um2,5.50071e+06
psch-strip,die_area_um2,5.60805e+06
psch-strip,excepted_endpoints,0
psch-strip,exceptions,2
psch-strip,hold_slack_ns,0.056841
psch-strip,period_ns,8.51
psch-strip,power_mw,51.5513
psch-strip,setup_slack_ns,0.37566
psch-strip,synth_cells,41458
psch-strip,timed_endpoints,30820
psch-strip,wire_length_um,3.74923e+06
