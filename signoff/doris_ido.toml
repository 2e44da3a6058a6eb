include = "signoff/doris_ido.limits.toml"
design = "design.json"
patience = 4

# the stage folder; a second build tree is judged with -D stages=FOLDER
[vars]
stages = "build/doris_ido"

[files]
synth = "$stages/synth.v"
odb = "$stages/final.odb"
gds = "$stages/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; in the RTL the scan outputs are tied low"

# ports that the specification gives no budget: the scan ports while functional, the clocks,
# resets and scan controls, and every port while shifting. The SDC drives and loads them as
# the rest, and gives the idle scan ports half the period of their chain's clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle"]
to = ["u_apb_regs.u_request_sync.meta"]
reason = "The request toggle flips once per APB access and holds until the acknowledge is back. It enters clk through the two-stage sync_cell u_apb_regs.u_request_sync, whose first stage has neither reset nor scan."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge_toggle"]
to = ["u_apb_bridge.u_acknowledge_sync.meta"]
reason = "The acknowledge toggle flips once per access and holds until the next request. It enters pclk through the two-stage sync_cell u_apb_bridge.u_acknowledge_sync, whose first stage has neither reset nor scan."

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address", "u_apb_bridge.request_write", "u_apb_bridge.request_data", "u_apb_bridge.request_strobe"]
reason = "The request fields are loaded only on the pclk edge that flips the request toggle (launch), never while presetn or the core reset holds the bridge, and hold until the acknowledge is back. Every clk register and row SRAM read enable that they reach is enabled by start (u_request_sync's output against seen_q, outside the handshake reset) or by answer_q one cycle later."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
reason = "The response is written on the clk edge that flips the acknowledge toggle and holds until the next request. apb_prdata and apb_pslverr load it only while pending_q is set and u_acknowledge_sync's output equals request_toggle."

# resets are judged in func only, because shift holds rst_n and presetn high
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.held", "u_apb_bridge.u_core_reset.meta", "u_apb_bridge.u_core_reset.held"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a reset_sync in each domain (u_core_reset in clk, u_apb_bridge.u_core_reset in pclk). With scan_mode low it reaches nothing but their asynchronous clears."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_bridge.u_apb_reset.meta", "u_apb_bridge.u_apb_reset.held", "u_apb_regs.u_apb_reset.meta", "u_apb_regs.u_apb_reset.held"]
modes = ["func"]
reason = "presetn is asserted asynchronously and released through a reset_sync in each domain (u_apb_bridge.u_apb_reset in pclk, u_apb_regs.u_apb_reset in clk). With scan_mode low it reaches nothing but their asynchronous clears."

# outputs fixed by the interface
[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot"]
reason = "Every write is a 64-byte INCR burst with fixed cache and protection attributes (awsize 6, awburst 01, awcache 0011, awprot 010)."

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_awqos[3]"]
reason = "awaddr is DW aligned and awqos is {0, TC}. A payload of at most 256 bytes spans at most five beats, so awlen never exceeds 4."

# inputs ignored by the interface
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "apb_pprot is not used, and every register can be accessed with any protection attributes."
