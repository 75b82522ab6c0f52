name,figure,value
exu_asap7,bench_alu_ops_per_cycle,1
exu_asap7,bench_mul_interval_cycles,2
exu_asap7,bench_mul_pass_width,32
exu_asap7,cell_area_um2,5688.4
exu_asap7,core_area_um2,9132.91
exu_asap7,die_area_um2,9658.96
exu_asap7,excepted_endpoints,1066
exu_asap7,exceptions,27
exu_asap7,hold_slack_ns,0.005543
exu_asap7,max_delays_ns,11.066
exu_asap7,mul_cycles_times_pass_width,64
exu_asap7,period_ns,1.066
exu_asap7,power_mw,7.99602
exu_asap7,setup_slack_ns,0.001045
exu_asap7,synth_cells,39012
exu_asap7,timed_endpoints,18913
exu_asap7,wire_length_um,230875
exu_ihp,bench_alu_ops_per_cycle,1
exu_ihp,bench_mul_interval_cycles,2
exu_ihp,bench_mul_pass_width,32
exu_ihp,cell_area_um2,854445
exu_ihp,core_area_um2,1.12785e+06
exu_ihp,die_area_um2,1.16873e+06
exu_ihp,excepted_endpoints,1066
exu_ihp,exceptions,27
exu_ihp,hold_slack_ns,0.04616
exu_ihp,max_delays_ns,95.998
exu_ihp,mul_cycles_times_pass_width,64
exu_ihp,period_ns,5.998
exu_ihp,power_mw,39.5276
exu_ihp,setup_slack_ns,-1.2402
exu_ihp,synth_cells,82167
exu_ihp,timed_endpoints,18913
exu_ihp,wire_length_um,2.85624e+06
