name,figure,value
fmt_port,bench_idle_from_ns,26578.4
fmt_port,bench_idle_to_ns,32578.4
fmt_port,bench_lane_gbps,4.6003
fmt_port,bench_restart_edges_max,9
fmt_port,bench_workload_from_ns,82503.5
fmt_port,bench_workload_to_ns,90503.5
fmt_port,cell_area_um2,400601
fmt_port,core_area_um2,1.17078e+06
fmt_port,die_area_um2,1.18973e+06
fmt_port,excepted_endpoints,7666
fmt_port,exceptions,14
fmt_port,hold_slack_ns,0.050223
fmt_port,max_delays_ns,71.695
fmt_port,period_ns,8.695
fmt_port,power_mw,7.60129
fmt_port,setup_slack_ns,1.05139
fmt_port,synth_cells,19591
fmt_port,timed_endpoints,20937
fmt_port,wire_length_um,1.60082e+06
squilla_fmt,bench_idle_from_ns,26578.4
squilla_fmt,bench_idle_to_ns,32578.4
squilla_fmt,bench_lane_gbps,4.6003
squilla_fmt,bench_restart_edges_max,9
squilla_fmt,bench_workload_from_ns,82503.5
squilla_fmt,bench_workload_to_ns,90503.5
squilla_fmt,cell_area_um2,218559
squilla_fmt,core_area_um2,6.28974e+06
squilla_fmt,die_area_um2,6.3353e+06
squilla_fmt,excepted_endpoints,3768
squilla_fmt,exceptions,14
squilla_fmt,hold_slack_ns,0.050298
squilla_fmt,max_delays_ns,48.695
squilla_fmt,period_ns,8.695
squilla_fmt,power_mw,41.4922
squilla_fmt,setup_slack_ns,0.041344
squilla_fmt,synth_cells,6058
squilla_fmt,timed_endpoints,13661
squilla_fmt,wire_length_um,1.64003e+06
