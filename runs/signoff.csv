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
