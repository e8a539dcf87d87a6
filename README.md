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
groups and 16 chains, clocks idle registers and banks through 155
integrated clock gates, and carries spare cells for fixes in metal only.

<img src="runs/layout.png" alt="Layout of the routed block, cells coloured by unit, spare cells in yellow" width="560">

**Release 1.3, signed off and released.** Release 1.3 adds CTRL bit 4,
`train_aged_disable`, in the metal layers alone on release 1.2's placement
and routed database, and sets the metal revision to 2, so ID reads
0x47510002 (specification, section *Metal-only change of release 1.3*). It
takes 44 spare cells in 11 clusters, reroutes 119 nets with every other net
held, and adds, removes, moves and resizes no cell. One `make signoff` from a
clean checkout with an empty build folder, at commit 4abcb20 (run r16,
`runs/r16_release13.rst`), rebuilt release 1.2 and gave SIGNOFF PASS for it
with its record equal to r14's, then built the change and gave SIGNOFF PASS
for its own configuration, `signoff/galatia_iq_rev2.toml`, with the frozen
base layers, pins and outline, the power goal and the bound on rerouted nets
judged. Every project check passed on both layouts. The figures below are
r16's for release 1.3; `eco/views/` holds its models and `views/` release
1.2's. The release run r17 passed both configurations at the release bars,
with every planted fault caught and both records equal.

| Release | Commit | Runs | State |
|---|---|---|---|
| 1.0 | 19399d8 | r06 (`make signoff`), r07 (release) | signed off and released, 43.53 mW |
| 1.1 | 238ab63 (layout, views), 6ce0d94 (record) | r12 (`make signoff`), r13 (release) | signed off and released, 30.10 mW |
| 1.2 | 525b3a5 (layout, views), 5852c4d (record) | r14 (`make signoff`), r15 (release) | signed off and released, 29.91 mW |
| 1.3 | 4abcb20 (layout, views), 7d0b4a5 (record) | r16 (`make signoff`), r17 (release) | metal revision 2 on release 1.2's placement, signed off and released, 29.93 mW |

To build a release, check out its layout commit into an empty folder, link or
make an empty `build/`, and run `make signoff`: 19399d8 for 1.0, 238ab63 for
1.1, 525b3a5 for 1.2 and 4abcb20 for 1.2 with 1.3. Release 1.2's frozen
check builds release 1.1's floorplan from commit 238ab63, so the checkout
needs the history, not a shallow clone. Release 1.3 is built from release
1.2's final database in the same run (`make eco-signoff`).

<img src="runs/eco_layout.png" alt="Release 1.3: the used spares and the rerouted nets over the placed cells" width="560">

