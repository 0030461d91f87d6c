name,figure,value
emporia_eq,bench_latency_cycles,38
emporia_eq,bench_symbol_cycles,2096
emporia_eq,cell_area_um2,34935.9
emporia_eq,core_area_um2,116216
emporia_eq,die_area_um2,119358
emporia_eq,excepted_endpoints,10
emporia_eq,exceptions,10
emporia_eq,hold_slack_ns,0.00097
emporia_eq,max_delays_ns,1.04167
emporia_eq,period_ns,25
emporia_eq,power_mw,163.983
emporia_eq,setup_slack_ns,-0.105706
emporia_eq,synth_cells,241164
emporia_eq,timed_endpoints,92885
emporia_eq,wire_length_um,1.84365e+06
