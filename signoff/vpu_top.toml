include = "signoff/vpu_top.limits.toml"
design = "designs/vpu_top.json"
patience = 3

[files]
synth = "build/top/results/asap7/vpu_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/vpu_top/base/6_final.odb"
gds = "build/top/results/asap7/vpu_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vpu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vpu_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "vpu_lane"
lef = "build/lane/views/vpu_lane.lef"
gds = "build/lane/results/asap7/vpu_lane/base/6_final.gds"
lib = { slow = "build/lane/views/vpu_lane_slow.lib", typical = "build/lane/views/vpu_lane_typical.lib", fast = "build/lane/views/vpu_lane_fast.lib" }

# scan ports in func, where scan_en is low
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops on the floorplan, and chains are stitched after placement"
