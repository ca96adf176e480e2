include = "signoff/dalesman_rxl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dalesman_rxl.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dalesman_rxl_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# scan stitched by the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

# inputs that the register port does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite takes a transfer on NONSEQ or SEQ, so htrans[1] alone decides it, and every register is at most 16 bits wide, so the upper half of hwdata is never stored"

[power]
workload = "test=workload"

# Functional ports keep their functional budgets in shift, so that every input and output there is
# constrained; the specification gives budgets for func only, and these repeat them.
[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.28]

[[timing.port]]
name = "br_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_link.config_request", "u_register_link.read_acknowledge", "u_register_link.link_ready"]
to = ["u_sync_config_request.first_stage", "u_sync_read_acknowledge.first_stage", "u_sync_link_ready.first_stage"]
reason = "The link's configuration request, its read acknowledgement and link ready each enter clk_fabric through a two-flop synchroniser of their own."

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.config_acknowledge", "u_register_port.read_request"]
to = ["u_sync_config_acknowledge.first_stage", "u_sync_read_request.first_stage"]
reason = "The fabric's configuration acknowledgement and read request each enter clk_link through a two-flop synchroniser of their own."

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_retry_timeout", "u_register_port.hold_res_credits", "u_register_port.hold_shared_credits", "u_register_port.hold_bridge_credits"]
to = ["u_register_link.cfg_retry_timeout", "u_register_link.cfg_res_credits", "u_register_link.cfg_shared_credits", "u_register_link.cfg_bridge_credits"]
reason = "The holding registers are written only on the clk_fabric edge that raises the configuration acknowledgement and stay unchanged while it is high. The link loads them through u_register_link.u_config_gate, enabled once by the acknowledgement out of u_sync_config_acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_address"]
to = ["u_register_link.fetch_address"]
reason = "The read address is written with the read request and held until the acknowledgement has come back. The link takes it in the first cycle in which the request out of u_sync_read_request is high."

[[crossing]]
scheme = "qualified"
from = ["u_register_link.read_data"]
to = ["u_register_port.ahb_hrdata"]
reason = "The read data is written on the clk_link edge that raises the read acknowledgement and held until the request falls. The register port takes it only while the acknowledgement out of u_sync_read_acknowledge and link ready out of u_sync_link_ready are both high."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_link_n"]
to = ["u_link_reset_sync.first_stage", "u_link_reset_sync.second_stage"]
reason = "rst_link_n is asserted asynchronously and reaches only the asynchronous clear of the reset synchroniser, which releases link_reset in step with clk_link."

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_link_n"]
to = ["u_link_reset_sync.first_stage", "u_link_reset_sync.second_stage"]
reason = "In shift rst_link_n still reaches only the reset synchroniser, which stays out of the scan chains, and test_mode holds link_reset inactive behind it."
