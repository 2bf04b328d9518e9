include = "signoff/tpf_top.limits.toml"
design = "designs/tpf_top.json"
patience = 3

[vars]
slice_views = "build/flow/tpf_slice/views"

[files]
synth = "build/flow/tpf_top/results/asap7/tpf_top/base/1_2_yosys.v"
odb = "build/flow/tpf_top/results/asap7/tpf_top/base/6_final.odb"
gds = "build/flow/tpf_top/results/asap7/tpf_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_top_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

# the top is placed and routed from the abstract without M6 obstructions,
# whose M6 shapes stand in the top's database as routing blockages. The
# slice's own wires are in the merged GDS, which drc and lvs read.
[[macro]]
name = "tpf_slice"
lef = "$slice_views/tpf_slice_flow.lef"
gds = "build/flow/tpf_slice/results/asap7/tpf_slice/base/6_final.gds"
lib = { slow = "$slice_views/tpf_slice_slow.lib", fast = "$slice_views/tpf_slice_fast.lib", typical = "$slice_views/tpf_slice_typical.lib" }

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 30]
output_pct = [0, 30]

# Shift mode keeps the functional budgets of the projection links, the
# tightest of the three interfaces.
[[timing.port]]
name = ["prj_*", "fab_*", "csr_*"]
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["prj_resp_data[12]", "prj_resp_data[13]", "prj_resp_data[15]"]
reason = "response bits 13:12 are always 0, and status, bits 15:14, takes only 0 (granted) and 1 (retry) (doc/interface.rst, Response)"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "register addresses are word addresses with bits 1:0 ignored, and no writable register field lies above bit 15 (doc/interface.rst, Registers)"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request_forward"]
reason = "the register request crosses into clk through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.core_ack", "u_csr_port.core_in_reset"]
reason = "the acknowledge and the core reset state cross into csr_clk through u_ack_sync and u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.access_write", "u_csr_port.access_address", "u_csr_port.access_wdata"]
reason = "the request fields are held from the request until the acknowledge, and the core reads them only once the synchronized request is seen; the netlist names the hold registers after the access outputs that they drive"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.core_rdata"]
reason = "the read data is held from the acknowledge, and the register side takes it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through tpf_reset_sync"
