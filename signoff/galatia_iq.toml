# Galatia-IQ sign-off configuration
include = ["signoff/galatia_iq.limits.toml", "signoff/galatia_iq.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/galatia_iq.v"
def = "build/flow/final/galatia_iq.def"
gds = "build/flow/final/galatia_iq.gds"

# Pins and outline of release 1.1
# Chip integration holds release 1.1's abstract, so its pins, their order on each edge,
# and the die and core must not change. The start is that release's floorplan, which
# make frozen-start rebuilds from its commit. It is read as DEF because the sign-off
# command refuses the router's database (schema 0.139 against its 0.129).
[frozen]
start = "build/frozen/galatia_iq.def"
keep = ["pins", "pin_order", "outline"]

# Modes
# The functional mode reads the constraints at the 900 MHz grade. Shift is the same in both grades.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "900mhz" }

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

# Power target of release 1.1, 12.7% below release 1.0's 43.53 mW on the same
# workload. The bank share of the saving rests on the bank view's clock energy.
[[goal]]
figure = "power_mw"
max = 38.0

# Inputs that the function does not use
[[allow]]
what = "unread_input"
names = ["rn_la_pc[0]", "rn_la_pc[1]", "rn_la_pc[48]", "rn_la_pc[49]", "rn_la_pc[96]", "rn_la_pc[97]", "rn_la_pc[144]", "rn_la_pc[145]", "tr_pc[0]", "tr_pc[1]", "tr_pc[48]", "tr_pc[49]"]
reason = "instructions are four bytes long, so the predictor hash starts at PC bit 2"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] decides whether a transfer is taken"

# Lockup latches between scan groups
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain crosses from one scan group to the next, held by the launching group's clock"

# Released views, held equal to the ones built from the final layout
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

# Bad inputs of the project's own checks
# Each damages the final layout or its constraints in a copy, and the check
# must then fail with its verdict line.
[[fault]]
name = "scan_bypass"
build = "python3 scripts/netlist_edit.py build/flow/final/galatia_iq.v tests/cases/scan_bypass.edit build/flow/final/bad.v && mv build/flow/final/bad.v build/flow/final/galatia_iq.v"
command = "make check-scan-shift SCAN_NETLIST=build/flow/final/galatia_iq.v SCAN_CHAINS=build/flow/scan/chains.tcl"
says = "FAIL scan_shift"
needs = ["build/flow/final/galatia_iq.v", "build/flow/scan/chains.tcl"]
release = true

[[fault]]
name = "fabric_reset_tied"
build = "python3 scripts/netlist_edit.py build/flow/final/galatia_iq.v tests/cases/fabric_reset_tied.edit build/flow/final/bad.v && mv build/flow/final/bad.v build/flow/final/galatia_iq.v"
command = "make check-reset-x SCAN_NETLIST=build/flow/final/galatia_iq.v"
says = "FAIL reset_x"
needs = ["build/flow/final/galatia_iq.v"]
release = true

[[fault]]
name = "slvt_heavy"
build = "sed -i -E 's/(_ASAP7_75t_)(R|L) /\\1SL /' build/flow/final/galatia_iq.def"
command = "make check-slvt SLVT_DESIGN=build/flow/final/galatia_iq.def"
says = "FAIL slvt_share"
needs = ["build/flow/final/galatia_iq.def"]

[[fault]]
name = "shift_overclock"
build = "cat tests/cases/shift_overclock.sdc >> constraints/shift.sdc"
command = "make check-ir-shift IR_DB=build/flow/final/galatia_iq.odb SCAN_CHAINS=build/flow/scan/chains.tcl"
says = "FAIL ir_shift"
needs = ["build/flow/final/galatia_iq.odb", "build/flow/scan/chains.tcl"]
release = true

[[fault]]
name = "late_branch"
build = "make late-branch LATE_IN=build/flow/final/galatia_iq.odb LATE_OUT=build/flow/final/galatia_iq.odb"
command = "make clock-spread SPREAD_DB=build/flow/final/galatia_iq.odb"
says = "FAIL clock_spread"
needs = ["build/flow/final/galatia_iq.odb"]
release = true

[[fault]]
name = "spare_loaded"
build = "make spare-loaded LOADED_IN=build/flow/final/galatia_iq.odb LOADED_OUT=build/flow/final/galatia_iq.odb"
command = "make check-spares SPARES_DB=build/flow/final/galatia_iq.odb"
says = "FAIL check_spares"
needs = ["build/flow/final/galatia_iq.odb"]
release = true

[[fault]]
name = "late_clock_root"
build = "make late-clock-root LATE_ROOT_IN=build/flow/final/galatia_iq.odb LATE_ROOT_OUT=build/flow/final/galatia_iq.def"
command = "make check-clock-arrival ARRIVAL_DEF=build/flow/final/galatia_iq.def ARRIVAL_SPEF_SS=build/handoff/galatia_iq_ss.spef ARRIVAL_SPEF_FF=build/handoff/galatia_iq_ff.spef ARRIVAL_CHAINS=build/flow/scan/chains.tcl"
says = "FAIL clock_arrival"
needs = ["build/flow/final/galatia_iq.odb", "build/flow/final/galatia_iq.def", "build/handoff/galatia_iq_ss.spef", "build/handoff/galatia_iq_ff.spef", "build/flow/scan/chains.tcl"]
release = true
