# Galatia-IQ

Galatia-IQ is the integer issue scheduler of one server core. Rename
dispatches up to four micro-ops a cycle into 40 entries, and the scheduler
issues up to six a cycle, one on each issue port, through a one-cycle
wakeup and select loop over a dependence matrix and an age matrix. A
PC-indexed criticality predictor of 8,192 16-bit entries, held in eight
256x64 SRAM banks, ranks micro-ops that feed load-miss chains and branches
ahead of older ones unless an entry has starved. Thresholds, enables and
event counters sit behind an AHB-Lite port on the fabric clock. The block is
implemented flat in ASAP7 with staggered-clock scan in four groups and 16
chains, clocks idle registers and banks through integrated clock gates, and
carries spare cells for fixes in metal only.

<img src="runs/layout.png" alt="Layout of the routed block, cells coloured by unit, spare cells in yellow" width="560">

**Release 1.3 is the signed-off release**, at 900 MHz. It added CTRL bit 4,
`train_aged_disable`, in the metal layers alone on release 1.2's routed
database, so ID reads 0x47510002. **HEAD is on its way to release 2.0**, a
1.0 GHz speed grade: new base layers of release 1.3's function, within
release 1.2's outline and pins, so that chip integration can take its
abstract as a drop-in. HEAD's sources hold release 1.3's function, the
testbench runs at both core clocks, the flow builds at 1.0 GHz, and two
sign-off configurations judge the layout: `signoff/galatia_iq.toml` against
the 900 MHz grade's limits and `signoff/galatia_iq_1ghz.toml` against the
1.0 GHz grade's. HEAD is not signed off, and no RTL has changed for timing.

| Release | Commit | Runs | State |
|---|---|---|---|
| 1.0 | 19399d8 | r06 (`make signoff`), r07 (release) | signed off and released, 43.53 mW |
| 1.1 | 238ab63 (layout, views), 6ce0d94 (record) | r12 (`make signoff`), r13 (release) | signed off and released, 30.10 mW |
| 1.2 | 525b3a5 (layout, views), 5852c4d (record) | r14 (`make signoff`), r15 (release) | signed off and released, 29.91 mW |
| 1.3 | 4abcb20 (layout, views), 7d0b4a5 (record) | r16 (`make signoff`), r17 (release) | metal revision 2 on release 1.2's placement, signed off and released, 29.93 mW |
| 2.0 | HEAD | r18 (trial at 1.0 GHz), r19 (first whole sign-off) | under way, not signed off: record, views, clock arrival and spare table open |

To rebuild a release, check out its layout commit into an empty folder with
the full history, link or make an empty `build/`, and run `make signoff`:
19399d8 for 1.0, 238ab63 for 1.1, 525b3a5 for 1.2, and 4abcb20 for 1.2 with
1.3, which builds the metal-only change on release 1.2's final database in
the same run. Each commit signs off against the limits file that it holds
in `signoff/`. Releases 1.2 and 1.3 hold their pins to release 1.1's
floorplan, which they build from commit 238ab63, so a shallow clone will
not do. `views/` holds release 1.3's abstract and timing models.

## Release 1.3

The figures are r16's, at commit 4abcb20 with its record at 7d0b4a5,
judged on release 1.3's layout, with release 1.2's in brackets where they
differ.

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

Open items and known weaknesses of release 1.3 are listed in its README at
commit d62758f and in `runs/r16_release13.rst`. Those that stand for every
release:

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
limits of both grades. The testbench, the bank model and the reference model
are the project's own files.

## Toward release 2.0

The placed trial r18 synthesized and placed HEAD's RTL at 1.0 GHz with scan
and spares and no RTL change for timing, at commit b301bab, and then took
the same database through the tree, routing and the final views
(`runs/r18_trial_1ghz.rst`, with each path class, its cause and the fix
proposed). Run r19, a whole sign-off of that layout from a clean clone of
commit 897cd61 with the hand-off rerun at 7df4006, gave every check that
judges the layout a pass in both configurations; only the record of both
and the released views of the 900 MHz one failed, and they stand in
`signoff/pending` until 2.0's layout is final (`runs/r19_signoff_1ghz.rst`).
HEAD is therefore not signed off.

