# Patch plan of CTRL.train_aged_disable

import copy
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from logic_sim import ALL, OUTPUTS, STATE_CELLS, WIDTH, Netlist, cell_functions, parse_netlist

AGE = "u_predictor.train_age[%d]$_DFFE_PP_"
DISABLE = "eco_train_aged_disable_reg"
READ = "u_registers.hs_rdata_q[4]$_DFF_P_"
ADDRESS = "u_ahb_slave.hs_addr_q[%d]$_DFF_P_"


def log(text):
    print(f"plan: {text}", flush=True)


def invert(value):
    return ~value & ALL


started = time.time()
netlist_path, plan_path = sys.argv[1], sys.argv[2]
cells = parse_netlist(netlist_path)
functions = cell_functions()
base = Netlist(cells, functions)
log(f"{len(cells)} cells read from {netlist_path}")

# Draw random cycles
# The register access terms are rare under uniform bits, so the handshake, size and
# address registers are drawn with a bias that makes CTRL writes common.
bias = {
    "u_registers.u_sync_req.stage2_q$_DFF_P_": 0.8,
    "u_registers.hs_ack_q$_DFF_P_": 0.2,
    "u_ahb_slave.hs_write_q$_DFF_P_": 0.8,
    "u_registers.rst_q$_DFF_P_": 0.85,
    "u_ahb_slave.hs_size_q[0]$_DFF_P_": 0.1,
    "u_ahb_slave.hs_size_q[1]$_DFF_P_": 0.9,
    "u_ahb_slave.hs_size_q[2]$_DFF_P_": 0.1,
}
for bit in (0, 1, 6, 7, 8, 9, 10, 11):
    bias[ADDRESS % bit] = 0.08
for bit in (3, 4, 5):
    bias[ADDRESS % bit] = 0.3
state, inputs = base.random_state(1, bias)
state[DISABLE] = random.Random(2).getrandbits(WIDTH)
disable = state[DISABLE]

# Evaluate the release and the change
# The change is the release with each bank's age bit 4 read as 0 wherever the disable bit
# is set, except in the age count itself.
release = base.evaluate(state, inputs)
gated_state = dict(state)
for bank in range(8):
    gated_state[AGE % (5 * bank + 4)] &= invert(disable)
changed = base.evaluate(gated_state, inputs)


# Write the register terms from the RTL
def index_is(value):
    result = ALL
    for position, bit in enumerate((2, 3, 4, 5)):
        result &= state[ADDRESS % bit] if (value >> position) & 1 else invert(state[ADDRESS % bit])
    return result


reset_q = state["u_registers.rst_q$_DFF_P_"]
perform = state["u_registers.u_sync_req.stage2_q$_DFF_P_"] & invert(state["u_registers.hs_ack_q$_DFF_P_"])
write_q = state["u_ahb_slave.hs_write_q$_DFF_P_"]
mapped = 0
for index in range(12):
    mapped |= index_is(index)
for bit in (0, 1, 6, 7, 8, 9, 10, 11):
    mapped &= invert(state[ADDRESS % bit])
size = [state["u_ahb_slave.hs_size_q[%d]$_DFF_P_" % bit] for bit in range(3)]
word = invert(size[0]) & size[1] & invert(size[2])
error = invert(reset_q) | invert(mapped) | invert(word) | (write_q & (index_is(0) | index_is(3)))
load_ctrl = (perform & write_q & invert(error) & index_is(1)) | invert(reset_q)
wdata4 = state["u_ahb_slave.hs_wdata_q[4]$_DFF_P_"]

# Find the register terms by function
# Net names of the release's netlist follow from its synthesis, so each term is found as
# the net whose value equals it, or its complement, in every drawn cycle.
wanted = {"index_ctrl": index_is(1), "load_ctrl": load_ctrl, "reset_q": reset_q, "wdata4": wdata4}
found = {name: {True: [], False: []} for name in wanted}
for net in base.driver:
    value = release(net)
    for name, target in wanted.items():
        if value == target:
            found[name][True].append(net)
        elif value == invert(target):
            found[name][False].append(net)
