name,figure,value
pktz_lane,bench_buffer_read_gbps,226.4
pktz_lane,bench_ingress_gbps,287.96
pktz_lane,bench_lane_gbps,36
pktz_lane,bench_lane_mixed_gbps,33.81
pktz_lane,cell_area_um2,1499.22
pktz_lane,core_area_um2,2264.57
pktz_lane,die_area_um2,2526.42
pktz_lane,excepted_endpoints,0
pktz_lane,exceptions,4
pktz_lane,hold_slack_ns,0.010739
pktz_lane,period_ns,0.8889
pktz_lane,power_mw,1.55885
pktz_lane,setup_slack_ns,0.098376
pktz_lane,synth_cells,6449
pktz_lane,timed_endpoints,13146
pktz_lane,wire_length_um,64537.8
pktz_top,bench_buffer_read_gbps,226.4
pktz_top,bench_ingress_gbps,287.96
pktz_top,bench_lane_gbps,36
pktz_top,bench_lane_mixed_gbps,33.81
pktz_top,cell_area_um2,10357
pktz_top,core_area_um2,75325.5
pktz_top,die_area_um2,77814.6
pktz_top,excepted_endpoints,290
pktz_top,exceptions,16
pktz_top,hold_slack_ns,0.004906
pktz_top,max_delays_ns,4.8889
pktz_top,period_ns,0.8889
pktz_top,power_mw,108.981
pktz_top,setup_slack_ns,0.12136
pktz_top,synth_cells,58917
pktz_top,timed_endpoints,69967
pktz_top,wire_length_um,1.02921e+06
