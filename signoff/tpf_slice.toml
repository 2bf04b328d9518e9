include = "signoff/tpf_slice.limits.toml"
design = "designs/tpf_slice.json"

[files]
synth = "build/flow/tpf_slice/results/asap7/tpf_slice/base/1_2_yosys.v"
odb = "build/flow/tpf_slice/results/asap7/tpf_slice/base/6_final.odb"
gds = "build/flow/tpf_slice/results/asap7/tpf_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# the slice is tested where it stands, in the top's bench, which also
# holds the lookup ways
[[macro]]
name = "fakeram7_2048x39"

# The top drives and samples every slice port from registers beside the pins,
# so each port has 30% of the period outside the slice.
[[timing.port]]
name = ["*"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"
