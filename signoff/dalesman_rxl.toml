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
