# Galatia-IQ sign-off configuration
include = "signoff/galatia_iq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/galatia_iq.v"
def = "build/flow/final/galatia_iq.def"
gds = "build/flow/final/galatia_iq.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Predictor banks
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Scan inserted by the layout scripts
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; functional mode holds scan_en low"

# Register handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.hs_req_q", "u_registers.hs_ack_q"]
reason = "four-phase request and acknowledge of the register handshake, each through iq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hs_addr_q", "u_ahb_slave.hs_write_q", "u_ahb_slave.hs_size_q", "u_ahb_slave.hs_wdata_q", "u_registers.hs_err_q", "u_registers.hs_rdata_q"]
reason = "held by the side that owns them for the whole handshake and sampled only after the synchronized request or acknowledge"

[power]
workload = "test=workload"
