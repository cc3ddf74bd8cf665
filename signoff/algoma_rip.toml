include = "signoff/algoma_rip.limits.toml"
design = "design.json"

[files]
synth = "build/algoma_rip/1_synth.v"
odb = "build/algoma_rip/9_final.odb"
gds = "build/algoma_rip/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports that the specification gives no functional budget: scan is quiet in that mode, clocks and resets have a driver only
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# the kit ships a typical view only, which the SDC derates by 10%
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-d scan flops are swapped in and stitched into eight chains after placement, and scan_out is rewired from its tie cell to the last flop of each chain"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset port is asynchronous and enters a two-flop synchroniser of its own domain, u_core_rst or u_fab_rst"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "with scan_mode at 1 the reset ports bypass their synchronisers and are driven by the tester in step with the shift clock"

# bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bridge_fabric.req", "u_control.u_bridge_core.ack", "u_control.u_bridge_core.ack_tag", "u_core_rst.stage2_n"]
reason = "the request, the acknowledge with its tag, and the core reset state each cross through a two-flop synchroniser (u_sync_req, u_sync_ack, u_sync_tag, u_sync_core_rst)"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bridge_fabric.req_write", "u_control.u_bridge_fabric.req_address", "u_control.u_bridge_fabric.req_wdata", "u_control.u_bridge_fabric.req_tag"]
reason = "request fields are held from before the request rises until the acknowledge returns, and are captured in the core only when the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bridge_core.ack_error", "u_control.u_bridge_core.ack_rdata"]
reason = "acknowledge fields are held from before the acknowledge rises until the request falls, and are used in the fabric only when the synchronised acknowledge with its tag is seen"

# feed points on the M9 straps under a bump array of 43.2 um, supplies alternating, two rows along the block
[power]
sources.VDD = [["M9", 10.76, 21.8], ["M9", 53.96, 21.8], ["M9", 97.16, 21.8], ["M9", 140.36, 21.8], ["M9", 183.56, 21.8], ["M9", 226.76, 21.8], ["M9", 269.96, 21.8], ["M9", 313.16, 21.8], ["M9", 10.76, 65.4], ["M9", 53.96, 65.4], ["M9", 97.16, 65.4], ["M9", 140.36, 65.4], ["M9", 183.56, 65.4], ["M9", 226.76, 65.4], ["M9", 269.96, 65.4], ["M9", 313.16, 65.4]]
sources.VSS = [["M9", 29.16, 21.8], ["M9", 72.36, 21.8], ["M9", 115.56, 21.8], ["M9", 158.76, 21.8], ["M9", 201.96, 21.8], ["M9", 245.16, 21.8], ["M9", 288.36, 21.8], ["M9", 331.56, 21.8], ["M9", 29.16, 65.4], ["M9", 72.36, 65.4], ["M9", 115.56, 65.4], ["M9", 158.76, 65.4], ["M9", 201.96, 65.4], ["M9", 245.16, 65.4], ["M9", 288.36, 65.4], ["M9", 331.56, 65.4]]

# coverage exclusions, code that no legal input reaches
[[coverage.exclude]]
module = "ahb_subordinate"
text = ["default: begin"]
reason = "the data-phase state is loaded only with its five named codes, from reset on, so the default arm never runs"

[[coverage.exclude]]
module = "bridge_core"
text = ["default: begin"]
reason = "the state is loaded only with IDLE, BUSY or DONE, so the fourth code and the default arm never occur"

[[coverage.exclude]]
module = "bridge_fabric"
text = ["default: begin"]
reason = "the state is loaded only with IDLE, HOLD or REQUEST, so the fourth code and the default arm never occur"

[[coverage.exclude]]
module = "control_registers"
text = ["end else if (~(is_control | is_status | is_config | is_errors | is_counter)) begin"]
reason = "the AHB subordinate answers ERROR to every unmapped address itself and starts no bridge transfer, so each read that reaches the core decodes to a register"

[[coverage.exclude]]
module = "wavefront_sequencer"
text = ["else if (free_seen_busy)"]
reason = "the step start that sets free_pending also takes the kNN out of idle, so knn_ready is low in the first pending cycle and free_seen_busy is always set before knn_ready returns"

# ports that the formats leave unused
[[allow]]
what = "constant_output"
names = ["px_tdata[47]", "px_tdata[48]", "px_tdata[49]", "px_tdata[50]", "px_tdata[51]", "px_tdata[52]", "px_tdata[53]", "px_tdata[54]", "px_tdata[55]", "px_tdata[56]", "px_tdata[57]", "px_tdata[58]", "px_tdata[59]", "px_tdata[60]", "px_tdata[61]", "px_tdata[62]", "px_tdata[63]"]
reason = "bits 63:47 of the pixel beat are zero by the output format"

[[allow]]
what = "unread_input"
names = ["pt_tdata[54]", "pt_tdata[55]", "pt_tdata[56]", "pt_tdata[57]", "pt_tdata[58]", "pt_tdata[59]", "pt_tdata[60]", "pt_tdata[61]", "pt_tdata[62]", "pt_tdata[63]"]
reason = "bits 63:54 of the point beat are reserved and ignored by the input format"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY get OKAY and NONSEQ and SEQ are served alike, so htrans[1] alone decides"
