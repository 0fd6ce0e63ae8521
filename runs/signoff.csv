name,figure,value
fmt_port,bench_idle_from_ns,29152.1
fmt_port,bench_idle_to_ns,35152.1
fmt_port,bench_lane_gbps,4.6003
fmt_port,bench_restart_edges_max,9
fmt_port,bench_workload_from_ns,91755
fmt_port,bench_workload_to_ns,99755
fmt_port,cell_area_um2,407857
fmt_port,core_area_um2,1.15791e+06
fmt_port,die_area_um2,1.17733e+06
fmt_port,excepted_endpoints,7666
fmt_port,exceptions,14
fmt_port,hold_slack_ns,0.083447
fmt_port,max_delays_ns,71.695
fmt_port,period_ns,8.695
fmt_port,power_mw,46.5986
fmt_port,setup_slack_ns,2.09218
fmt_port,synth_cells,19591
fmt_port,timed_endpoints,20937
fmt_port,wire_length_um,1.22585e+06
fmt_port-1.2,bench_idle_from_ns,29152.1
fmt_port-1.2,bench_idle_to_ns,35152.1
fmt_port-1.2,bench_lane_gbps,4.6003
fmt_port-1.2,bench_restart_edges_max,9
fmt_port-1.2,bench_workload_from_ns,91755
fmt_port-1.2,bench_workload_to_ns,99755
fmt_port-1.2,cell_area_um2,407857
fmt_port-1.2,core_area_um2,1.15791e+06
fmt_port-1.2,die_area_um2,1.17733e+06
fmt_port-1.2,excepted_endpoints,7676
fmt_port-1.2,exceptions,14
fmt_port-1.2,hold_slack_ns,0.083447
fmt_port-1.2,max_delays_ns,71.695
fmt_port-1.2,period_ns,8.695
fmt_port-1.2,power_mw,46.6207
fmt_port-1.2,setup_slack_ns,2.09218
fmt_port-1.2,synth_cells,19587
fmt_port-1.2,timed_endpoints,20955
fmt_port-1.2,wire_length_um,1.227e+06
squilla_fmt,bench_idle_from_ns,29152.1
squilla_fmt,bench_idle_to_ns,35152.1
squilla_fmt,bench_lane_gbps,4.6003
squilla_fmt,bench_restart_edges_max,9
squilla_fmt,bench_workload_from_ns,91755
squilla_fmt,bench_workload_to_ns,99755
squilla_fmt,cell_area_um2,256792
squilla_fmt,core_area_um2,6.32603e+06
squilla_fmt,die_area_um2,6.37019e+06
squilla_fmt,excepted_endpoints,3932
squilla_fmt,exceptions,6
squilla_fmt,hold_slack_ns,0.076083
squilla_fmt,max_delays_ns,48.695
squilla_fmt,period_ns,8.695
squilla_fmt,power_mw,230.289
squilla_fmt,setup_slack_ns,0.887508
squilla_fmt,synth_cells,6477
squilla_fmt,timed_endpoints,15679
squilla_fmt,wire_length_um,1.61469e+06
squilla_fmt-1.2,bench_idle_from_ns,29152.1
squilla_fmt-1.2,bench_idle_to_ns,35152.1
squilla_fmt-1.2,bench_lane_gbps,4.6003
squilla_fmt-1.2,bench_restart_edges_max,9
squilla_fmt-1.2,bench_workload_from_ns,91755
squilla_fmt-1.2,bench_workload_to_ns,99755
squilla_fmt-1.2,cell_area_um2,256792
squilla_fmt-1.2,core_area_um2,6.32603e+06
squilla_fmt-1.2,die_area_um2,6.37019e+06
squilla_fmt-1.2,excepted_endpoints,3932
squilla_fmt-1.2,exceptions,6
squilla_fmt-1.2,hold_slack_ns,0.076083
squilla_fmt-1.2,max_delays_ns,48.695
squilla_fmt-1.2,period_ns,8.695
squilla_fmt-1.2,power_mw,230.377
squilla_fmt-1.2,setup_slack_ns,0.887466
squilla_fmt-1.2,synth_cells,6477
squilla_fmt-1.2,timed_endpoints,15679
squilla_fmt-1.2,wire_length_um,1.61469e+06
