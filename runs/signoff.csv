name,figure,value
fmt_port,bench_bank_lane_gbps,4.6003
fmt_port,bench_idle_from_ns,29152
fmt_port,bench_idle_to_ns,35151.5
fmt_port,bench_lane_gbps,4.6003
fmt_port,bench_restart_edges_max,9
fmt_port,bench_workload_from_ns,91755
fmt_port,bench_workload_to_ns,99754.4
fmt_port,cell_area_um2,403287
fmt_port,core_area_um2,1.15791e+06
fmt_port,die_area_um2,1.17733e+06
fmt_port,excepted_endpoints,7740
fmt_port,exceptions,14
fmt_port,hold_slack_ns,0.046779
fmt_port,max_delays_ns,71.695
fmt_port,period_ns,8.695
fmt_port,power_mw,42.1548
fmt_port,setup_slack_ns,0.8884
fmt_port,synth_cells,19439
fmt_port,timed_endpoints,21071
fmt_port,wire_length_um,1.26535e+06
fmt_port-125,bench_bank_lane_gbps,5
fmt_port-125,bench_idle_from_ns,26822
fmt_port-125,bench_idle_to_ns,32342
fmt_port-125,bench_lane_gbps,5
fmt_port-125,bench_restart_edges_max,9
fmt_port-125,bench_workload_from_ns,84421
fmt_port-125,bench_workload_to_ns,91781
fmt_port-125,cell_area_um2,403287
fmt_port-125,core_area_um2,1.15791e+06
fmt_port-125,die_area_um2,1.17733e+06
fmt_port-125,excepted_endpoints,7740
fmt_port-125,exceptions,14
fmt_port-125,hold_slack_ns,0.046779
fmt_port-125,max_delays_ns,71
fmt_port-125,period_ns,8
fmt_port-125,power_mw,45.814
fmt_port-125,setup_slack_ns,0.193401
fmt_port-125,synth_cells,19439
fmt_port-125,timed_endpoints,21071
fmt_port-125,wire_length_um,1.26535e+06
squilla_fmt,bench_bank_lane_gbps,4.6003
squilla_fmt,bench_idle_from_ns,29152
squilla_fmt,bench_idle_to_ns,35151.5
squilla_fmt,bench_lane_gbps,4.6003
squilla_fmt,bench_restart_edges_max,9
squilla_fmt,bench_workload_from_ns,91755
squilla_fmt,bench_workload_to_ns,99754.4
squilla_fmt,cell_area_um2,257599
squilla_fmt,core_area_um2,6.32603e+06
squilla_fmt,die_area_um2,6.37019e+06
squilla_fmt,excepted_endpoints,6268
squilla_fmt,exceptions,14
squilla_fmt,hold_slack_ns,0.044573
squilla_fmt,max_delays_ns,109.029
squilla_fmt,period_ns,8.695
squilla_fmt,power_mw,209.697
squilla_fmt,setup_slack_ns,0.330377
squilla_fmt,synth_cells,6133
squilla_fmt,timed_endpoints,16003
squilla_fmt,wire_length_um,1.63021e+06
squilla_fmt-125,bench_bank_lane_gbps,5
squilla_fmt-125,bench_idle_from_ns,26822
squilla_fmt-125,bench_idle_to_ns,32342
squilla_fmt-125,bench_lane_gbps,5
squilla_fmt-125,bench_restart_edges_max,9
squilla_fmt-125,bench_workload_from_ns,84421
squilla_fmt-125,bench_workload_to_ns,91781
squilla_fmt-125,cell_area_um2,257599
squilla_fmt-125,core_area_um2,6.32603e+06
squilla_fmt-125,die_area_um2,6.37019e+06
squilla_fmt-125,excepted_endpoints,6268
squilla_fmt-125,exceptions,14
squilla_fmt-125,hold_slack_ns,0.044573
squilla_fmt-125,max_delays_ns,100.397
squilla_fmt-125,period_ns,8
squilla_fmt-125,power_mw,227.898
squilla_fmt-125,setup_slack_ns,0.330377
squilla_fmt-125,synth_cells,6133
squilla_fmt-125,timed_endpoints,16003
squilla_fmt-125,wire_length_um,1.63021e+06
squilla_fmt_1k,bench_bank_lane_gbps,4.6003
squilla_fmt_1k,bench_idle_from_ns,29152
squilla_fmt_1k,bench_idle_to_ns,35151.5
squilla_fmt_1k,bench_lane_gbps,4.6003
squilla_fmt_1k,bench_restart_edges_max,9
squilla_fmt_1k,bench_workload_from_ns,91755
squilla_fmt_1k,bench_workload_to_ns,99754.4
squilla_fmt_1k,cell_area_um2,308775
squilla_fmt_1k,core_area_um2,7.61871e+06
squilla_fmt_1k,die_area_um2,7.66666e+06
squilla_fmt_1k,excepted_endpoints,6332
squilla_fmt_1k,exceptions,14
squilla_fmt_1k,hold_slack_ns,0.045756
squilla_fmt_1k,max_delays_ns,109.471
squilla_fmt_1k,period_ns,8.695
squilla_fmt_1k,power_mw,210.86
squilla_fmt_1k,setup_slack_ns,0.330135
squilla_fmt_1k,synth_cells,6918
squilla_fmt_1k,timed_endpoints,16803
squilla_fmt_1k,wire_length_um,3.06119e+06
squilla_fmt_1k-125,bench_bank_lane_gbps,5
squilla_fmt_1k-125,bench_idle_from_ns,26822
squilla_fmt_1k-125,bench_idle_to_ns,32342
squilla_fmt_1k-125,bench_lane_gbps,5
squilla_fmt_1k-125,bench_restart_edges_max,9
squilla_fmt_1k-125,bench_workload_from_ns,84421
squilla_fmt_1k-125,bench_workload_to_ns,91781
squilla_fmt_1k-125,cell_area_um2,308775
squilla_fmt_1k-125,core_area_um2,7.61871e+06
squilla_fmt_1k-125,die_area_um2,7.66666e+06
squilla_fmt_1k-125,excepted_endpoints,6332
squilla_fmt_1k-125,exceptions,14
squilla_fmt_1k-125,hold_slack_ns,0.045756
squilla_fmt_1k-125,max_delays_ns,100.839
squilla_fmt_1k-125,period_ns,8
squilla_fmt_1k-125,power_mw,229.16
squilla_fmt_1k-125,setup_slack_ns,0.273264
squilla_fmt_1k-125,synth_cells,6918
squilla_fmt_1k-125,timed_endpoints,16803
squilla_fmt_1k-125,wire_length_um,3.06119e+06