| Target | Limit | Measured (r16, release 1.3) | State |
|---|---|---|---|
| Power at the workload (goal of 1.1) | at most 38.0 mW | 29.93 mW (29.91 in 1.2) | closed, estimate (bank view) |
| Setup at SS, func (900 MHz) | 0 ps slack | +17.7 ps, the new bit into CONFLICT_COUNT (+49.8 in 1.2) | closed, no path exception |
| Setup at SS, shift (100 MHz) | 0 ps slack | +1,430.7 ps | closed, no path exception in shift |
| Hold at SS and FF, func and shift | 0 ps slack | +10.1 ps (worst, FF); changed nets +19.6 ps at FF | closed |
| Port budgets: rename 440, load 610, training 550, issue 500, AHB 1,250 ps | met | met (`slack`, `sdc`) | closed |
| Clock skew at port registers | 5% or 30 ps | 23.2 ps | closed |
| Base layers, pins and outline of 1.2 (goal of 1.3) | no change | 0 changes (`frozen`); 0 cells removed, resized or moved | closed |
| Rerouted nets (goal of 1.3) | at most the change's 119 nets | 119 | closed |
| Clock arrivals held (own script, goal of 1.3) | within 1 ps of 1.2 at SS and FF | largest change 0.24 ps | closed |
| Group clock trees (own script) | 20 ps, group means, gated branches and bank pins | means 18.3 ps apart (SS), 9.6 (FF); branches within 11.3 ps; bank pins -10.0 to -0.8 ps | closed at 20 ps; the 15 ps aim of 1.2 missed by the means (open) |
| Mean clock arrival (goal of 1.2) | within 5 ps of 1.1 | clk 264.7/172.3, hclk 160.6/100.6 ps at SS/FF | closed |
| Spare cells (own script) | the specification's tables, at revision 2 with the used spares | 49 clusters, 44 used, revision 2 | closed |
| New bench cases and named mutants (goal of 1.3) | pass; mutants caught | 12 of 12 runs on RTL and on the final netlist; 6 of 6 named mutants caught | closed |
| Clock slew, capacitance, fanout | Liberty and SDC | 13 of 13 items, clock slew 43.7 ps | closed |
| Sustained dispatch a cycle | 4.0 | 4.000 over 2,400 cycles | closed; 3.998 with 45% dependent micro-ops (weakness) |
| Sustained issue a cycle | 6.0 | 6.000 over 112 cycles | closed; rests on few cycles (weakness) |
| Size | about 50,000 cells | 55,777 synthesized (patched RTL), 65,596 placed | `ENTRIES` = 40 from the first count (r01) |
| SLVT share (own script) | at most 25% | 6.12% | closed |
| Static IR, func, bump model | 2.4% at the workload's power | 1.280% on the worst rail (29.9 mW) | closed, estimate (SRAM power) |
| Static IR, shift at 50% toggle (own script) | 2.4% | 0.215% VDD, 0.196% VSS | closed, estimate |
| DRC, LVS, routing, equivalence, crossings | no error | pass | closed |
| Bench, gate simulation, coverage, mutants | bars of the command | pass; 29 of 30 and 20 of 20 mutants | closed by the bars; one survivor (weakness) |
| Scan shift on the final netlist (own script) | all 16 chains | 16 of 16, the used spare flop in its chain | closed |
| Unknown control outputs after reset (own script) | none | none, and no unknown data output | closed |
| Outline (locked goal) | at most 31,471 um2 | 31,471 um2, die 217.458 x 144.720 um | closed |
| Hand-off views read back (own checks) | every view | LEF (equal to 1.2's), 4 models, scan, SPEF, SDC, GDS | closed |
| Timing models against flat timing (own check) | 5 ps or 3% optimistic, 20 ps or 5% pessimistic | worst 0.3 ps optimistic, 14.3 ps pessimistic | closed |

Open items and known weaknesses:

* The new bit's worst path, through a bank's aged term and the lookup grants
  into CONFLICT_COUNT's carry chain, leaves +17.7 ps at SS, 32.1 ps less than
  release 1.2's worst. The spare flops of the registers clusters all hang on
  group 1's tree, whose clock arrives about 47 ps after the counter's. No
  setup or hold fix round was needed, so none was run.
* The change rests on the sign-off command's `equiv` and `rtl` checks, which
  passed. The flow's equivalence checker, run by hand on a development build
  of the change's final netlist against the patched RTL, ended undecided.
* The release 1.2 bench with only the ID value and the CTRL mask changed was
  not run on its own; its runs, cases and assertions stand unchanged inside
  the change's bench, which passed on the patched RTL and the final netlist.
* The frozen check counts 2 cells added: the revision partners of ID[0] and
  ID[1], unconnected in release 1.2's netlist. `base_layers` found every cell
  in its place.
* The bank clock gate enable lost 24 ps in release 1.3 (263.4 ps left); its
  path was not traced.
* The group clock means lie 18.3 ps apart at SS, within the spread check's
  20 ps but over the 15 ps that release 1.2 aimed at. Release 1.3 held every
  clock arrival within 0.24 ps. Routing made group 1 17 ps later
  than the placement estimate that the tree is built on. A root buffer, clock
  trunks on M4 to M6 and root balancing on global routes were tried and
  dropped (`runs/r14_release12.rst`, builds e2 to e5).
* Functional hold buffers are 2,121, of which 1,000 serve input ports,
  against 2,393 and 1,167 in release 1.1, but the fall came with the smaller
  netlist, not with a tree change. `make hold-causes` shows the cause of the
  port class: each port path must cover the derate window of the tree at the
  reference register, 28.7 ps at FF. Hanging the port registers' leaf nets
  a level higher saved 88 buffers and made group 1 later, and was dropped
  (build e6).
* The mean `hclk` arrival moved 4.8 ps at SS, near the 5 ps that
  integration allows.
* The floorplan's starting utilization is 45.15% without the spare cells,
  below the floorplan check's 45.5%, because the revision field changed the
  synthesized netlist (797 fewer cells) inside the frozen outline. The check
  counts the 118.8 um2 of spare cells, made after global placement, as part of
  the starting netlist.
* One mutant survives: a starved flag held at 1 in the starvation counter's
  gate enable, which only opens that gate more often and changes no output,
  and which the bench cannot see without reaching inside the design. The tag
  mutant of release 1.1 is caught by a case in the training run.
* The worst functional path, +49.8 ps, runs along an event counter's carry
  chain, 22.6 ps less than release 1.1's worst. The wakeup-select loop has
  120.4 ps (155.8 in 1.1).
* The bank saving of release 1.1, 6.81 mW of the 13.4 mW, rests on the kit's
  SRAM view, which charges its clock energy in every cycle that the clock
  reaches it.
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
140.400 um. The sign-off command's `lock` check holds the specification's
limits. The testbench, the bank model and the reference model are the
project's own files.

## Building

The test command, which CI runs, is:

    make ci

It runs the testbench with its mutants in the sign-off command, the flow
through placement with its checks and the equivalence proof, the floorplan
check, the early sign-off of the placed design, and the testbench of release
1.3 on the patched sources. Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis through detailed placement, in `build/flow/`, with the spare cells placed after global placement (`make spares`) |
| `make final` | clock trees, routing, fill, final netlist, DEF and GDS |
| `make signoff` | the whole rebuild, the hand-off views, the sign-off command, the project's own checks, the reports and the pictures, then the same for release 1.3 (`make eco-signoff`) |
| `make handoff` | GDS, abstract LEF, Liberty for func and shift at SS and FF, SPEF, netlist, scan definition and SDCs in `build/handoff/`, each read back |
| `make handoff-reports` | drop results and maps of both modes, and the models compared with flat timing, after the sign-off command |
| `make release` | the sign-off command at its release bars on the build that `make signoff` left, for release 1.2 and then release 1.3 |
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
| `make eco-src` | release 1.2's `rtl/`, `tb/` and `model/` with `eco/rtl.patch` and `eco/bench.patch` applied, in `build/eco/src/` |
| `make eco-synth` | synthesis of the patched RTL in `build/eco/synth/`, the reference of release 1.3's equivalence check |
| `make eco` | release 1.3 on release 1.2's routed database: the patch onto spare cells, the route of the changed nets, the final views, GDS and timing in `build/eco/` |
| `make eco-handoff` | the hand-off views of release 1.3 in `build/eco/handoff/`, each read back |
| `make eco-views` | copies release 1.3's abstract and four models into `eco/views/`, its released views |
| `make eco-checks` | the project's own checks and the clock spread on release 1.3's final layout, the spare check at revision 2 with the spares that the change used |
| `make eco-handoff-reports` | drop results of both modes and the models compared with flat timing for release 1.3, after its sign-off |
| `make eco-signoff` | release 1.3's build, its views, the sign-off command with `signoff/galatia_iq_rev2.toml`, its own checks and its reports |
| `make eco-release` | release 1.3's sign-off at the release bars |

A stage is redone only when the content of its inputs changes. `build/` may
be a link to a cache folder.

Release 1.3 is a metal-only change on release 1.2's routed database
(specification, section *Metal-only change of release 1.3*), and leaves
release 1.2's sources, scripts and sign-off configuration as they are. Its
RTL and testbench are release 1.2's with the patches in `eco/` applied to a
copy in `build/eco/src/`, which `eco/design.json` lists. To build and sign
off both releases, run `make signoff`. To redo only release 1.3, run
`make eco-signoff`, which also rebuilds release 1.2's final layout where its
inputs have changed. Its sign-off configuration is
`signoff/galatia_iq_rev2.toml`, which holds the base layers, pins and outline
of release 1.2's final layout, and its results are in
`build/signoff/galatia_iq_rev2/`. After a change of the layout, run `make
eco-views` and commit `eco/views/`, with which the sign-off command compares
the views just built.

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
| `eco/` | release 1.3's patches of the RTL and bench, its design list, layout scripts and released views (`make eco-views`) |
