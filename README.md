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

<img src="runs/layout.png" alt="Layout of the routed block, cells coloured by unit" width="560">

**Release 1.0, signed off.** One `make signoff` from a clean checkout with an
empty build folder gave SIGNOFF PASS at commit 19399d8 (run r06,
`runs/r06_closure.rst`), with the locked limits and the outline goal judged,
and the project's own checks passed on the same layout. The release run,
`signoff run signoff/galatia_iq.toml --release` on that build at commit
9a9e125, also gave SIGNOFF PASS, with every fault of the own checks caught
and every figure equal to r06's (run r07, `runs/r07_release.rst`). The
figures below are r06's, and the released views in `views/` were built from
that layout.

| Target | Limit | Measured (r06) | State |
|---|---|---|---|
| Setup at SS, func (900 MHz) | 0 ps slack | +25.8 ps | closed |
| Setup at SS, shift (100 MHz) | 0 ps slack | +1,525.1 ps | closed, no path exception in shift |
| Hold at SS and FF, func and shift | 0 ps slack | +11.7 ps (worst, FF) | closed |
| Port budgets: rename 440, load 610, training 550, issue 500, AHB 1,250 ps | met | met (`slack`, `sdc`) | closed |
| Clock skew at port registers | 5% or 30 ps | 8.8 ps | closed |
| Group clock trees (own script) | 20 ps spread | 12.3 ps SS, 2.2 ps FF | closed |
| Slew, capacitance, fanout | Liberty and SDC | 13 of 13 items | closed |
| Sustained dispatch a cycle | 4.0 | 4.000 over 2,400 cycles | closed; 3.998 with 45% dependent micro-ops (weakness) |
| Sustained issue a cycle | 6.0 | 6.000 over 112 cycles | closed; rests on few cycles (weakness) |
| Size | about 50,000 cells | 58,849 synthesized, 69,599 placed | `ENTRIES` = 40 from the first count (r01) |
| SLVT share (own script) | at most 25% | 17.94% | closed |
| Static IR, func, bump model | 2.4% at the workload's power | 1.924% VDD, 1.838% VSS (43.5 mW) | closed, estimate (SRAM power) |
| Static IR, shift at 50% toggle (own script) | 2.4% | 0.227% VDD, 0.206% VSS | closed, estimate |
| DRC, LVS, routing, equivalence, crossings | no error | pass | closed |
| Bench, gate simulation, coverage, mutants | bars of the command | pass; 30 of 30 and 20 of 20 mutants | closed |
| Scan shift on the final netlist (own script) | all 16 chains | 16 of 16, shift-capture-shift clean | closed |
| Unknown control outputs after reset (own script) | none | none | closed |
| Outline (locked goal) | at most 31,471 um2 | 31,471 um2, die 217.458 x 144.720 um | closed |
| Utilization at the floorplan | 46% | 46.00% | closed |
| Hand-off views read back (own checks) | every view | LEF, 4 models within tolerance, scan, SPEF, SDC, GDS | closed |

Open items and known weaknesses:

* The sustained workload uses 35% dependent micro-ops. At 45%, and at seed 29,
  the 40-entry window fills and dispatch is 3.998 a cycle.
* The issue figure counts only the cycles in which all six ports have a
  ready micro-op, 112 of the 2,400 steady cycles in the workload run.
* `ENTRIES` is 40 (five select groups), inside the accepted 40 to 64. The
  requirements plan 48 entries in six groups. 48 entries gave 69,147
  synthesized cells against about 50,000 wanted (r01).
* Bank timing, bank power and the drop that rests on them come from the
  kit's typical-only SRAM view and are estimates. The kit has no SRAM layout,
  so the chip must merge `fakeram_256x64` into the GDS.
* DRC ran on 66 of the die's 330 windows. The kit has no antenna rules and no
  LVS deck. No scan test patterns were generated.
* `signoff/pending` holds no row.

The RTL is frozen, and with it the outline: die 217.458 x 144.720 um
(31,470 um2), core 213.138 x 140.400 um.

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
| `make signoff` | the whole rebuild, the hand-off views, the sign-off command, the project's own checks, the reports and the pictures |
| `make handoff` | GDS, abstract LEF, Liberty for func and shift at SS and FF, SPEF, netlist, scan definition and SDCs in `build/handoff/`, each read back |
| `make handoff-reports` | drop results and maps of both modes, and the models compared with flat timing, after the sign-off command |
| `make release` | the sign-off command at its release bars on the build that `make signoff` left |
| `make views` | copies the abstract and the four models into `views/`, the released views |
| `make checks` | the project's own checks: scan shift, unknown outputs after reset, SLVT share, shift IR |
| `make check-negative`, `make handoff-negative` | each own check and view check on a bad input, where it must fail |
| `make cell-growth` | cells by stage and kind, and the shift hold buffers against functional setup |
| `make pictures` | the layout, congestion and worst-path pictures in `runs/` |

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
| `doc/` | specification, interface reference, design review, integration notes |
| `runs/` | run log, run records, the sign-off figures and the pictures |
| `tests/` | harnesses and bad inputs of the own checks |
| `views/` | released abstract and timing models, generated by `make views` |