for name in found:
    for polarity in (True, False):
        found[name][polarity].sort(key=lambda net: (len(base.loads.get(net, [])), net))
    log(f"{name}: true {found[name][True][:3]}, complement {found[name][False][:3]}")


def term(name, polarity):
    if not found[name][polarity]:
        raise SystemExit(f"plan: FAIL, no net carries {'' if polarity else 'the complement of '}{name}")
    return found[name][polarity][0]


edit = copy.deepcopy(cells)
edit["eco_tie_high"] = ["TIEHIx1_ASAP7_75t_R", {"H": "ECO_HIGH"}]
edit["eco_tie_low"] = ["TIELOx1_ASAP7_75t_R", {"L": "ECO_LOW"}]
gates = []
moves = []


def add_gate(unit, kind, cell, pins, out, near):
    for gate in gates:
        if gate["kind"] == kind and gate["pins"] == pins and kind != "flop":
            return gate["out"]
    name = DISABLE if kind == "flop" else f"eco_{unit}_{len(gates)}"
    output = "QN" if kind == "flop" else "Y"
    edit[name] = [cell, dict(pins, **{output: out})]
    gates.append({"name": name, "unit": unit, "kind": kind, "pins": pins, "out": out, "near": near})
    return out


def move(cell, pin, net):
    moves.append((cell, pin, edit[cell][1][pin], net))
    edit[cell][1][pin] = net


# Map the register
# The spare flop sits on an ungated clock, so the held value is fed back through its D
# multiplexer: D = load ? (reset_q & wdata[4]) : disable. SDFHx1 has only QN.
ctrl_bit = "u_registers.train_enable$_DFFE_PP_"
old_read = cells[READ][1]["D"]
add_gate("registers", "flop", "SDFHx1_ASAP7_75t_R", {"D": "eco_disable_next"}, "eco_disable_n", [ctrl_bit])
add_gate("registers", "inv", "INVx1_ASAP7_75t_R", {"A": "eco_disable_n"}, "eco_disable", [ctrl_bit])
add_gate("registers", "nor", "NOR2x1_ASAP7_75t_R", {"A": term("reset_q", False), "B": term("wdata4", False)},
         "eco_disable_load", [ctrl_bit])
add_gate("registers", "ao", "AO22x1_ASAP7_75t_R",
         {"A1": term("load_ctrl", True), "A2": "eco_disable_load", "B1": term("load_ctrl", False), "B2": "eco_disable"},
         "eco_disable_next", [ctrl_bit])
add_gate("registers", "ao", "AO22x1_ASAP7_75t_R",
         {"A1": term("index_ctrl", True), "A2": "eco_disable", "B1": old_read, "B2": "ECO_HIGH"}, "eco_read_ctrl", [READ])
move(READ, "D", "eco_read_ctrl")


# Compare the edited netlist with the change
def differences():
    edited = Netlist(edit, functions)
    value = edited.evaluate(state, inputs)
    counters = {AGE % index for index in range(40)}
    wrong = []
    for name, (kind, pins) in edited.cells.items():
        if not kind.startswith(STATE_CELLS):
            continue
        for pin, net in pins.items():
            if pin in OUTPUTS or pin == "CLK" or not net or net.startswith("clknet") or pin == "clk":
                continue
            if name == DISABLE and pin == "D":
                reference = (load_ctrl & reset_q & wdata4) | (invert(load_ctrl) & disable)
            elif name == READ and pin == "D":
                reference = changed(old_read) | (index_is(1) & disable)
            elif (name in counters and pin == "D") or pin in ("SI", "SE"):
                reference = release(net)
            else:
                reference = changed(net)
            if value(net) != reference:
                wrong.append(f"{name}/{pin}")
    return wrong


