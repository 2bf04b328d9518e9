run,level,stage,wns_ps,tns_ps,hold_ps,overflow_tiles_pct,area_um2,commit
slice_place_1,tpf_slice,stopped in detailed placement (FLW-0972),,,,,,a436e93
slice_place_2,tpf_slice,global placement,-133.7,-5271.5,12.2,2.97,10490.2,a436e93
slice_place_2,tpf_slice,detailed placement,-127.9,-6529.4,11.7,2.97,10490.6,a436e93
top_place_1,tpf_top,stopped in the power grid (PDN-0179),,,,,,5a77f48
top_place_2,tpf_top,stopped in scan stitching,,,,,,5a77f48
top_place_3,tpf_top,stopped in detailed placement (FLW-0974),,,,,,5a77f48
top_place_4,tpf_top,global placement,-136.3,-22500.6,12.7,31.17,90150.3,5a77f48
top_place_4,tpf_top,detailed placement,-163.4,-27012.9,12.8,31.17,90161.5,5a77f48
top_place_5,tpf_top,detailed placement,-163.4,-27012.9,12.8,31.17,90161.5,5a77f48
slice_place_3,tpf_slice,global placement,0.0,0.0,,3.46,,9aeb47f
slice_place_3,tpf_slice,detailed placement,-12.8,-120.1,11.5,3.46,10072,9aeb47f
top_place_6,tpf_top,global placement,-133.5,-105636.1,,38.52,,9aeb47f
top_place_6,tpf_top,detailed placement,-212.9,-110073.3,,38.52,90161,9aeb47f
