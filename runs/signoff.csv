name,figure,value
mvr,bench_gather_cycles,6
mvr,bench_resident_cycles_per_hit,4
mvr,cell_area_um2,16550.6
mvr,core_area_um2,51964.4
mvr,die_area_um2,53013.6
mvr,excepted_endpoints,0
mvr,exceptions,2
mvr,hold_slack_ns,0.004258
mvr,period_ns,0.709
mvr,power_mw,178.468
mvr,setup_slack_ns,0.00895
mvr,synth_cells,84115
mvr,timed_endpoints,95552
mvr,wire_length_um,829139
mvr_hold,bench_gather_cycles,6
mvr_hold,bench_resident_cycles_per_hit,4
mvr_hold,cell_area_um2,16551.6
mvr_hold,core_area_um2,51964.4
mvr_hold,die_area_um2,53013.6
mvr_hold,excepted_endpoints,0
mvr_hold,exceptions,2
mvr_hold,hold_slack_ns,0.006745
mvr_hold,period_ns,0.709
mvr_hold,power_mw,178.47
mvr_hold,setup_slack_ns,0.00895
mvr_hold,synth_cells,84115
mvr_hold,timed_endpoints,95552
mvr_hold,wire_length_um,829154
mvr_trunk,bench_gather_cycles,6
mvr_trunk,bench_resident_cycles_per_hit,4
mvr_trunk,cell_area_um2,17126.7
mvr_trunk,core_area_um2,51964.4
mvr_trunk,die_area_um2,53013.6
mvr_trunk,excepted_endpoints,0
mvr_trunk,exceptions,2
mvr_trunk,hold_slack_ns,0.00672
mvr_trunk,period_ns,0.709
mvr_trunk,power_mw,180.227
mvr_trunk,setup_slack_ns,0.009733
mvr_trunk,synth_cells,88848
mvr_trunk,timed_endpoints,95952
mvr_trunk,wire_length_um,822685
