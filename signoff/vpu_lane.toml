include = "signoff/vpu_lane.limits.toml"
design = "designs/vpu_lane.json"

[files]
synth = "build/lane/results/asap7/vpu_lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/vpu_lane/base/6_final.odb"
gds = "build/lane/results/asap7/vpu_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vpu_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vpu_lane.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# lane budgets, from the band's wire lengths
[[timing.port]]
name = ["rst_n", "ctl_*", "xi_*", "wi_*", "li_*"]
modes = ["func", "shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["sts_*", "xo_*", "ro_*"]
modes = ["func", "shift"]
output_pct = [0, 35]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops on the floorplan, and chains are stitched after placement"
