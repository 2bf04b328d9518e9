kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "csr_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["prj_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["csr_req", "csr_write", "csr_addr*", "csr_wdata*", "csr_ack", "csr_rdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 5.0

[[goal]]
figure = "bench_voxels_per_cycle"
min = 15.5

[[goal]]
figure = "bench_seam_voxels_per_cycle"

[[goal]]
figure = "die_area_um2"
max = 112400
