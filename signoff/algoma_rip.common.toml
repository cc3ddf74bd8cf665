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
# models come from $models, which each configuration points at its own sources
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["$models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["$models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["$models/fakeram7_64x256.sv"]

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

# bumps every 21.6 um along the block, supplies alternating, in two rows; each 14 um pad feeds the M9 straps of
# its supply that lie under it, so the points tile those straps over the pad; written by scripts/power_sources.tcl
[power]
sources.VDD = [["M9", 16.16, 15.12], ["M9", 16.16, 16.72], ["M9", 16.16, 18.32], ["M9", 16.16, 19.92], ["M9", 16.16, 21.52], ["M9", 16.16, 23.12], ["M9", 16.16, 24.72], ["M9", 16.16, 26.32], ["M9", 16.16, 58.73], ["M9", 16.16, 60.33], ["M9", 16.16, 61.93], ["M9", 16.16, 63.53], ["M9", 16.16, 65.12], ["M9", 16.16, 66.73], ["M9", 16.16, 68.33], ["M9", 16.16, 69.93], ["M9", 5.36, 15.12], ["M9", 5.36, 16.72], ["M9", 5.36, 18.32], ["M9", 5.36, 19.92], ["M9", 5.36, 21.52], ["M9", 5.36, 23.12], ["M9", 5.36, 24.72], ["M9", 5.36, 26.32], ["M9", 5.36, 58.73], ["M9", 5.36, 60.33], ["M9", 5.36, 61.93], ["M9", 5.36, 63.53], ["M9", 5.36, 65.12], ["M9", 5.36, 66.73], ["M9", 5.36, 68.33], ["M9", 5.36, 69.93], ["M9", 10.76, 15.12], ["M9", 10.76, 16.72], ["M9", 10.76, 18.32], ["M9", 10.76, 19.92], ["M9", 10.76, 21.52], ["M9", 10.76, 23.12], ["M9", 10.76, 24.72], ["M9", 10.76, 26.32], ["M9", 10.76, 58.73], ["M9", 10.76, 60.33], ["M9", 10.76, 61.93], ["M9", 10.76, 63.53], ["M9", 10.76, 65.12], ["M9", 10.76, 66.73], ["M9", 10.76, 68.33], ["M9", 10.76, 69.93], ["M9", 48.56, 15.12], ["M9", 48.56, 16.72], ["M9", 48.56, 18.32], ["M9", 48.56, 19.92], ["M9", 48.56, 21.52], ["M9", 48.56, 23.12], ["M9", 48.56, 24.72], ["M9", 48.56, 26.32], ["M9", 48.56, 58.73], ["M9", 48.56, 60.33], ["M9", 48.56, 61.93], ["M9", 48.56, 63.53], ["M9", 48.56, 65.12], ["M9", 48.56, 66.73], ["M9", 48.56, 68.33], ["M9", 48.56, 69.93], ["M9", 53.96, 15.12], ["M9", 53.96, 16.72], ["M9", 53.96, 18.32], ["M9", 53.96, 19.92], ["M9", 53.96, 21.52], ["M9", 53.96, 23.12], ["M9", 53.96, 24.72], ["M9", 53.96, 26.32], ["M9", 53.96, 58.73], ["M9", 53.96, 60.33], ["M9", 53.96, 61.93], ["M9", 53.96, 63.53], ["M9", 53.96, 65.12], ["M9", 53.96, 66.73], ["M9", 53.96, 68.33], ["M9", 53.96, 69.93], ["M9", 59.36, 15.12], ["M9", 59.36, 16.72], ["M9", 59.36, 18.32], ["M9", 59.36, 19.92], ["M9", 59.36, 21.52], ["M9", 59.36, 23.12], ["M9", 59.36, 24.72], ["M9", 59.36, 26.32], ["M9", 59.36, 58.73], ["M9", 59.36, 60.33], ["M9", 59.36, 61.93], ["M9", 59.36, 63.53], ["M9", 59.36, 65.12], ["M9", 59.36, 66.73], ["M9", 59.36, 68.33], ["M9", 59.36, 69.93], ["M9", 102.56, 15.12], ["M9", 102.56, 16.72], ["M9", 102.56, 18.32], ["M9", 102.56, 19.92], ["M9", 102.56, 21.52], ["M9", 102.56, 23.12], ["M9", 102.56, 24.72], ["M9", 102.56, 26.32], ["M9", 102.56, 58.73], ["M9", 102.56, 60.33], ["M9", 102.56, 61.93], ["M9", 102.56, 63.53], ["M9", 102.56, 65.12], ["M9", 102.56, 66.73], ["M9", 102.56, 68.33], ["M9", 102.56, 69.93], ["M9", 91.76, 15.12], ["M9", 91.76, 16.72], ["M9", 91.76, 18.32], ["M9", 91.76, 19.92], ["M9", 91.76, 21.52], ["M9", 91.76, 23.12], ["M9", 91.76, 24.72], ["M9", 91.76, 26.32], ["M9", 91.76, 58.73], ["M9", 91.76, 60.33], ["M9", 91.76, 61.93], ["M9", 91.76, 63.53], ["M9", 91.76, 65.12], ["M9", 91.76, 66.73], ["M9", 91.76, 68.33], ["M9", 91.76, 69.93], ["M9", 97.16, 15.12], ["M9", 97.16, 16.72], ["M9", 97.16, 18.32], ["M9", 97.16, 19.92], ["M9", 97.16, 21.52], ["M9", 97.16, 23.12], ["M9", 97.16, 24.72], ["M9", 97.16, 26.32], ["M9", 97.16, 58.73], ["M9", 97.16, 60.33], ["M9", 97.16, 61.93], ["M9", 97.16, 63.53], ["M9", 97.16, 65.12], ["M9", 97.16, 66.73], ["M9", 97.16, 68.33], ["M9", 97.16, 69.93], ["M9", 134.96, 15.12], ["M9", 134.96, 16.72], ["M9", 134.96, 18.32], ["M9", 134.96, 19.92], ["M9", 134.96, 21.52], ["M9", 134.96, 23.12], ["M9", 134.96, 24.72], ["M9", 134.96, 26.32], ["M9", 134.96, 58.73], ["M9", 134.96, 60.33], ["M9", 134.96, 61.93], ["M9", 134.96, 63.53], ["M9", 134.96, 65.12], ["M9", 134.96, 66.73], ["M9", 134.96, 68.33], ["M9", 134.96, 69.93], ["M9", 140.36, 15.12], ["M9", 140.36, 16.72], ["M9", 140.36, 18.32], ["M9", 140.36, 19.92], ["M9", 140.36, 21.52], ["M9", 140.36, 23.12], ["M9", 140.36, 24.72], ["M9", 140.36, 26.32], ["M9", 140.36, 58.73], ["M9", 140.36, 60.33], ["M9", 140.36, 61.93], ["M9", 140.36, 63.53], ["M9", 140.36, 65.12], ["M9", 140.36, 66.73], ["M9", 140.36, 68.33], ["M9", 140.36, 69.93], ["M9", 145.76, 15.12], ["M9", 145.76, 16.72], ["M9", 145.76, 18.32], ["M9", 145.76, 19.92], ["M9", 145.76, 21.52], ["M9", 145.76, 23.12], ["M9", 145.76, 24.72], ["M9", 145.76, 26.32], ["M9", 145.76, 58.73], ["M9", 145.76, 60.33], ["M9", 145.76, 61.93], ["M9", 145.76, 63.53], ["M9", 145.76, 65.12], ["M9", 145.76, 66.73], ["M9", 145.76, 68.33], ["M9", 145.76, 69.93], ["M9", 178.16, 15.12], ["M9", 178.16, 16.72], ["M9", 178.16, 18.32], ["M9", 178.16, 19.92], ["M9", 178.16, 21.52], ["M9", 178.16, 23.12], ["M9", 178.16, 24.72], ["M9", 178.16, 26.32], ["M9", 178.16, 58.73], ["M9", 178.16, 60.33], ["M9", 178.16, 61.93], ["M9", 178.16, 63.53], ["M9", 178.16, 65.12], ["M9", 178.16, 66.73], ["M9", 178.16, 68.33], ["M9", 178.16, 69.93], ["M9", 183.56, 15.12], ["M9", 183.56, 16.72], ["M9", 183.56, 18.32], ["M9", 183.56, 19.92], ["M9", 183.56, 21.52], ["M9", 183.56, 23.12], ["M9", 183.56, 24.72], ["M9", 183.56, 26.32], ["M9", 183.56, 58.73], ["M9", 183.56, 60.33], ["M9", 183.56, 61.93], ["M9", 183.56, 63.53], ["M9", 183.56, 65.12], ["M9", 183.56, 66.73], ["M9", 183.56, 68.33], ["M9", 183.56, 69.93], ["M9", 188.96, 15.12], ["M9", 188.96, 16.72], ["M9", 188.96, 18.32], ["M9", 188.96, 19.92], ["M9", 188.96, 21.52], ["M9", 188.96, 23.12], ["M9", 188.96, 24.72], ["M9", 188.96, 26.32], ["M9", 188.96, 58.73], ["M9", 188.96, 60.33], ["M9", 188.96, 61.93], ["M9", 188.96, 63.53], ["M9", 188.96, 65.12], ["M9", 188.96, 66.73], ["M9", 188.96, 68.33], ["M9", 188.96, 69.93], ["M9", 221.36, 15.12], ["M9", 221.36, 16.72], ["M9", 221.36, 18.32], ["M9", 221.36, 19.92], ["M9", 221.36, 21.52], ["M9", 221.36, 23.12], ["M9", 221.36, 24.72], ["M9", 221.36, 26.32], ["M9", 221.36, 58.73], ["M9", 221.36, 60.33], ["M9", 221.36, 61.93], ["M9", 221.36, 63.53], ["M9", 221.36, 65.12], ["M9", 221.36, 66.73], ["M9", 221.36, 68.33], ["M9", 221.36, 69.93], ["M9", 226.76, 15.12], ["M9", 226.76, 16.72], ["M9", 226.76, 18.32], ["M9", 226.76, 19.92], ["M9", 226.76, 21.52], ["M9", 226.76, 23.12], ["M9", 226.76, 24.72], ["M9", 226.76, 26.32], ["M9", 226.76, 58.73], ["M9", 226.76, 60.33], ["M9", 226.76, 61.93], ["M9", 226.76, 63.53], ["M9", 226.76, 65.12], ["M9", 226.76, 66.73], ["M9", 226.76, 68.33], ["M9", 226.76, 69.93], ["M9", 232.16, 15.12], ["M9", 232.16, 16.72], ["M9", 232.16, 18.32], ["M9", 232.16, 19.92], ["M9", 232.16, 21.52], ["M9", 232.16, 23.12], ["M9", 232.16, 24.72], ["M9", 232.16, 26.32], ["M9", 232.16, 58.73], ["M9", 232.16, 60.33], ["M9", 232.16, 61.93], ["M9", 232.16, 63.53], ["M9", 232.16, 65.12], ["M9", 232.16, 66.73], ["M9", 232.16, 68.33], ["M9", 232.16, 69.93], ["M9", 264.56, 15.12], ["M9", 264.56, 16.72], ["M9", 264.56, 18.32], ["M9", 264.56, 19.92], ["M9", 264.56, 21.52], ["M9", 264.56, 23.12], ["M9", 264.56, 24.72], ["M9", 264.56, 26.32], ["M9", 264.56, 58.73], ["M9", 264.56, 60.33], ["M9", 264.56, 61.93], ["M9", 264.56, 63.53], ["M9", 264.56, 65.12], ["M9", 264.56, 66.73], ["M9", 264.56, 68.33], ["M9", 264.56, 69.93], ["M9", 269.96, 15.12], ["M9", 269.96, 16.72], ["M9", 269.96, 18.32], ["M9", 269.96, 19.92], ["M9", 269.96, 21.52], ["M9", 269.96, 23.12], ["M9", 269.96, 24.72], ["M9", 269.96, 26.32], ["M9", 269.96, 58.73], ["M9", 269.96, 60.33], ["M9", 269.96, 61.93], ["M9", 269.96, 63.53], ["M9", 269.96, 65.12], ["M9", 269.96, 66.73], ["M9", 269.96, 68.33], ["M9", 269.96, 69.93], ["M9", 275.36, 15.12], ["M9", 275.36, 16.72], ["M9", 275.36, 18.32], ["M9", 275.36, 19.92], ["M9", 275.36, 21.52], ["M9", 275.36, 23.12], ["M9", 275.36, 24.72], ["M9", 275.36, 26.32], ["M9", 275.36, 58.73], ["M9", 275.36, 60.33], ["M9", 275.36, 61.93], ["M9", 275.36, 63.53], ["M9", 275.36, 65.12], ["M9", 275.36, 66.73], ["M9", 275.36, 68.33], ["M9", 275.36, 69.93], ["M9", 307.76, 15.12], ["M9", 307.76, 16.72], ["M9", 307.76, 18.32], ["M9", 307.76, 19.92], ["M9", 307.76, 21.52], ["M9", 307.76, 23.12], ["M9", 307.76, 24.72], ["M9", 307.76, 26.32], ["M9", 307.76, 58.73], ["M9", 307.76, 60.33], ["M9", 307.76, 61.93], ["M9", 307.76, 63.53], ["M9", 307.76, 65.12], ["M9", 307.76, 66.73], ["M9", 307.76, 68.33], ["M9", 307.76, 69.93], ["M9", 313.16, 15.12], ["M9", 313.16, 16.72], ["M9", 313.16, 18.32], ["M9", 313.16, 19.92], ["M9", 313.16, 21.52], ["M9", 313.16, 23.12], ["M9", 313.16, 24.72], ["M9", 313.16, 26.32], ["M9", 313.16, 58.73], ["M9", 313.16, 60.33], ["M9", 313.16, 61.93], ["M9", 313.16, 63.53], ["M9", 313.16, 65.12], ["M9", 313.16, 66.73], ["M9", 313.16, 68.33], ["M9", 313.16, 69.93], ["M9", 318.56, 15.12], ["M9", 318.56, 16.72], ["M9", 318.56, 18.32], ["M9", 318.56, 19.92], ["M9", 318.56, 21.52], ["M9", 318.56, 23.12], ["M9", 318.56, 24.72], ["M9", 318.56, 26.32], ["M9", 318.56, 58.73], ["M9", 318.56, 60.33], ["M9", 318.56, 61.93], ["M9", 318.56, 63.53], ["M9", 318.56, 65.12], ["M9", 318.56, 66.73], ["M9", 318.56, 68.33], ["M9", 318.56, 69.93]]
sources.VSS = [["M9", 29.76, 15.12], ["M9", 29.76, 16.72], ["M9", 29.76, 18.32], ["M9", 29.76, 19.92], ["M9", 29.76, 21.52], ["M9", 29.76, 23.12], ["M9", 29.76, 24.72], ["M9", 29.76, 26.32], ["M9", 29.76, 58.73], ["M9", 29.76, 60.33], ["M9", 29.76, 61.93], ["M9", 29.76, 63.53], ["M9", 29.76, 65.12], ["M9", 29.76, 66.73], ["M9", 29.76, 68.33], ["M9", 29.76, 69.93], ["M9", 35.16, 15.12], ["M9", 35.16, 16.72], ["M9", 35.16, 18.32], ["M9", 35.16, 19.92], ["M9", 35.16, 21.52], ["M9", 35.16, 23.12], ["M9", 35.16, 24.72], ["M9", 35.16, 26.32], ["M9", 35.16, 58.73], ["M9", 35.16, 60.33], ["M9", 35.16, 61.93], ["M9", 35.16, 63.53], ["M9", 35.16, 65.12], ["M9", 35.16, 66.73], ["M9", 35.16, 68.33], ["M9", 35.16, 69.93], ["M9", 72.96, 15.12], ["M9", 72.96, 16.72], ["M9", 72.96, 18.32], ["M9", 72.96, 19.92], ["M9", 72.96, 21.52], ["M9", 72.96, 23.12], ["M9", 72.96, 24.72], ["M9", 72.96, 26.32], ["M9", 72.96, 58.73], ["M9", 72.96, 60.33], ["M9", 72.96, 61.93], ["M9", 72.96, 63.53], ["M9", 72.96, 65.12], ["M9", 72.96, 66.73], ["M9", 72.96, 68.33], ["M9", 72.96, 69.93], ["M9", 78.36, 15.12], ["M9", 78.36, 16.72], ["M9", 78.36, 18.32], ["M9", 78.36, 19.92], ["M9", 78.36, 21.52], ["M9", 78.36, 23.12], ["M9", 78.36, 24.72], ["M9", 78.36, 26.32], ["M9", 78.36, 58.73], ["M9", 78.36, 60.33], ["M9", 78.36, 61.93], ["M9", 78.36, 63.53], ["M9", 78.36, 65.12], ["M9", 78.36, 66.73], ["M9", 78.36, 68.33], ["M9", 78.36, 69.93], ["M9", 116.16, 15.12], ["M9", 116.16, 16.72], ["M9", 116.16, 18.32], ["M9", 116.16, 19.92], ["M9", 116.16, 21.52], ["M9", 116.16, 23.12], ["M9", 116.16, 24.72], ["M9", 116.16, 26.32], ["M9", 116.16, 58.73], ["M9", 116.16, 60.33], ["M9", 116.16, 61.93], ["M9", 116.16, 63.53], ["M9", 116.16, 65.12], ["M9", 116.16, 66.73], ["M9", 116.16, 68.33], ["M9", 116.16, 69.93], ["M9", 121.56, 15.12], ["M9", 121.56, 16.72], ["M9", 121.56, 18.32], ["M9", 121.56, 19.92], ["M9", 121.56, 21.52], ["M9", 121.56, 23.12], ["M9", 121.56, 24.72], ["M9", 121.56, 26.32], ["M9", 121.56, 58.73], ["M9", 121.56, 60.33], ["M9", 121.56, 61.93], ["M9", 121.56, 63.53], ["M9", 121.56, 65.12], ["M9", 121.56, 66.73], ["M9", 121.56, 68.33], ["M9", 121.56, 69.93], ["M9", 159.36, 15.12], ["M9", 159.36, 16.72], ["M9", 159.36, 18.32], ["M9", 159.36, 19.92], ["M9", 159.36, 21.52], ["M9", 159.36, 23.12], ["M9", 159.36, 24.72], ["M9", 159.36, 26.32], ["M9", 159.36, 58.73], ["M9", 159.36, 60.33], ["M9", 159.36, 61.93], ["M9", 159.36, 63.53], ["M9", 159.36, 65.12], ["M9", 159.36, 66.73], ["M9", 159.36, 68.33], ["M9", 159.36, 69.93], ["M9", 164.76, 15.12], ["M9", 164.76, 16.72], ["M9", 164.76, 18.32], ["M9", 164.76, 19.92], ["M9", 164.76, 21.52], ["M9", 164.76, 23.12], ["M9", 164.76, 24.72], ["M9", 164.76, 26.32], ["M9", 164.76, 58.73], ["M9", 164.76, 60.33], ["M9", 164.76, 61.93], ["M9", 164.76, 63.53], ["M9", 164.76, 65.12], ["M9", 164.76, 66.73], ["M9", 164.76, 68.33], ["M9", 164.76, 69.93], ["M9", 202.56, 15.12], ["M9", 202.56, 16.72], ["M9", 202.56, 18.32], ["M9", 202.56, 19.92], ["M9", 202.56, 21.52], ["M9", 202.56, 23.12], ["M9", 202.56, 24.72], ["M9", 202.56, 26.32], ["M9", 202.56, 58.73], ["M9", 202.56, 60.33], ["M9", 202.56, 61.93], ["M9", 202.56, 63.53], ["M9", 202.56, 65.12], ["M9", 202.56, 66.73], ["M9", 202.56, 68.33], ["M9", 202.56, 69.93], ["M9", 207.96, 15.12], ["M9", 207.96, 16.72], ["M9", 207.96, 18.32], ["M9", 207.96, 19.92], ["M9", 207.96, 21.52], ["M9", 207.96, 23.12], ["M9", 207.96, 24.72], ["M9", 207.96, 26.32], ["M9", 207.96, 58.73], ["M9", 207.96, 60.33], ["M9", 207.96, 61.93], ["M9", 207.96, 63.53], ["M9", 207.96, 65.12], ["M9", 207.96, 66.73], ["M9", 207.96, 68.33], ["M9", 207.96, 69.93], ["M9", 245.76, 15.12], ["M9", 245.76, 16.72], ["M9", 245.76, 18.32], ["M9", 245.76, 19.92], ["M9", 245.76, 21.52], ["M9", 245.76, 23.12], ["M9", 245.76, 24.72], ["M9", 245.76, 26.32], ["M9", 245.76, 58.73], ["M9", 245.76, 60.33], ["M9", 245.76, 61.93], ["M9", 245.76, 63.53], ["M9", 245.76, 65.12], ["M9", 245.76, 66.73], ["M9", 245.76, 68.33], ["M9", 245.76, 69.93], ["M9", 251.16, 15.12], ["M9", 251.16, 16.72], ["M9", 251.16, 18.32], ["M9", 251.16, 19.92], ["M9", 251.16, 21.52], ["M9", 251.16, 23.12], ["M9", 251.16, 24.72], ["M9", 251.16, 26.32], ["M9", 251.16, 58.73], ["M9", 251.16, 60.33], ["M9", 251.16, 61.93], ["M9", 251.16, 63.53], ["M9", 251.16, 65.12], ["M9", 251.16, 66.73], ["M9", 251.16, 68.33], ["M9", 251.16, 69.93], ["M9", 288.96, 15.12], ["M9", 288.96, 16.72], ["M9", 288.96, 18.32], ["M9", 288.96, 19.92], ["M9", 288.96, 21.52], ["M9", 288.96, 23.12], ["M9", 288.96, 24.72], ["M9", 288.96, 26.32], ["M9", 288.96, 58.73], ["M9", 288.96, 60.33], ["M9", 288.96, 61.93], ["M9", 288.96, 63.53], ["M9", 288.96, 65.12], ["M9", 288.96, 66.73], ["M9", 288.96, 68.33], ["M9", 288.96, 69.93], ["M9", 294.36, 15.12], ["M9", 294.36, 16.72], ["M9", 294.36, 18.32], ["M9", 294.36, 19.92], ["M9", 294.36, 21.52], ["M9", 294.36, 23.12], ["M9", 294.36, 24.72], ["M9", 294.36, 26.32], ["M9", 294.36, 58.73], ["M9", 294.36, 60.33], ["M9", 294.36, 61.93], ["M9", 294.36, 63.53], ["M9", 294.36, 65.12], ["M9", 294.36, 66.73], ["M9", 294.36, 68.33], ["M9", 294.36, 69.93]]

# coverage exclusions, code that no legal input reaches
[[coverage.exclude]]
module = "ahb_subordinate"
text = ["default: begin"]
reason = "the bench starts the data-phase state at zero and loads it only with its five named codes, so out of reset the default arm never runs (in reset it takes IDLE and ERROR2 and is reached); scripts/ahb_powerup.sh starts the state at each of its eight codes"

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
