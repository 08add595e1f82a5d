name,figure,value
wve,bench_cancel_cycles,3
wve,bench_lanes,8
wve,bench_read_line_cycles,2
wve,bench_write_line_cycles,23.71
wve,cell_area_um2,1.47496e+06
wve,core_area_um2,6.18616e+06
wve,die_area_um2,6.30108e+06
wve,excepted_endpoints,276
wve,exceptions,23
wve,hold_slack_ns,0.16006
wve,max_delays_ns,9.259
wve,period_ns,9.259
wve,power_mw,163.695
wve,setup_slack_ns,0.37642
wve,synth_cells,74654
wve,timed_endpoints,132065
wve,wire_length_um,1.0431e+07
wve,write_loop_cycles,189.68
wve_eco,bench_cancel_cycles,3
wve_eco,bench_lanes,8
wve_eco,bench_read_line_cycles,2
wve_eco,bench_write_line_cycles,23.71
wve_eco,cell_area_um2,1.47496e+06
wve_eco,core_area_um2,6.18616e+06
wve_eco,die_area_um2,6.30108e+06
wve_eco,excepted_endpoints,276
wve_eco,exceptions,23
wve_eco,hold_slack_ns,0.160186
wve_eco,max_delays_ns,9.259
wve_eco,period_ns,9.259
wve_eco,power_mw,163.727
wve_eco,setup_slack_ns,0.380747
wve_eco,synth_cells,74554
wve_eco,timed_endpoints,132077
wve_eco,wire_length_um,1.04482e+07
wve_eco,write_loop_cycles,189.68
