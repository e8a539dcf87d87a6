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

**Release 1.1, signed off and released.** Release 1.1 gates the clocks of
idle registers and of the predictor banks (specification, section *Clock
gating*). One `make signoff` from a clean checkout with an empty build folder
gave SIGNOFF PASS at commit 238ab63 (run r12, `runs/r12_release11.rst`), with
the locked limits, the outline goal and the power goal of at most 38.0 mW
judged, and every project check passed on the same layout. The block takes
30.10 mW on the workload, against 43.53 mW in release 1.0. The release run
(r13) caught every planted fault. The figures below are r12's, and `views/`
holds the models of this layout.

| Release | Commit | Runs | State |
|---|---|---|---|
| 1.0 | 19399d8 | r06 (`make signoff`), r07 (release) | signed off and released, 43.53 mW |
| 1.1 | 238ab63 (layout, views), 6ce0d94 (record) | r12 (`make signoff`), r13 (release) | signed off and released, 30.10 mW |

To build release 1.0, check out commit 19399d8 into an empty folder, link or
make an empty `build/`, and run `make signoff`. Release 1.1 builds the same
way from 238ab63.

| Target | Limit | Measured (r12) | State |
|---|---|---|---|
| Power at the workload (goal of 1.1) | at most 38.0 mW | 30.10 mW (43.53 mW in 1.0) | closed, estimate (bank view) |
| Setup at SS, func (900 MHz) | 0 ps slack | +72.4 ps | closed |
| Setup at SS, shift (100 MHz) | 0 ps slack | +1,452.9 ps | closed, no path exception in shift |
| Hold at SS and FF, func and shift | 0 ps slack | +11.4 ps (worst, FF) | closed |
| Port budgets: rename 440, load 610, training 550, issue 500, AHB 1,250 ps | met | met (`slack`, `sdc`) | closed |
| Clock skew at port registers | 5% or 30 ps | 19.4 ps | closed |
| Group clock trees (own script) | 20 ps, group means, gated branches and bank pins | means 13.4 ps apart (SS), branches within 16.0 ps, bank pins -9.2 to +0.1 ps | closed |
| Clock slew, capacitance, fanout | Liberty and SDC | 13 of 13 items, clock slew 36.2 ps | closed |
| Sustained dispatch a cycle | 4.0 | 4.000 over 2,400 cycles | closed; 3.998 with 45% dependent micro-ops (weakness) |
| Sustained issue a cycle | 6.0 | 6.000 over 112 cycles | closed; rests on few cycles (weakness) |
| Size | about 50,000 cells | 56,465 synthesized, 65,862 placed | `ENTRIES` = 40 from the first count (r01) |
| SLVT share (own script) | at most 25% | 10.54% | closed |
| Static IR, func, bump model | 2.4% at the workload's power | 1.420% on the worst rail (30.1 mW) | closed, estimate (SRAM power) |
| Static IR, shift at 50% toggle (own script) | 2.4% | 0.220% VDD, 0.211% VSS | closed, estimate |
| DRC, LVS, routing, equivalence, crossings | no error | pass | closed |
| Bench, gate simulation, coverage, mutants | bars of the command | pass; 28 of 30 and 20 of 20 mutants | closed by the bars; two survivors (weakness) |
| Scan shift on the final netlist (own script) | all 16 chains | 16 of 16, shift-capture-shift clean | closed |
| Unknown control outputs after reset (own script) | none | none, and no unknown data output | closed |
| Outline (locked goal) | at most 31,471 um2 | 31,471 um2, die 217.458 x 144.720 um | closed |
| Utilization at the floorplan | 46% | 45.53% (fewer cells in the frozen outline) | closed within the floorplan check's 0.5% |
| Hand-off views read back (own checks) | every view | LEF, 4 models, scan, SPEF, SDC, GDS | closed |
| Timing models against flat timing (own check) | 5 ps or 3% optimistic, 20 ps or 5% pessimistic | worst 0.4 ps optimistic, 18.8 ps pessimistic | closed |

Open items and known weaknesses:

* Two mutants survive the locked testbench (r12): a starved flag held at 1 in
  the starvation counter's gate enable, which only opens that gate more often
  and changes no output, and bit 8 of a training slot's tag held at 0 on the
  second update's path. The testbench is locked, so the better test that the
  second needs cannot be added here.
* The functional hold buffers are 2,393 against 2,300 in release 1.0
  (`runs/r12_hold_causes.txt`). Those on the bank inputs fell from 1,412 to
  1,048, because the bank clocks now lead the flops that drive them. Those
  caused by skew between the group trees rose from 109 to 169, and those on
  short paths from the input ports from 774 to 1,167. The port registers
  now spread 19.4 ps about the mean clock arrival that the port budgets count
  from, against 8.8 ps in 1.0, which is the likely cause of the second, but it
  was not traced. Neither class was reduced.
* The bank saving, 6.81 mW of the 13.4 mW, rests on the kit's SRAM view,
  which charges its clock energy in every cycle that the clock reaches it.
* The worst gated branch lies 16.0 ps after its group's ungated flops at SS,
  4 ps inside the spread check's bar. The placement estimate that the clock
  tree stage aims the bank clocks with read up to 10 ps off the routed
  result.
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
| `make frozen-start` | release 1.1's floorplan, built from 238ab63 in `build/frozen/`, to which the sign-off command holds the pins and outline |
| `make views` | copies the abstract and the four models into `views/`, the released views |
| `make checks` | the project's own checks: scan shift, unknown outputs after reset, SLVT share, shift IR, spare cells |
| `make check-spares` | the spare clusters, tie nets, spare flops, revision field and reach of the final layout against the specification's tables |
| `make clock-spread` | the own check of the group trees, gated branches and bank clock pins at SS and FF |
| `make check-negative`, `make handoff-negative` | each own check and view check on a bad input, where it must fail |
| `make cell-growth` | cells by stage and kind, and the shift hold buffers against functional setup |
| `make hold-causes` | functional hold buffers by cause: bank inputs, skew between group trees, short paths, and the registers that capture each input interface with their clock arrival against the port reference |
| `make path-summary` | the worst path of each class: the block, the wakeup-select loop, clock gate enables, bank pins |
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
