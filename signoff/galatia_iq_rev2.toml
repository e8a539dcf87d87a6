# Galatia-IQ release 1.3 sign-off configuration, metal revision 2
include = ["signoff/galatia_iq.limits.toml", "signoff/galatia_iq.bumps.toml"]
design = "eco/design.json"
patience = 3

# The patched RTL's netlist is the reference of the equivalence check.
[files]
synth = "build/eco/synth/galatia_iq.v"
def = "build/eco/final/galatia_iq.def"
gds = "build/eco/final/galatia_iq.gds"

# Base layers, pins and outline of release 1.2
# A metal-only change keeps every cell of release 1.2's routed layout in its place, fill
# included, and chip integration holds that release's abstract, so its pins and outline
# stay too. The start is release 1.2's final DEF, which make final rebuilds.
[frozen]
start = "build/flow/final/galatia_iq.def"
keep = ["base_layers", "pins", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Predictor banks
# The bank model is the patched copy's, the file that the design list's bench reads.
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/fakeram_256x64.sv"]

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

# Power target of release 1.1, kept by the change
[[goal]]
figure = "power_mw"
max = 38.0

# Rerouted nets
# The bound is the count of the change's net list (build/eco/patch/nets.txt, 119 nets in
# run r16): its functional nets, the tie nets of every cluster that it takes and the
# revision nets.
[[goal]]
figure = "nets_rerouted"
max = 119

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

# Views of the change, held equal to the ones built from its final layout
[[rebuilt]]
committed = "eco/views/*.lef"
built = "build/eco/handoff/*.lef"

[[rebuilt]]
committed = "eco/views/*.lib"
built = "build/eco/handoff/*.lib"

# Spares and nets of the change, held equal to the lists that the patch writes
[[rebuilt]]
committed = "eco/lists/*.txt"
built = "build/eco/lists/*.txt"

# Bad inputs of the project's own checks
# Each damages the change's final layout or its constraints in a copy, and the check
# must then fail with its verdict line.
[[fault]]
name = "scan_bypass"
build = "python3 scripts/netlist_edit.py build/eco/final/galatia_iq.v tests/cases/scan_bypass.edit build/eco/final/bad.v && mv build/eco/final/bad.v build/eco/final/galatia_iq.v"
command = "make check-scan-shift SCAN_NETLIST=build/eco/final/galatia_iq.v SCAN_CHAINS=build/eco/scan/chains.tcl CHECKS_DIR=build/eco/checks"
says = "FAIL scan_shift"
needs = ["build/eco/final/galatia_iq.v", "build/eco/scan/chains.tcl"]
release = true

[[fault]]
name = "fabric_reset_tied"
build = "python3 scripts/netlist_edit.py build/eco/final/galatia_iq.v tests/cases/fabric_reset_tied.edit build/eco/final/bad.v && mv build/eco/final/bad.v build/eco/final/galatia_iq.v"
command = "make check-reset-x SCAN_NETLIST=build/eco/final/galatia_iq.v CHECKS_DIR=build/eco/checks"
says = "FAIL reset_x"
needs = ["build/eco/final/galatia_iq.v"]
release = true

[[fault]]
name = "slvt_heavy"
build = "sed -i -E 's/(_ASAP7_75t_)(R|L) /\\1SL /' build/eco/final/galatia_iq.def"
command = "make check-slvt SLVT_DESIGN=build/eco/final/galatia_iq.def"
says = "FAIL slvt_share"
needs = ["build/eco/final/galatia_iq.def"]

[[fault]]
name = "shift_overclock"
build = "cat tests/cases/shift_overclock.sdc >> constraints/shift.sdc"
command = "make check-ir-shift IR_DB=build/eco/final/galatia_iq.odb SCAN_CHAINS=build/eco/scan/chains.tcl CHECKS_DIR=build/eco/checks"
says = "FAIL ir_shift"
needs = ["build/eco/final/galatia_iq.odb", "build/eco/scan/chains.tcl"]
release = true

[[fault]]
name = "late_branch"
build = "make late-branch LATE_IN=build/eco/final/galatia_iq.odb LATE_OUT=build/eco/final/galatia_iq.odb"
command = "make clock-spread SPREAD_DB=build/eco/final/galatia_iq.odb"
says = "FAIL clock_spread"
needs = ["build/eco/final/galatia_iq.odb"]
release = true

# The loaded gate is one of an entries cluster, which the change does not take, so that
# the check judges it as an unused spare.
[[fault]]
name = "spare_loaded"
build = "make spare-loaded LOADED_IN=build/eco/final/galatia_iq.odb LOADED_OUT=build/eco/final/galatia_iq.odb LOADED_SPARE=spare_entries_0_nand_0 SPARES_USED=build/eco/patch/spares.txt"
command = "make check-spares SPARES_DB=build/eco/final/galatia_iq.odb SPARES_REVISION=2 SPARES_USED=build/eco/patch/spares.txt CHECKS_DIR=build/eco/checks"
says = "FAIL check_spares"
needs = ["build/eco/final/galatia_iq.odb", "build/eco/patch/spares.txt"]
release = true
