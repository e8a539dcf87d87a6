name,figure,value
galatia_iq,bench_dispatch_per_cycle,4
galatia_iq,bench_issue_per_cycle,6
galatia_iq,cell_area_um2,9126.19
galatia_iq,core_area_um2,29924.6
galatia_iq,die_area_um2,31470.5
galatia_iq,excepted_endpoints,710
galatia_iq,exceptions,9
galatia_iq,hold_slack_ns,0.012093
galatia_iq,max_delays_ns,3.611
galatia_iq,period_ns,1.111
galatia_iq,power_mw,30.7958
galatia_iq,setup_slack_ns,0.122209
galatia_iq,synth_cells,56919
galatia_iq,timed_endpoints,30746
galatia_iq,wire_length_um,635115
galatia_iq_1ghz,bench_dispatch_per_cycle,4
galatia_iq_1ghz,bench_issue_per_cycle,6
galatia_iq_1ghz,cell_area_um2,9126.19
galatia_iq_1ghz,core_area_um2,29924.6
galatia_iq_1ghz,die_area_um2,31470.5
galatia_iq_1ghz,excepted_endpoints,710
galatia_iq_1ghz,exceptions,9
galatia_iq_1ghz,hold_slack_ns,0.012093
galatia_iq_1ghz,max_delays_ns,3.5
galatia_iq_1ghz,period_ns,1
galatia_iq_1ghz,power_mw,33.8124
galatia_iq_1ghz,setup_slack_ns,0.070175
galatia_iq_1ghz,synth_cells,56919
galatia_iq_1ghz,timed_endpoints,30746
galatia_iq_1ghz,wire_length_um,635115
galatia_iq_rev2,bench_dispatch_per_cycle,4
galatia_iq_rev2,bench_issue_per_cycle,6
galatia_iq_rev2,cell_area_um2,8899.43
galatia_iq_rev2,core_area_um2,29924.6
galatia_iq_rev2,die_area_um2,31470.5
galatia_iq_rev2,excepted_endpoints,718
galatia_iq_rev2,exceptions,9
galatia_iq_rev2,hold_slack_ns,0.010145
galatia_iq_rev2,max_delays_ns,3.611
galatia_iq_rev2,period_ns,1.111
galatia_iq_rev2,power_mw,29.9283
galatia_iq_rev2,setup_slack_ns,0.017664
galatia_iq_rev2,synth_cells,55777
galatia_iq_rev2,timed_endpoints,30728
galatia_iq_rev2,wire_length_um,633094
