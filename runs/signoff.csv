name,figure,value
jerboa_fa-shift_random,bench_cycles,15834
jerboa_fa-shift_random,bench_pixels_per_kcycle,2615
jerboa_fa-shift_random,bench_shift_end_ns,117234
jerboa_fa-shift_random,bench_shift_start_ns,30834
jerboa_fa-shift_random,bench_workload_end_ns,287690
jerboa_fa-shift_random,bench_workload_start_ns,70196
jerboa_fa-shift_random,cell_area_um2,1.15884e+06
jerboa_fa-shift_random,core_area_um2,6.38977e+06
jerboa_fa-shift_random,die_area_um2,6.50205e+06
jerboa_fa-shift_random,excepted_endpoints,4548
jerboa_fa-shift_random,exceptions,34
jerboa_fa-shift_random,hold_slack_ns,0.107009
jerboa_fa-shift_random,max_delays_ns,100.763
jerboa_fa-shift_random,period_ns,8.68
jerboa_fa-shift_random,power_mw,48.8439
jerboa_fa-shift_random,setup_slack_ns,0.300011
jerboa_fa-shift_random,synth_cells,34309
jerboa_fa-shift_random,timed_endpoints,134095
jerboa_fa-shift_random,wire_length_um,6.01215e+06
jerboa_fa-workload,bench_cycles,39092
jerboa_fa-workload,bench_pixels_per_kcycle,2615
jerboa_fa-workload,bench_shift_end_ns,117234
jerboa_fa-workload,bench_shift_start_ns,30834
jerboa_fa-workload,bench_workload_end_ns,287690
jerboa_fa-workload,bench_workload_start_ns,70196
jerboa_fa-workload,cell_area_um2,1.15884e+06
jerboa_fa-workload,core_area_um2,6.38977e+06
jerboa_fa-workload,die_area_um2,6.50205e+06
jerboa_fa-workload,excepted_endpoints,4548
jerboa_fa-workload,exceptions,34
jerboa_fa-workload,hold_slack_ns,0.107009
jerboa_fa-workload,max_delays_ns,100.763
jerboa_fa-workload,period_ns,8.68
jerboa_fa-workload,power_mw,58.1266
jerboa_fa-workload,setup_slack_ns,0.300011
jerboa_fa-workload,synth_cells,34309
jerboa_fa-workload,timed_endpoints,134095
jerboa_fa-workload,wire_length_um,6.01215e+06
