name,figure,value
exu_asap7,bench_alu_ops_per_cycle,1
exu_asap7,bench_mul_interval_cycles,2
exu_asap7,bench_mul_pass_width,32
exu_asap7,cell_area_um2,5592.16
exu_asap7,core_area_um2,9236.43
exu_asap7,die_area_um2,9765.39
exu_asap7,excepted_endpoints,1032
exu_asap7,exceptions,27
exu_asap7,hold_slack_ns,-0.000184
exu_asap7,max_delays_ns,11.066
exu_asap7,mul_cycles_times_pass_width,64
exu_asap7,period_ns,1.066
exu_asap7,power_mw,7.95644
exu_asap7,setup_slack_ns,0.009337
exu_asap7,synth_cells,38894
exu_asap7,timed_endpoints,18789
exu_asap7,wire_length_um,226242
exu_ihp,bench_alu_ops_per_cycle,1
exu_ihp,bench_mul_interval_cycles,2
exu_ihp,bench_mul_pass_width,32
exu_ihp,cell_area_um2,832456
exu_ihp,core_area_um2,1.29414e+06
exu_ihp,die_area_um2,1.33791e+06
exu_ihp,excepted_endpoints,1032
exu_ihp,exceptions,27
exu_ihp,hold_slack_ns,0.033906
exu_ihp,max_delays_ns,95.998
exu_ihp,mul_cycles_times_pass_width,64
exu_ihp,period_ns,5.998
exu_ihp,power_mw,39.5361
exu_ihp,setup_slack_ns,-0.748579
exu_ihp,synth_cells,83322
exu_ihp,timed_endpoints,18789
exu_ihp,wire_length_um,2.86507e+06
