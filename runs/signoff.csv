name,figure,value
fmt_port,bench_idle_from_ns,29152
fmt_port,bench_idle_to_ns,35151.5
fmt_port,bench_lane_gbps,4.6003
fmt_port,bench_restart_edges_max,9
fmt_port,bench_workload_from_ns,91755
fmt_port,bench_workload_to_ns,99754.4
fmt_port,cell_area_um2,402995
fmt_port,core_area_um2,1.15791e+06
fmt_port,die_area_um2,1.17733e+06
fmt_port,excepted_endpoints,7700
fmt_port,exceptions,14
fmt_port,hold_slack_ns,0.062934
fmt_port,max_delays_ns,71.695
fmt_port,period_ns,8.695
fmt_port,power_mw,41.8157
fmt_port,setup_slack_ns,0.992145
fmt_port,synth_cells,19326
fmt_port,timed_endpoints,20975
fmt_port,wire_length_um,1.26046e+06
fmt_port-125,bench_idle_from_ns,26822
fmt_port-125,bench_idle_to_ns,32342
fmt_port-125,bench_lane_gbps,5
fmt_port-125,bench_restart_edges_max,9
fmt_port-125,bench_workload_from_ns,84421
fmt_port-125,bench_workload_to_ns,91781
fmt_port-125,cell_area_um2,402995
fmt_port-125,core_area_um2,1.15791e+06
fmt_port-125,die_area_um2,1.17733e+06
fmt_port-125,excepted_endpoints,7700
fmt_port-125,exceptions,14
fmt_port-125,hold_slack_ns,0.062934
fmt_port-125,max_delays_ns,71
fmt_port-125,period_ns,8
fmt_port-125,power_mw,45.4454
fmt_port-125,setup_slack_ns,0.297145
fmt_port-125,synth_cells,19326
fmt_port-125,timed_endpoints,20975
fmt_port-125,wire_length_um,1.26046e+06
squilla_fmt,bench_idle_from_ns,29152
squilla_fmt,bench_idle_to_ns,35151.5
squilla_fmt,bench_lane_gbps,4.6003
squilla_fmt,bench_restart_edges_max,9
squilla_fmt,bench_workload_from_ns,91755
squilla_fmt,bench_workload_to_ns,99754.4
squilla_fmt,cell_area_um2,253992
squilla_fmt,core_area_um2,6.32603e+06
squilla_fmt,die_area_um2,6.37019e+06
squilla_fmt,excepted_endpoints,3964
squilla_fmt,exceptions,6
squilla_fmt,hold_slack_ns,0.08265
squilla_fmt,max_delays_ns,48.695
squilla_fmt,period_ns,8.695
squilla_fmt,power_mw,207.987
squilla_fmt,setup_slack_ns,1.25336
squilla_fmt,synth_cells,6133
squilla_fmt,timed_endpoints,15711
squilla_fmt,wire_length_um,1.64872e+06
squilla_fmt-125,bench_idle_from_ns,26822
squilla_fmt-125,bench_idle_to_ns,32342
squilla_fmt-125,bench_lane_gbps,5
squilla_fmt-125,bench_restart_edges_max,9
squilla_fmt-125,bench_workload_from_ns,84421
squilla_fmt-125,bench_workload_to_ns,91781
squilla_fmt-125,cell_area_um2,253992
squilla_fmt-125,core_area_um2,6.32603e+06
squilla_fmt-125,die_area_um2,6.37019e+06
squilla_fmt-125,excepted_endpoints,3964
squilla_fmt-125,exceptions,6
squilla_fmt-125,hold_slack_ns,0.08265
squilla_fmt-125,max_delays_ns,48
squilla_fmt-125,period_ns,8
squilla_fmt-125,power_mw,226.041
squilla_fmt-125,setup_slack_ns,0.579361
squilla_fmt-125,synth_cells,6133
squilla_fmt-125,timed_endpoints,15711
squilla_fmt-125,wire_length_um,1.64872e+06
