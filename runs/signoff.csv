name,figure,value
mvr,bench_gather_cycles,6
mvr,bench_resident_cycles_per_hit,4
mvr,cell_area_um2,17230.2
mvr,core_area_um2,51964.4
mvr,die_area_um2,53013.6
mvr,excepted_endpoints,0
mvr,exceptions,2
mvr,hold_slack_ns,0.003072
mvr,period_ns,0.709
mvr,power_mw,179.81
mvr,setup_slack_ns,0.014089
mvr,synth_cells,84245
mvr,timed_endpoints,95550
mvr,wire_length_um,871285
