# Galatia-IQ

Galatia-IQ is the integer issue scheduler of one server core. Rename
dispatches up to four micro-ops a cycle into 40 entries, and the scheduler
issues up to six a cycle, one on each issue port, through a one-cycle
wakeup and select loop over a dependence matrix and an age matrix. A
PC-indexed criticality predictor of 8,192 16-bit entries, held in eight
256x64 SRAM banks, ranks micro-ops that feed load-miss chains and branches
ahead of older ones unless an entry has starved. Thresholds, enables and
event counters sit behind an AHB-Lite port on the fabric clock. The block is
implemented flat in ASAP7 at 900 MHz with staggered-clock scan in four
groups and 16 chains.

![Layout of the routed block](runs/layout.png)

**Status: not signed off.** The figures below come from the whole sign-off
run r04 (`runs/r04_first_signoff.rst`) on commit 4e18bd2 unless the row
names another run. The open items are listed in `signoff/pending`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS (func) | 1.111 ns | +28.3 ps worst slack | r04 | closed |
| Hold at SS and FF (func, shift) | 0 ps | +11.4 ps worst slack | r04 | closed |
| Port budgets (rename 440, load 610, training 550, issue 500, AHB 1,250 ps) | limits file | met in `slack` | r04 | closed |
| Slew, capacitance, fanout | Liberty and SDC | 13 of 13 items | r04 | closed |
| Sustained dispatch per cycle | 4.0 | 4.000 (3.998 with 45% dependent micro-ops) | bench | closed, with a listed weakness |
| Sustained issue per cycle | 6.0 | 6.000 | bench | closed |
| Size | about 50,000 cells | 58,849 synthesized, 69,336 placed | r04 | as planned (ENTRIES from the first count) |
| SLVT share | at most 25% of cells | 16.8% | own script on r04's layout | closed |
| Static IR drop, func | 2.4% at the workload's power | passes with ideal supplies; bump model not yet applied | r04 | open |
| Static IR drop, shift at 50% toggle | 2.4% | 0.30% (placed design, estimate) | own script | open until rerun on the final layout |
| DRC | no rule beyond a stock block's | M6.W.2 and V7.M7.EN.1 in the power grid | r04 | open |
| LVS, routing, equivalence, crossings | no error | pass | r04 | closed |
| Group clock tree spread | 20 ps | 32 ps at SS on the routed layout | own script | open |
| Scan shift on the final netlist | every chain | 16 of 16 chains on the placed netlist | own script | open until rerun on the final netlist |
| Utilization at the floorplan | 46% | 46.00% (die 217 x 145 um) | r03 | closed |

Figures on paths to and from the SRAM banks, and the bank power, rest on the
kit's typical-only SRAM model and are estimates.

## Building

The test command, which CI runs, is:

    make ci

It runs the testbench with its mutants in the sign-off command, the flow
through placement with its checks and the equivalence proof, the floorplan
check, and the early sign-off of the placed design. Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis through detailed placement, in `build/flow/` |
| `make final` | clock trees, routing, fill, final netlist, DEF and GDS |
| `make signoff` | the whole rebuild, the sign-off command, the project's own checks and the hand-off views |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF, SPEF, netlist, scan definition and SDCs in `build/handoff/` |
| `make checks` | the project's own checks: scan shift, unknown outputs after reset, SLVT share, shift IR |

A stage is redone only when the content of its inputs changes. `build/` may
be a link to a cache folder.

## Tools

The project needs the sign-off command `signoff` (only SIGNOFF PASS is signed
off), a synthesis tool, a place-and-route tool, a simulator and an
equivalence checker; `tools/README.rst` names the ones in use, their versions
and which step each runs. Open tools do the rest: OpenROAD and KLayout
(pictures, GDS merge), Verilator, Yosys and Python 3.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | cycle-accurate reference model |
| `tb/` | self-checking top-level testbench and the SRAM bank model |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/`, `tools/`, `scripts/` | flow stages, tool-specific scripts, own checks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface reference, design review |
| `runs/` | run log, run records and the layout picture |
| `tests/` | harnesses and bad inputs of the own checks |