# Gate the aged test of each bank
# Every load of the age flop's bit 4 outside the age count moves to a gated copy of the
# bit. A cell whose output also feeds the count stays on the gated side, and the count
# gets a copy of it on the ungated bit, because the count must saturate at 16 whatever
# the disable bit says.
COPIES = {
    "INV": ("inv", "INVx1_ASAP7_75t_R", lambda p: {"A": p["A"]}),
    "BUF": ("buf", "BUFx2_ASAP7_75t_R", lambda p: {"A": p["A"]}),
    "OR2": ("ao", "AO22x1_ASAP7_75t_R", lambda p: {"A1": p["A"], "A2": "ECO_HIGH", "B1": p["B"], "B2": "ECO_HIGH"}),
    "AO21": ("ao", "AO22x1_ASAP7_75t_R", lambda p: {"A1": p["A1"], "A2": p["A2"], "B1": p["B"], "B2": "ECO_HIGH"}),
    "OA21": ("ao", "AO22x1_ASAP7_75t_R", lambda p: {"A1": p["A1"], "A2": p["B"], "B1": p["A2"], "B2": p["B"]}),
    "AND2": ("ao", "AO22x1_ASAP7_75t_R", lambda p: {"A1": p["A"], "A2": p["B"], "B1": "ECO_LOW", "B2": "ECO_LOW"}),
    "NAND2": ("nand", "NAND2x1_ASAP7_75t_R", lambda p: {"A": p["A"], "B": p["B"]}),
    "NOR2": ("nor", "NOR2x1_ASAP7_75t_R", lambda p: {"A": p["A"], "B": p["B"]}),
    "AO22": ("ao", "AO22x1_ASAP7_75t_R", lambda p: {pin: p[pin] for pin in ("A1", "A2", "B1", "B2")}),
}
serial = [0]


def new_net(bank, tag):
    serial[0] += 1
    return f"eco_{tag}_{bank}_{serial[0]}"


def inverse_of(net):
    value = release(net)
    cell = base.driver[net][0]
    if cells[cell][0].startswith("INV") and release(cells[cell][1]["A"]) == invert(value):
        return cells[cell][1]["A"]
    for load, pin in base.loads.get(net, []):
        if cells[load][0].startswith("INV") and pin == "A":
            return cells[load][1]["Y"]
    return None


gated = {}


def gated_net(net, bank):
    if net in gated:
        return gated[net]
    value, target = release(net), changed(net)
    out = new_net(bank, "aged")
    inverse = inverse_of(net)
    driver = base.driver[net][0]
    if target == value | disable:
        if inverse is None:
            inverse = add_gate("predictor", "inv", "INVx1_ASAP7_75t_R", {"A": net}, new_net(bank, "bit"), [driver])
        add_gate("predictor", "nand", "NAND2x1_ASAP7_75t_R", {"A": inverse, "B": "eco_disable_n"}, out, [driver])
    elif target == value & invert(disable) and inverse is not None:
        add_gate("predictor", "nor", "NOR2x1_ASAP7_75t_R", {"A": inverse, "B": "eco_disable"}, out, [driver])
    else:
        raise SystemExit(f"plan: FAIL, net {net} is not a plain copy of the age bit")
    gated[net] = out
    return out


ungated = {}
switched = set()


def ungated_net(net, bank):
    if net not in switched:
        return net
    if net in ungated:
        return ungated[net]
    cell = base.driver[net][0]
    kind = cells[cell][0]
    family = re.sub(r"x\d+.*", "", kind)
    if family not in COPIES:
        raise SystemExit(f"plan: FAIL, no spare can copy {cell} ({kind})")
    spare, master, pins = COPIES[family]
    inputs_of_copy = {pin: source if source in ("ECO_HIGH", "ECO_LOW") else ungated_net(source, bank)
                      for pin, source in pins(cells[cell][1]).items()}
    if spare == "inv":
        # an inverter pair copies to the net ahead of it
        pair = [gate for gate in gates if gate["out"] == inputs_of_copy["A"] and gate["kind"] == "inv"]
        if pair:
            ungated[net] = pair[0]["pins"]["A"]
            return ungated[net]
    ungated[net] = add_gate("predictor", spare, master, inputs_of_copy, new_net(bank, "count"), [cell])
    return ungated[net]


