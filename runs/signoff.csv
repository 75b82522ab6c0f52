name,figure,value
exu_asap7,bench_alu_ops_per_cycle,1
exu_asap7,bench_mul_interval_cycles,4
exu_asap7,bench_mul_pass_width,16
exu_asap7,cell_area_um2,5379.15
exu_asap7,core_area_um2,8424.62
exu_asap7,die_area_um2,8930.25
exu_asap7,excepted_endpoints,1374
exu_asap7,exceptions,27
exu_asap7,hold_slack_ns,0.010723
exu_asap7,max_delays_ns,11.066
exu_asap7,mul_cycles_times_pass_width,64
exu_asap7,period_ns,1.066
exu_asap7,power_mw,7.87065
exu_asap7,setup_slack_ns,0.022722
exu_asap7,synth_cells,36229
exu_asap7,timed_endpoints,19977
exu_asap7,wire_length_um,216050
exu_ihp,bench_alu_ops_per_cycle,1
exu_ihp,bench_mul_interval_cycles,4
exu_ihp,bench_mul_pass_width,16
exu_ihp,cell_area_um2,743616
exu_ihp,core_area_um2,1.01836e+06
exu_ihp,die_area_um2,1.05711e+06
exu_ihp,excepted_endpoints,1374
exu_ihp,exceptions,27
exu_ihp,hold_slack_ns,0.055159
exu_ihp,max_delays_ns,95.998
exu_ihp,mul_cycles_times_pass_width,64
exu_ihp,period_ns,5.998
exu_ihp,power_mw,44.9695
exu_ihp,setup_slack_ns,0.019423
exu_ihp,synth_cells,47881
exu_ihp,timed_endpoints,19977
exu_ihp,wire_length_um,2.38794e+06