| Target, 1.0 GHz grade | Limit | Measured (r19) | State |
|---|---|---|---|
| Setup at SS, func | 0 ps slack | +47.2 ps (+51.0 placed with ideal clocks, r18) | met, not signed off |
| Setup at SS, shift | 0 ps slack | +1,569.2 ps | met |
| Hold at SS and FF, func and shift | 0 ps slack | +11.5 ps at FF | met |
| Port budgets: rename 396, load 549, training 495, issue, `rn_ready` and `rst_n` 450, AHB 1,250, `hresetn` 500 ps | met | `sdc` 25 of 25, `slack` 36 of 36 | met |
| Worst path of each class | 0 ps slack | `runs/r18_paths_placed.txt`, `runs/r18_paths_routed.txt`; thinnest port class `ld_cancel`, +64.3 ps routed | met |
| Pins, pin order and outline of release 1.1 | no change | `frozen` 3 of 3; abstract equal to release 1.3's | met |
| Power at the workload (goal of 1.1) | at most 38.0 mW | 33.99 mW (30.97 at 900 MHz) | met, estimate (bank view) |
| Static IR, func, bump model | 2.4% | 1.401% on the worst rail | met, estimate |
| Static IR, shift at 50% toggle (own script) | 2.4% | 0.223% VDD, 0.204% VSS | met, estimate |
| Mean clock arrival (integration) | within 5 ps of release 1.3 | `clk` 274.9/177.9 ps at SS/FF (+10.2/+5.7), `hclk` 159.7/100.0 ps | open |
| Clock skew at port registers, clock slew | 30 ps; 60 ps | 22.0 ps; 40.9 ps | met |
| Group clock trees (own script) | 20 ps, aim 15 ps | means 17.0 ps apart at SS, 12.3 at FF | passes 20 ps, aim open |
| Starting utilization (floorplan check) | 46% +/- 0.5% | 46.01% with spares | met |
| Spare cells (own script) | the specification's tables | 53 clusters against 49, revision 2 with no used spare | open (table) |
| SLVT share (own script) | at most 25% | 18.36% (6.12% in release 1.3) | met |
| DRC, LVS, routing, equivalence, crossings, gate simulation, coverage | no error, bars of the command | pass | met |
| Bench at both core periods | 12 runs | 12 of 12 at 1.111, 1.05 and 1.0 ns | closed |
| Mutants | bars of the command | 29 of 30 and 20 of 20 at both grades; named 6 of 6 | met |
| Scan shift, unknown outputs after reset (own scripts) | 16 chains; none | 16 of 16; none | met |
| Hand-off views read back, models against flat timing (own checks) | every view; 5 ps or 3%, 20 ps or 5% | pass; worst 0.34 ps optimistic, 10.72 ps pessimistic | met |
| Size | about 50,000 cells | 56,919 synthesized, 68,074 placed | `ENTRIES` = 40 |

Open toward 2.0:

* The mean `clk` arrival moved from 264.7 to 274.9 ps at SS and from 172.2
  to 177.9 ps at FF, over the 5 ps that chip integration allows, while
  `hclk`'s stayed within 1 ps. The own check `make check-clock-arrival` now
  holds every clock to release 1.3's figures in the specification. On r19's
  layout it fails: `clk` by +10.2 ps at SS and +5.6 ps at FF, and the scan
  clocks of groups 0 to 2 by 16 to 21 ps at SS and 9 to 14 ps at FF.
* The specification's spare table is release 1.2's (49 clusters), and the
  spare stage gives the new placement 53 for the same 22 um aim. Every
  register is within 21.4 um of a cluster.
* The record of both configurations and the released views wait for 2.0's
  final layout.
* After the tree, every register-to-register class loses 38 to 58 ps to
  skew, up to about 27 ps of it the derate on some 275 ps of insertion. The
  routed worst path also carries three hold buffers (about 108 ps).
* The group means lie 17.0 ps apart at SS, within the spread check's 20 ps
  and over the 15 ps aim.
* The starting utilization, 46.01%, leaves 0.49 points below the floorplan
  check's top in the frozen outline, so RTL changes for speed have little
  room for area.
