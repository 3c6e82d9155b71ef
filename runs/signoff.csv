name,figure,value
mvr,bench_line_cycles,1234
mvr,bench_peak_from_ns,266191
mvr,bench_peak_to_ns,276912
mvr,cell_area_um2,660616
mvr,core_area_um2,4.10992e+06
mvr,die_area_um2,4.2009e+06
mvr,excepted_endpoints,11804
mvr,exceptions,18
mvr,hold_slack_ns,0.046643
mvr,max_delays_ns,62.163
mvr,period_ns,8.695
mvr,power_mw,78.8222
mvr,setup_slack_ns,0.775954
mvr,synth_cells,27938
mvr,timed_endpoints,34135
mvr,wire_length_um,2.79267e+06
