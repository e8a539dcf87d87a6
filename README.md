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
groups and 16 chains, and clocks idle registers and banks through 155
integrated clock gates.

<img src="runs/layout.png" alt="Layout of the routed block, cells coloured by unit" width="560">

**Release 1.1, signed off by the command but not released.** Release 1.1
gates the clocks of idle registers and of the predictor banks (specification,
section *Clock gating*). One `make signoff` from a clean checkout with an
empty build folder gave SIGNOFF PASS at commit 1a9cd4e (run r09,
`runs/r09_release11.rst`), with the locked limits, the outline goal and the
power goal of at most 38.0 mW judged: the block takes 29.92 mW on the
workload, against 43.53 mW in release 1.0. The project's own clock spread
check failed on the same layout, because the clock pins of banks 6 and 7 lie
29.9 ps after the ungated group 0 flops at SS, against a 20 ps bar. The
release run (r10, at commit 4a172ea) passed 30 checks and failed `faults`,
since the spread check's bad input cannot be judged while the check fails on
the clean layout. The shift timing models also fail the project's comparison
with flat timing. Release 1.1 is therefore not signed off. The figures below
are r09's. `views/` holds the models of this layout.

| Release | Commit | Runs | State |
|---|---|---|---|
| 1.0 | 19399d8 | r06 (`make signoff`), r07 (release) | signed off and released, 43.53 mW |
| 1.1 | 1a9cd4e (views, figures), 4a172ea (record) | r09 (`make signoff`), r10 (release) | SIGNOFF PASS; spread and model checks open, not released, 29.92 mW |

To build release 1.0, check out commit 19399d8 into an empty folder, link or
make an empty `build/`, and run `make signoff`.

| Target | Limit | Measured (r09) | State |
|---|---|---|---|
| Power at the workload (goal of 1.1) | at most 38.0 mW | 29.92 mW (43.53 mW in 1.0) | closed, estimate (bank view) |
| Setup at SS, func (900 MHz) | 0 ps slack | +63.4 ps | closed |
| Setup at SS, shift (100 MHz) | 0 ps slack | +1,456.9 ps | closed, no path exception in shift |
| Hold at SS and FF, func and shift | 0 ps slack | +12.1 ps (worst, FF) | closed |
| Port budgets: rename 440, load 610, training 550, issue 500, AHB 1,250 ps | met | met (`slack`, `sdc`) | closed |
| Clock skew at port registers | 5% or 30 ps | 21.9 ps | closed |
| Group clock trees (own script) | 20 ps, group means, gated branches and bank pins | means 17.8 ps apart, branches within 12.2 ps, banks 6 and 7 at +29.0 and +29.9 ps (SS) | **open** |
| Clock slew, capacitance, fanout | Liberty and SDC | 13 of 13 items, clock slew 36.3 ps | closed |
| Sustained dispatch a cycle | 4.0 | 4.000 over 2,400 cycles | closed; 3.998 with 45% dependent micro-ops (weakness) |
| Sustained issue a cycle | 6.0 | 6.000 over 112 cycles | closed; rests on few cycles (weakness) |
| Size | about 50,000 cells | 56,465 synthesized, 66,727 placed | `ENTRIES` = 40 from the first count (r01) |
| SLVT share (own script) | at most 25% | 6.28% | closed |
| Static IR, func, bump model | 2.4% at the workload's power | 1.265% on the worst rail (29.9 mW) | closed, estimate (SRAM power) |
| Static IR, shift at 50% toggle (own script) | 2.4% | 0.218% VDD, 0.199% VSS | closed, estimate |
| DRC, LVS, routing, equivalence, crossings | no error | pass | closed |
| Bench, gate simulation, coverage, mutants | bars of the command | pass; 28 of 30 and 20 of 20 mutants | closed by the bars; two survivors (weakness) |
| Scan shift on the final netlist (own script) | all 16 chains | 16 of 16, shift-capture-shift clean | closed |
| Unknown control outputs after reset (own script) | none | none, and no unknown data output | closed |
| Outline (locked goal) | at most 31,471 um2 | 31,471 um2, die 217.458 x 144.720 um | closed |
| Utilization at the floorplan | 46% | 45.53% (fewer cells in the frozen outline) | closed within the floorplan check's 0.5% |
| Hand-off views read back (own checks) | every view | LEF, 4 models, scan, SPEF, SDC, GDS | closed |
| Timing models against flat timing (own check) | 5 ps or 3% optimistic, 20 ps or 5% pessimistic | func models within; shift models 1,235 findings | **open** |

Open items and known weaknesses:

* The clock spread check fails on banks 6 and 7 (above), which blocks the
  release of 1.1. Their gates hang on the net above the nearest ungated group
  0 leaf, more than 60 um away. `signoff/pending` lists it.
* The shift timing models cannot be compared with flat timing: the flat
  timer passes no clock edge through a clock gate whose test enable is held
  at 1, so 1,225 shift arcs have no flat path, and ten minimum delays of
  `ahb_hrdata` read up to 32.5 ps pessimistic. `signoff/pending` lists it.
* Two mutants survive the locked testbench (r09): a starved flag held at 1 in
  the starvation counter's gate enable, which changes no output, and bit 8 of
  a training slot's tag held at 0 on the second update's path.
* The functional hold buffers were not reduced: 3,226 against 2,300 in r06,
  more in every cause (`runs/r09_hold_causes.txt`).
* The bank saving, 6.81 mW of the 13.6 mW, rests on the kit's SRAM view,
  which charges its clock energy in every cycle that the clock reaches it.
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

The outline is frozen: die 217.458 x 144.720 um (31,470 um2), core 213.138 x
140.400 um. The testbench, the bank model and the reference model are locked
copies, held equal by the sign-off command's `lock` check.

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
| `make clock-spread` | the own check of the group trees, gated branches and bank clock pins at SS and FF |
| `make check-negative`, `make handoff-negative` | each own check and view check on a bad input, where it must fail |
| `make cell-growth` | cells by stage and kind, and the shift hold buffers against functional setup |
| `make hold-causes` | functional hold buffers by cause: bank inputs, skew between group trees, short paths |
| `make gate-activity` | enable duty and change share of every clock gate on the workload, on the RTL |
| `make density-compare` | the flow at two placement densities, compared at global route |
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
