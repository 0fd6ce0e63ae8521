name,figure,value
fmt_port,bench_idle_from_ns,29152
fmt_port,bench_idle_to_ns,35151.5
fmt_port,bench_lane_gbps,4.6003
fmt_port,bench_restart_edges_max,9
fmt_port,bench_workload_from_ns,91755
fmt_port,bench_workload_to_ns,99754.4
fmt_port,cell_area_um2,403354
fmt_port,core_area_um2,1.15791e+06
fmt_port,die_area_um2,1.17733e+06
fmt_port,excepted_endpoints,7676
fmt_port,exceptions,14
fmt_port,hold_slack_ns,0.081632
fmt_port,max_delays_ns,71.695
fmt_port,period_ns,8.695
fmt_port,power_mw,46.3248
fmt_port,setup_slack_ns,1.91366
fmt_port,synth_cells,19587
fmt_port,timed_endpoints,20955
fmt_port,wire_length_um,1.21618e+06
squilla_fmt,bench_idle_from_ns,29152
squilla_fmt,bench_idle_to_ns,35151.5
squilla_fmt,bench_lane_gbps,4.6003
squilla_fmt,bench_restart_edges_max,9
squilla_fmt,bench_workload_from_ns,91755
squilla_fmt,bench_workload_to_ns,99754.4
squilla_fmt,cell_area_um2,255268
squilla_fmt,core_area_um2,6.32603e+06
squilla_fmt,die_area_um2,6.37019e+06
squilla_fmt,excepted_endpoints,3932
squilla_fmt,exceptions,6
squilla_fmt,hold_slack_ns,0.07746
squilla_fmt,max_delays_ns,48.695
squilla_fmt,period_ns,8.695
squilla_fmt,power_mw,229.315
squilla_fmt,setup_slack_ns,0.689346
squilla_fmt,synth_cells,6477
squilla_fmt,timed_endpoints,15679
squilla_fmt,wire_length_um,1.62251e+06