def reach(net, counter, memo):
    # whether the net reaches the age count, and whether it reaches anything else
    if net in memo:
        return memo[net]
    count = False
    other = not base.loads.get(net) and net in base.driver
    for cell, pin in base.loads.get(net, []):
        kind = cells[cell][0]
        if kind.startswith(STATE_CELLS):
            if cell in counter and pin == "D":
                count = True
            elif pin not in ("SI", "SE"):
                other = True
            continue
        for output, target in cells[cell][1].items():
            if output in OUTPUTS and target:
                to_count, to_other = reach(target, counter, memo)
                count |= to_count
                other |= to_other
    memo[net] = (count, other)
    return memo[net]


def outputs_of(cell):
    return [net for pin, net in cells[cell][1].items() if pin in OUTPUTS and net]


def split_loads(net, bank, counter, memo):
    # the net now carries the gated bit, so its loads that serve only the count move back
    for cell, pin in list(base.loads.get(net, [])):
        if cells[cell][0].startswith(STATE_CELLS):
            if cell in counter and pin == "D":
                move(cell, pin, ungated_net(net, bank))
            continue
        count = other = False
        for output in outputs_of(cell):
            to_count, to_other = reach(output, counter, memo)
            count |= to_count
            other |= to_other
        if count and not other:
            move(cell, pin, ungated_net(net, bank))
        elif count and other:
            for output in outputs_of(cell):
                switched.add(output)
                split_loads(output, bank, counter, memo)


sys.setrecursionlimit(100000)
for bank in range(8):
    counter = {AGE % (5 * bank + bit) for bit in range(5)}
    memo = {}
    complement = cells[AGE % (5 * bank + 4)][1]["QN"]
    bits = [complement] + [cells[cell][1]["Y"] for cell, pin in base.loads[complement] if cells[cell][0].startswith("INV")]
    for net in bits:
        for cell, pin in list(base.loads.get(net, [])):
            if cells[cell][0].startswith(STATE_CELLS):
                continue
            outs = outputs_of(cell)
            if cells[cell][0].startswith("INV") and outs[0] in bits:
                continue
            count = other = False
            for output in outs:
                to_count, to_other = reach(output, counter, memo)
                count |= to_count
                other |= to_other
            if not other:
                continue
            move(cell, pin, gated_net(net, bank))
            if count:
                for output in outs:
                    switched.add(output)
                    split_loads(output, bank, counter, memo)
    log(f"bank {bank}: {len(gates)} gates so far")

# Drop copies that serve nothing
# An inverter pair copies to the net ahead of it, which can leave the pair's first copy
# without a load.
while True:
    loaded = {net for gate in gates for net in gate["pins"].values()} | {new for cell, pin, old, new in moves}
    unused = [gate for gate in gates if gate["kind"] != "flop" and gate["out"] not in loaded]
    if not unused:
        break
    for gate in unused:
        gates.remove(gate)
        del edit[gate["name"]]

# Check and write the plan
wrong = differences()
if wrong:
    raise SystemExit(f"plan: FAIL, {len(wrong)} inputs of registers and banks differ from the change: {wrong[:8]}")
log(f"every register and bank input matches the change in {WIDTH} random cycles")
with open(plan_path, "w") as out:
    out.write(f"# Patch plan of CTRL.train_aged_disable, written by eco/plan.py from {netlist_path}\n")
    out.write("set plan(gates) {\n")
    for gate in gates:
        pins = " ".join(f"{pin} {net}" for pin, net in sorted(gate["pins"].items()))
        near = " ".join("{%s}" % name for name in gate["near"])
        out.write(f"  {{{gate['name']} {gate['unit']} {gate['kind']} {{{pins}}} {gate['out']} {{{near}}}}}\n")
    out.write("}\nset plan(moves) {\n")
    for cell, pin, old, new in moves:
        out.write(f"  {{{{{cell}}} {pin} {old} {new}}}\n")
    out.write("}\n")
kinds = {}
for gate in gates:
    kinds[gate["kind"]] = kinds.get(gate["kind"], 0) + 1
log(f"{len(gates)} spares ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
    f"{len(moves)} pins moved, {time.time() - started:.0f} s")
log(f"wrote {plan_path}")
