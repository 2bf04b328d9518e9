name,figure,value
tpf_slice,bench_seam_voxels_per_cycle,8.415
tpf_slice,bench_update_latency_cycles,9
tpf_slice,bench_voxels_per_cycle,16
tpf_slice,cell_area_um2,4842.27
tpf_slice,core_area_um2,18894.4
tpf_slice,die_area_um2,19496.5
tpf_slice,excepted_endpoints,0
tpf_slice,exceptions,2
tpf_slice,hold_slack_ns,0.006393
tpf_slice,period_ns,0.909
tpf_slice,power_mw,54.1101
tpf_slice,setup_slack_ns,0.007212
tpf_slice,synth_cells,30718
tpf_slice,timed_endpoints,22330
tpf_slice,wire_length_um,288391
tpf_top,bench_seam_voxels_per_cycle,8.415
tpf_top,bench_update_latency_cycles,9
tpf_top,bench_voxels_per_cycle,16
tpf_top,cell_area_um2,5902.63
tpf_top,core_area_um2,110605
tpf_top,die_area_um2,112056
tpf_top,excepted_endpoints,23259
tpf_top,exceptions,11
tpf_top,hold_slack_ns,0.002764
tpf_top,max_delays_ns,10.909
tpf_top,period_ns,0.909
tpf_top,power_mw,245.633
tpf_top,setup_slack_ns,0.009791
tpf_top,synth_cells,30281
tpf_top,timed_endpoints,39965
tpf_top,wire_length_um,508967
