include = ["signoff/vpu_top.limits.toml", "signoff/vpu_top_bumps.toml"]
design = "designs/vpu_top.json"
patience = 3

# the build folders; another run of the flow can be judged with -D work=... and the lane's
# views and GDS with -D lane_views=... -D lane_gds=...
[vars]
work = "build/top"
lane_views = "build/lane/views"
lane_gds = "build/lane/results/asap7/vpu_lane/base/6_final.gds"

[files]
synth = "$work/results/asap7/vpu_top/base/1_2_yosys.v"
odb = "$work/results/asap7/vpu_top/base/6_final.odb"
gds = "$work/results/asap7/vpu_top/base/6_final.gds"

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
lef = "$lane_views/vpu_lane.lef"
gds = "$lane_gds"
lib = { slow = "$lane_views/vpu_lane_slow.lib", typical = "$lane_views/vpu_lane_typical.lib", fast = "$lane_views/vpu_lane_fast.lib" }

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

# clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.request_toggle"]
reason = "the core side's request toggle, into the two-flop synchroniser u_mgmt.u_port.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.answer_toggle"]
reason = "the management side's answer toggle, into the two-flop synchroniser u_mgmt.u_core.u_answer_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.report_ready", "u_mgmt.report_newest", "u_mgmt.report_applied", "u_mgmt.report_pending"]
reason = "the core side's report, loaded one edge before the request toggle flips and sampled by the management side only when the synchronised toggle shows a new request"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.answer_valid", "u_mgmt.answer_field"]
reason = "the management side's answer, loaded one edge before the answer toggle flips and sampled by the core side only when the synchronised toggle shows a new answer"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "with test_mode high both resets come straight from their ports, so that the tester controls them during shift"
