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
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops on the floorplan, and chains are stitched after placement. Stitching drives each lane's scan inputs from the last band flop of a segment instead of from the scan input ports, and in functional mode a lane's scan inputs reach only the scan input of its chains' first flops, which scan_en = 0 deselects, so they are held at 0 in both designs."

# clock-domain crossings of the register port, by the routed netlist's register names
[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.u_core.request_toggle"]
reason = "the core side's request toggle, into the two-flop synchroniser u_mgmt.u_port.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.u_port.answer_toggle"]
reason = "the management side's answer toggle, into the two-flop synchroniser u_mgmt.u_core.u_answer_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.u_core.report_ready", "u_mgmt.u_core.report_newest", "u_mgmt.u_core.report_applied", "u_mgmt.u_core.report_pending"]
reason = "the core side's report, loaded one edge before the request toggle flips and sampled by the management side only when the synchronised toggle shows a new request"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.u_port.answer_valid", "u_mgmt.u_port.answer_field"]
reason = "the management side's answer, loaded one edge before the answer toggle flips and sampled by the core side only when the synchronised toggle shows a new answer"

# the lanes' constant flag
[[crossing]]
scheme = "static"
from = ["u_lane*.sts_flags[3]"]
reason = "an FMA never divides by zero, so each lane ties flag bit 3 low. The lane's timing view has no arc to a constant pin, and the band's flag register always takes 0."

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

# structure
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "chain stitching places this lockup latch after the last mgmt_clk flop of the first band chain, so that the flop's data hold through the high phase of mgmt_clk. Only the scan input of the next flop reads it."

[[allow]]
what = "constant_output"
names = ["ld_req_addr[0]", "ld_req_addr[1]", "ld_req_addr[2]", "ld_req_addr[3]", "ld_req_addr[4]", "ld_req_addr[5]"]
reason = "a load request carries the byte address of a 64-byte line, so bits 5 to 0 are zero by the interface"

[[allow]]
what = "constant_output"
names = ["st_addr[0]", "st_addr[1]", "st_addr[2]", "st_addr[3]", "st_addr[4]"]
reason = "a store beat carries the byte address of a 32-byte half line, bit 5 being the beat, so bits 4 to 0 are zero by the interface"

[[allow]]
what = "constant_output"
names = [
  "mgmt_rdata[5]", "mgmt_rdata[6]", "mgmt_rdata[7]", "mgmt_rdata[8]", "mgmt_rdata[9]",
  "mgmt_rdata[10]", "mgmt_rdata[11]", "mgmt_rdata[12]", "mgmt_rdata[13]", "mgmt_rdata[14]",
  "mgmt_rdata[15]", "mgmt_rdata[16]", "mgmt_rdata[17]", "mgmt_rdata[18]", "mgmt_rdata[19]",
  "mgmt_rdata[20]", "mgmt_rdata[21]", "mgmt_rdata[22]", "mgmt_rdata[23]", "mgmt_rdata[24]",
  "mgmt_rdata[25]", "mgmt_rdata[26]", "mgmt_rdata[27]", "mgmt_rdata[28]", "mgmt_rdata[29]",
  "mgmt_rdata[30]", "mgmt_rdata[31]"
]
reason = "the two registers are 4 and 5 bits wide (LANE_DISABLE bits 3 to 0, LANE_STATUS bits 4 to 0), and the register table gives every higher read bit as zero"

[[allow]]
what = "unread_input"
names = [
  "mgmt_wdata[4]", "mgmt_wdata[5]", "mgmt_wdata[6]", "mgmt_wdata[7]", "mgmt_wdata[8]",
  "mgmt_wdata[9]", "mgmt_wdata[10]", "mgmt_wdata[11]", "mgmt_wdata[12]", "mgmt_wdata[13]",
  "mgmt_wdata[14]", "mgmt_wdata[15]", "mgmt_wdata[16]", "mgmt_wdata[17]", "mgmt_wdata[18]",
  "mgmt_wdata[19]", "mgmt_wdata[20]", "mgmt_wdata[21]", "mgmt_wdata[22]", "mgmt_wdata[23]",
  "mgmt_wdata[24]", "mgmt_wdata[25]", "mgmt_wdata[26]", "mgmt_wdata[27]", "mgmt_wdata[28]",
  "mgmt_wdata[29]", "mgmt_wdata[30]", "mgmt_wdata[31]"
]
reason = "the only writable register is the 4-bit LANE_DISABLE field, whose bits 31 to 4 read as zero, so a write uses mgmt_wdata[3:0] alone"
