name,figure,value
gdynia_pa,bench_block4k_cycles,49065
gdynia_pa,cell_area_um2,13404
gdynia_pa,core_area_um2,69816
gdynia_pa,die_area_um2,72260.8
gdynia_pa,excepted_endpoints,35188
gdynia_pa,exceptions,14
gdynia_pa,hold_slack_ns,0.013569
gdynia_pa,max_delays_ns,0.943
gdynia_pa,period_ns,0.943
gdynia_pa,power_mw,180.604
gdynia_pa,setup_slack_ns,0.035612
gdynia_pa,synth_cells,61506
gdynia_pa,timed_endpoints,92276
gdynia_pa,wire_length_um,1.11088e+06
gdynia_pa_1200,bench_block4k_cycles,49023
gdynia_pa_1200,cell_area_um2,13203.4
gdynia_pa_1200,core_area_um2,69816
gdynia_pa_1200,die_area_um2,72260.8
gdynia_pa_1200,excepted_endpoints,35200
gdynia_pa_1200,exceptions,14
gdynia_pa_1200,hold_slack_ns,0.013307
gdynia_pa_1200,max_delays_ns,0.833
gdynia_pa_1200,period_ns,0.833
gdynia_pa_1200,power_mw,206.854
gdynia_pa_1200,setup_slack_ns,0.028781
gdynia_pa_1200,synth_cells,61633
gdynia_pa_1200,timed_endpoints,92286
gdynia_pa_1200,wire_length_um,1.12147e+06
gdynia_pa_eco1,bench_block4k_cycles,49065
gdynia_pa_eco1,cell_area_um2,13408.5
gdynia_pa_eco1,core_area_um2,69816
gdynia_pa_eco1,die_area_um2,72260.8
gdynia_pa_eco1,excepted_endpoints,35200
gdynia_pa_eco1,exceptions,14
gdynia_pa_eco1,hold_slack_ns,0.013569
gdynia_pa_eco1,max_delays_ns,0.943
gdynia_pa_eco1,period_ns,0.943
gdynia_pa_eco1,power_mw,180.607
gdynia_pa_eco1,setup_slack_ns,0.035612
gdynia_pa_eco1,synth_cells,60935
gdynia_pa_eco1,timed_endpoints,92286
gdynia_pa_eco1,wire_length_um,1.11125e+06
gdynia_pa_eco2,bench_block4k_cycles,49023
gdynia_pa_eco2,cell_area_um2,13544.2
gdynia_pa_eco2,core_area_um2,69816
gdynia_pa_eco2,die_area_um2,72260.8
gdynia_pa_eco2,excepted_endpoints,35296
gdynia_pa_eco2,exceptions,14
gdynia_pa_eco2,hold_slack_ns,0.015072
gdynia_pa_eco2,max_delays_ns,0.833
gdynia_pa_eco2,period_ns,0.833
gdynia_pa_eco2,power_mw,207.213
gdynia_pa_eco2,setup_slack_ns,0.004973
gdynia_pa_eco2,synth_cells,61671
gdynia_pa_eco2,timed_endpoints,92432
gdynia_pa_eco2,wire_length_um,1.13785e+06
gdynia_pa_lanes4,bench_block4k_cycles,25345
gdynia_pa_lanes4,cell_area_um2,19031.6
gdynia_pa_lanes4,core_area_um2,69816
gdynia_pa_lanes4,die_area_um2,72260.8
gdynia_pa_lanes4,excepted_endpoints,45038
gdynia_pa_lanes4,exceptions,14
gdynia_pa_lanes4,hold_slack_ns,0.014458
gdynia_pa_lanes4,max_delays_ns,0.833
gdynia_pa_lanes4,period_ns,0.833
gdynia_pa_lanes4,power_mw,159.884
gdynia_pa_lanes4,setup_slack_ns,0.011638
gdynia_pa_lanes4,synth_cells,86409
gdynia_pa_lanes4,timed_endpoints,116831
gdynia_pa_lanes4,wire_length_um,1.43186e+06
gdynia_pa_lp,bench_block4k_cycles,49023
gdynia_pa_lp,cell_area_um2,13669.8
gdynia_pa_lp,core_area_um2,69816
gdynia_pa_lp,die_area_um2,72260.8
gdynia_pa_lp,excepted_endpoints,35400
gdynia_pa_lp,exceptions,14
gdynia_pa_lp,hold_slack_ns,0.014695
gdynia_pa_lp,max_delays_ns,0.833
gdynia_pa_lp,period_ns,0.833
gdynia_pa_lp,power_mw,128.021
gdynia_pa_lp,setup_slack_ns,0.033513
gdynia_pa_lp,synth_cells,61400
gdynia_pa_lp,timed_endpoints,92604
gdynia_pa_lp,wire_length_um,1.1356e+06
gdynia_pa_spares,bench_block4k_cycles,49023
gdynia_pa_spares,cell_area_um2,13544.2
gdynia_pa_spares,core_area_um2,69816
gdynia_pa_spares,die_area_um2,72260.8
gdynia_pa_spares,excepted_endpoints,35296
gdynia_pa_spares,exceptions,14
gdynia_pa_spares,hold_slack_ns,0.015075
gdynia_pa_spares,max_delays_ns,0.833
gdynia_pa_spares,period_ns,0.833
gdynia_pa_spares,power_mw,207.206
gdynia_pa_spares,setup_slack_ns,0.004918
gdynia_pa_spares,synth_cells,61546
gdynia_pa_spares,timed_endpoints,92430
gdynia_pa_spares,wire_length_um,1.13561e+06