* The SLVT share rose from 6.12% to 18.36% against the limit of 25%, and the
  functional hold buffers from 2,121 to 2,535.
* One mutant survives both draws: the starved flag held at 1 in the
  starvation counter's gate enable, a weakness of every release, which the
  bench cannot see without reaching inside the design. A pair's priority
  bit in select, which survived the first 1.0 GHz draw, is now caught by a
  sweep of every pair of entries in the starve run.
* The 1.0 GHz figures of bank timing, power and drop rest on the kit's
  typical-only SRAM view and are estimates.

## Building

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks for both
grades, with coverage and mutants once at 900 MHz; the flow through
placement at 1.0 GHz with its checks and the equivalence proof; the
floorplan check; and the early sign-off of the placed design in both
configurations. `GRADE=900mhz` builds the layout at release 1.3's grade
instead. Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis through detailed placement, in `build/flow/`, with the spare cells placed after global placement (`make spares`) |
| `make final` | clock trees, routing, fill, final netlist, DEF and GDS |
| `make signoff` | the whole rebuild, the hand-off views, the sign-off command in both configurations, the project's own checks, the named mutants, the reports and the pictures |
| `make handoff` | GDS, abstract LEF, Liberty for func and shift at SS and FF, SPEF, netlist, scan definition and SDCs in `build/handoff/`, each read back |
| `make handoff-reports` | drop results and maps of both modes, and the models compared with flat timing, after the sign-off command |
| `make release` | the sign-off command at its release bars in both configurations, on the build that `make signoff` left |
| `make frozen-start` | release 1.1's floorplan, built from 238ab63 in `build/frozen/`, to which the sign-off command holds the pins and outline |
| `make views` | copies the abstract and the four models into `views/`, the released views |
| `make checks` | the project's own checks: scan shift, unknown outputs after reset, SLVT share, shift IR, spare cells, mean clock arrivals |
| `make check-spares` | the spare clusters, tie nets, spare flops, revision field and reach of the final layout against the specification's tables |
| `make named-mutants` | the mutants in `tests/cases/mutants/` (CTRL.train_aged_disable, the revision field and two that the draw left out), each of which must fail a bench run at the grade's period; `make named-mutants-negative` also runs an inert one, which must survive |
| `make clock-spread` | the own check of the group trees, gated branches and bank clock pins at SS and FF |
| `make check-clock-arrival` | the mean arrival of every clock at SS and FF, counted as the sign-off command counts it, on the final layout with the hand-off parasitics, within 5 ps of release 1.3's figures in the specification |
| `make check-negative`, `make handoff-negative` | each own check and view check on a bad input, where it must fail |
| `make cell-growth` | cells by stage and kind, and the shift hold buffers against functional setup |
| `make hold-causes` | functional hold buffers by cause: bank inputs, skew between group trees, short paths, and the registers that capture each input interface with their clock arrival against the port reference |
| `make path-summary` | the worst path of each class at SS, on the final netlist with the sign-off parasitics, or with `PATHS_DB=` on a placed database |
| `make gate-activity` | enable duty and change share of every clock gate on the workload, on the RTL |
| `make density-compare` | the flow at two placement densities, compared at global route |
| `make pictures` | the layout, congestion and worst-path pictures in `runs/`; `make placed-pictures` draws the placed database |

A stage is redone only when the content of its inputs or the grade changes.
`build/` may be a link to a cache folder. The period and the port budgets
of each grade stand in `constraints/grade.tcl`, and the bench takes the core
period from the design list of its configuration (`design.json` at 900 MHz,
`design_1ghz.json` at 1.0 GHz).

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
| `constraints/` | SDC of the `func` and `shift` modes and of the flow, and the speed grades |
| `flow/`, `tools/`, `scripts/` | flow stages, tool-specific scripts, own checks |
| `signoff/` | sign-off configurations of both grades, the specification's limits, open items |
| `doc/` | specification, interface reference, design review, integration notes |
| `runs/` | run log, run records, the sign-off figures and the pictures |
| `tests/` | harnesses and bad inputs of the own checks, and the named mutants |
| `views/` | released abstract and timing models of release 1.3, generated by `make views` |
