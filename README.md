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

**Status: not signed off.** Every check of the sign-off command has passed
on the layout of commit 637c93e (run r05, `runs/r05_signoff.rst`), but not yet
in one run: that run failed only `structure`, on the scan lockup latches,
which were then listed with their reason and pass alone. The project's own
checks all pass on the same layout. The next `make signoff` is the run that
can give SIGNOFF PASS. Figures are from r05 unless the row says otherwise.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup at SS, func (900 MHz) | 0 ps slack | +23.1 ps | closed |
| Setup at SS, shift (100 MHz) | 0 ps slack | +1,537.5 ps | closed |
| Hold at SS and FF, func and shift | 0 ps slack | +11.9 ps (FF), +24.8 ps (SS) | closed |
| Port budgets: rename 440, load 610, training 550, issue 500, AHB 1,250 ps | met | met (`slack`, `sdc`) | closed |
| Clock skew at port registers | 5% or 30 ps | 9.8 ps | closed |
| Group clock trees (own script) | 20 ps spread | 11.7 ps SS, 1.4 ps FF | closed |
| Slew, capacitance, fanout | Liberty and SDC | 13 of 13 items | closed |
| Sustained dispatch a cycle | 4.0 | 4.000 | closed; 3.998 with 45% dependent micro-ops (listed weakness) |
| Sustained issue a cycle | 6.0 | 6.000 | closed |
| Size | about 50,000 cells | 58,849 synthesized, 69,719 placed | `ENTRIES` = 40 from the first count (r01) |
| SLVT share (own script) | at most 25% | 16.3% | closed |
| Static IR, func, bump model | 2.4% at the workload's power | 1.92% (43.4 mW) | closed, estimate (SRAM power) |
| Static IR, shift at 50% toggle (own script) | 2.4% | 0.23% | closed, estimate |
| DRC, LVS, routing, equivalence, crossings | no error | pass | closed |
| Bench, gate simulation, coverage, mutants | bars of the command | pass; 30 of 30 and 20 of 20 mutants | closed |
| Scan shift on the final netlist (own script) | all 16 chains | 16 of 16, shift-capture-shift clean | closed |
| Unknown control outputs after reset (own script) | none | none | closed |
| Utilization at the floorplan | 46% | 46.00%, die 217.458 x 144.720 um (frozen) | closed |

The RTL is frozen, and with it the outline: die 217.458 x 144.720 um
(31,470 um2), core 213.138 x 140.400 um.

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
