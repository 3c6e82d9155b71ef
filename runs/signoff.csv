name,figure,value
mvr,bench_line_cycles,1234
mvr,bench_peak_from_ns,266474
mvr,bench_peak_to_ns,277199
mvr,cell_area_um2,655670
mvr,core_area_um2,4.10992e+06
mvr,die_area_um2,4.2009e+06
mvr,excepted_endpoints,11834
mvr,exceptions,18
mvr,hold_slack_ns,0.082922
mvr,max_delays_ns,62.163
mvr,period_ns,8.695
mvr,power_mw,78.8464
mvr,setup_slack_ns,0.7586
mvr,synth_cells,28047
mvr,timed_endpoints,34201
mvr,wire_length_um,2.73042e+06
mvr2,bench_line_cycles,1234
mvr2,bench_peak_from_ns,266474
mvr2,bench_peak_to_ns,277199
mvr2,cell_area_um2,687442
mvr2,core_area_um2,4.10992e+06
mvr2,die_area_um2,4.2009e+06
mvr2,excepted_endpoints,11844
mvr2,exceptions,18
mvr2,hold_slack_ns,0.082782
mvr2,max_delays_ns,62.163
mvr2,period_ns,8.695
mvr2,power_mw,80.5703
mvr2,setup_slack_ns,0.717729
mvr2,synth_cells,27957
mvr2,timed_endpoints,34221
mvr2,wire_length_um,2.78495e+06
mvr21,bench_line_cycles,1234
mvr21,bench_peak_from_ns,266474
mvr21,bench_peak_to_ns,277199
mvr21,cell_area_um2,687442
mvr21,core_area_um2,4.10992e+06
mvr21,die_area_um2,4.2009e+06
mvr21,excepted_endpoints,11844
mvr21,exceptions,18
mvr21,hold_slack_ns,0.082782
mvr21,max_delays_ns,62.163
mvr21,period_ns,8.695
mvr21,power_mw,80.572
mvr21,setup_slack_ns,0.717796
mvr21,synth_cells,27951
mvr21,timed_endpoints,34221
mvr21,wire_length_um,2.792e+06
mvr21_fill,bench_line_cycles,1234
mvr21_fill,bench_peak_from_ns,266474
mvr21_fill,bench_peak_to_ns,277199
mvr21_fill,cell_area_um2,687442
mvr21_fill,core_area_um2,4.10992e+06
mvr21_fill,die_area_um2,4.2009e+06
mvr21_fill,excepted_endpoints,11844
mvr21_fill,exceptions,18
mvr21_fill,hold_slack_ns,0.082782
mvr21_fill,max_delays_ns,62.163
mvr21_fill,period_ns,8.695
mvr21_fill,power_mw,80.572
mvr21_fill,setup_slack_ns,0.717796
mvr21_fill,synth_cells,27951
mvr21_fill,timed_endpoints,34221
mvr21_fill,wire_length_um,2.792e+06
mvr2_fill,bench_line_cycles,1234
mvr2_fill,bench_peak_from_ns,266474
mvr2_fill,bench_peak_to_ns,277199
mvr2_fill,cell_area_um2,687442
mvr2_fill,core_area_um2,4.10992e+06
mvr2_fill,die_area_um2,4.2009e+06
mvr2_fill,excepted_endpoints,11844
mvr2_fill,exceptions,18
mvr2_fill,hold_slack_ns,0.082782
mvr2_fill,max_delays_ns,62.163
mvr2_fill,period_ns,8.695
mvr2_fill,power_mw,80.5703
mvr2_fill,setup_slack_ns,0.717729
mvr2_fill,synth_cells,27957
mvr2_fill,timed_endpoints,34221
mvr2_fill,wire_length_um,2.78495e+06
mvr4,bench_line_cycles,1234
mvr4,bench_peak_from_ns,266474
mvr4,bench_peak_to_ns,277199
mvr4,cell_area_um2,690621
mvr4,core_area_um2,4.10992e+06
mvr4,die_area_um2,4.2009e+06
mvr4,excepted_endpoints,11844
mvr4,exceptions,18
mvr4,hold_slack_ns,0.131682
mvr4,max_delays_ns,62.163
mvr4,period_ns,8.695
mvr4,power_mw,67.3782
mvr4,setup_slack_ns,0.567822
mvr4,synth_cells,26977
mvr4,timed_endpoints,34531
mvr4,wire_length_um,2.89245e+06
mvr4_fill,bench_line_cycles,1234
mvr4_fill,bench_peak_from_ns,266474
mvr4_fill,bench_peak_to_ns,277199
mvr4_fill,cell_area_um2,690621
mvr4_fill,core_area_um2,4.10992e+06
mvr4_fill,die_area_um2,4.2009e+06
mvr4_fill,excepted_endpoints,11844
mvr4_fill,exceptions,18
mvr4_fill,hold_slack_ns,0.131682
mvr4_fill,max_delays_ns,62.163
mvr4_fill,period_ns,8.695
mvr4_fill,power_mw,67.3782
mvr4_fill,setup_slack_ns,0.567822
mvr4_fill,synth_cells,26977
mvr4_fill,timed_endpoints,34531
mvr4_fill,wire_length_um,2.89245e+06
mvr5,bench_line_cycles,1234
mvr5,bench_peak_from_ns,266595
mvr5,bench_peak_to_ns,277320
mvr5,cell_area_um2,841430
mvr5,core_area_um2,4.86419e+06
mvr5,die_area_um2,4.96315e+06
mvr5,excepted_endpoints,14292
mvr5,exceptions,18
mvr5,hold_slack_ns,0.086862
mvr5,max_delays_ns,62.163
mvr5,period_ns,8.695
mvr5,power_mw,97.2514
mvr5,setup_slack_ns,0.712927
mvr5,synth_cells,34380
mvr5,timed_endpoints,41467
mvr5,wire_length_um,3.41599e+06
mvr5_fill,bench_line_cycles,1234
mvr5_fill,bench_peak_from_ns,266595
mvr5_fill,bench_peak_to_ns,277320
mvr5_fill,cell_area_um2,841430
mvr5_fill,core_area_um2,4.86419e+06
mvr5_fill,die_area_um2,4.96315e+06
mvr5_fill,excepted_endpoints,14292
mvr5_fill,exceptions,18
mvr5_fill,hold_slack_ns,0.086862
mvr5_fill,max_delays_ns,62.163
mvr5_fill,period_ns,8.695
mvr5_fill,power_mw,97.2514
mvr5_fill,setup_slack_ns,0.712927
mvr5_fill,synth_cells,34380
mvr5_fill,timed_endpoints,41467
mvr5_fill,wire_length_um,3.41599e+06
mvr_blank,bench_line_cycles,1234
mvr_blank,bench_peak_from_ns,266474
mvr_blank,bench_peak_to_ns,277199
mvr_blank,cell_area_um2,657822
mvr_blank,core_area_um2,4.10992e+06
mvr_blank,die_area_um2,4.2009e+06
mvr_blank,excepted_endpoints,11844
mvr_blank,exceptions,18
mvr_blank,hold_slack_ns,0.082922
mvr_blank,max_delays_ns,62.163
mvr_blank,period_ns,8.695
mvr_blank,power_mw,79.1189
mvr_blank,setup_slack_ns,0.758601
mvr_blank,synth_cells,27951
mvr_blank,timed_endpoints,34217
mvr_blank,wire_length_um,2.85228e+06
mvr_fill,bench_line_cycles,1234
mvr_fill,bench_peak_from_ns,266474
mvr_fill,bench_peak_to_ns,277199
mvr_fill,cell_area_um2,657822
mvr_fill,core_area_um2,4.10992e+06
mvr_fill,die_area_um2,4.2009e+06
mvr_fill,excepted_endpoints,11844
mvr_fill,exceptions,18
mvr_fill,hold_slack_ns,0.082922
mvr_fill,max_delays_ns,62.163
mvr_fill,period_ns,8.695
mvr_fill,power_mw,79.1189
mvr_fill,setup_slack_ns,0.758601
mvr_fill,synth_cells,27951
mvr_fill,timed_endpoints,34217
mvr_fill,wire_length_um,2.85228e+06
