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

**Release 2.0 is the current release**, a 1.0 GHz speed grade of release
1.3's function in new base layers, signed off at 1.0 GHz and at 900 MHz on
the same layout: SIGNOFF PASS at the release bars in both configurations
(r22). Its outline, pins and abstract are release 1.3's, byte for
byte, so chip integration can take it as a drop-in, and every clock's mean
arrival lies within 5 ps of release 1.3's. No RTL changed for timing. Two
sign-off configurations judge the layout: `signoff/galatia_iq_1ghz.toml`
against the 1.0 GHz grade's limits and `signoff/galatia_iq.toml` against the
900 MHz grade's.

| Release | Commit | Runs | State |
|---|---|---|---|
| 1.0 | 19399d8 | r06 (`make signoff`), r07 (release) | signed off and released, 43.53 mW |
| 1.1 | 238ab63 (layout, views), 6ce0d94 (record) | r12 (`make signoff`), r13 (release) | signed off and released, 30.10 mW |
| 1.2 | 525b3a5 (layout, views), 5852c4d (record) | r14 (`make signoff`), r15 (release) | signed off and released, 29.91 mW |
| 1.3 | 4abcb20 (layout, views), 7d0b4a5 (record) | r16 (`make signoff`), r17 (release) | metal revision 2 on release 1.2's placement, signed off and released, 29.93 mW |
| 2.0 | 755f7bb (layout, views), 5bcca75 (record) | r20 (closure), r21 (`make signoff`), r22 (release) | 1.0 GHz grade, 900 MHz met on the same layout; signed off and released, SIGNOFF PASS in both configurations (r22), 33.81 mW at 1.0 GHz |

To rebuild a release, check out its layout commit into an empty folder with
the full history, link or make an empty `build/`, and run `make signoff`:
19399d8 for 1.0, 238ab63 for 1.1, 525b3a5 for 1.2, 4abcb20 for 1.2 with
1.3, which builds the metal-only change on release 1.2's final database in
the same run, and 755f7bb for 2.0. Each commit signs off against the limits
files that it holds in `signoff/`, and `make release` at the record commit
gives the release run. Releases 1.2 to 2.0 hold their pins to release 1.1's
floorplan, which they build from commit 238ab63, so a shallow clone will
not do. `views/` holds release 2.0's abstract and timing models.

## Release 2.0

The figures are r21's, the whole sign-off of commit 755f7bb from a clean
clone, with the closure's own figures from r20 (`runs/r20_closure_1ghz.rst`,
`runs/r21_release20.rst`). Release 1.3's are in brackets where they
differ.

| Target | Limit | Measured, 1.0 GHz | Measured, 900 MHz (same layout) | State |
|---|---|---|---|---|
| Setup at SS, func | 0 ps slack | +70.2 ps, an issue output (r19: +47.2) | +122.2 ps (+17.7) | closed, no path exception |
| Setup at SS, shift (100 MHz) | 0 ps slack | +1,524.0 ps | same | closed |
| Hold at SS and FF, func and shift | 0 ps slack | +12.1 ps at FF | same | closed |
| Port budgets | rename 396, load 549, training 495, issue, `rn_ready` and `rst_n` 450, AHB 1,250, `hresetn` 500 ps (900 MHz: 440, 610, 550, 500) | met (`slack`, `sdc`) | met | closed |
| Mean clock arrival (own script) | within 5 ps of release 1.3's, every clock at SS and FF | `clk` 264.3/170.9 ps (-0.38/-1.40), farthest `scan_clk0` +3.64 ps at SS | same | closed |
| Clock skew at port registers | 5% or 30 ps | 17.1 ps | same | closed |
| Clock slew | 60 ps at TT (`clocks`), Liberty at each corner (`electrical`) | 31.1 ps; `electrical` passes | same | closed |
| Group clock trees (own script) | 20 ps, aim 15 ps | means 10.6 ps apart at SS, 3.9 at FF; gated branches within 5.2 ps; bank pins up to -18.6 ps | same | closed; bank pins over the 15 ps aim |
| Power at the workload (goal of 1.1) | at most 38.0 mW | 33.81 mW (r19: 33.99) | 30.80 mW (29.93) | closed, estimate (bank view) |
| Static IR, func, bump model | 2.4% at the workload's power | 1.407% on the worst rail | 1.284% | closed, estimate |
| Static IR, shift at 50% toggle (own script) | 2.4% | 0.218% VDD, 0.199% VSS | same | closed, estimate |
| SLVT share (own script) | at most 25% | 11.27% (r19: 18.36%, 1.3: 6.12%) | same | closed |
| Functional hold buffers (`make hold-causes`) | none set | 2,041 (r19: 2,535) | same | reported |
| Pins, pin order and outline of release 1.1 | no change | `frozen` passes; abstract equal to release 1.3's | same | closed |
| Spare cells (own script) | the specification's tables | 53 clusters of 19 cells, revision 2, no spare used, every register within 21.5 um | same | closed |
| Starting utilization (floorplan check) | 46% +/- 0.5% | 46.01% with spares | same | closed |
| DRC, LVS, routing, equivalence, crossings, gate simulation, coverage | no error, bars of the command | pass | pass | closed |
| Bench and throughput | 4.0 dispatch, 6.0 issue a cycle | 4.000 and 6.000, 12 of 12 runs | same | closed |
| Mutants | bars of the command | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | closed by the bars; one survivor (weakness) |
| Named mutants and the directed hash test (own checks) | every named mutant fails a run, the inert one survives | 7 of 7, `make named-mutants-negative` at 1.0 ns on the commit that added the hash test (not part of r21) | 7 of 7 at 1.111 ns, same commit | closed |
| Scan shift, unknown outputs after reset (own scripts) | 16 chains; none | 16 of 16; none | same | closed |
| Hand-off views read back, models against flat timing (own checks) | every view; 5 ps or 3%, 20 ps or 5% | pass; worst 0.4 ps optimistic, 17.2 ps pessimistic | - | closed |
| Size | about 50,000 cells | 56,919 synthesized, 67,338 placed | same | `ENTRIES` = 40 |
| Outline (locked goal) | at most 31,471 um2 | 31,471 um2, die 217.458 x 144.720 um | same | closed |

Open, and known weaknesses:

* `scan_clk0` keeps only 1.36 ps inside the arrival check's 5 ps at SS. Its
  group tree decides it, and the trim stage can only add delay. The trim
  stage measures on the layout tool's own extraction, which read the
  arrivals up to 1.2 ps off the sign-off extraction's, so it aims less
  exactly than the check judges.
* The bank clock pins lead the ungated group 0 flops by up to 18.6 ps at
  SS, inside the 20 ps bar and over the 15 ps aim.
* The register-to-register classes lose 40 to 52 ps to skew, nearly all of
  it the 5% derate on each side of about 285 ps of insertion.
* Threshold recovery keeps 100 ps of setup slack so that a one-level spare
  fix still fits, which leaves 11.27% SLVT. A 40 ps margin gave 4.27%.
* One mutant survives both draws: the starved flag held at 1 in the
  starvation counter's gate enable, which the bench cannot see without
  reaching inside the design.
* The bench presents no two PCs that share an entry and a tag, so a hash
  that is wrong alike at training and lookup passes it, and the lock holds
  the bench as it is. The directed test of the hash stands beside it and runs
  with the named mutants, not in the sign-off command's bench or mutant
  checks. It does not probe the zero tag that the walker writes, so a field
  inverted or XORed with a constant is not seen.
* The sustained workload uses 35% dependent micro-ops. At 45%, and at seed
  29, the 40-entry window fills and dispatch is 3.998 a cycle. The issue
  figure counts only the cycles in which all six ports have a ready
  micro-op, 112 of the 2,400 steady cycles.
* `ENTRIES` is 40 (five select groups), inside the accepted 40 to 64. The
  requirements plan 48 entries in six groups, which gave 69,147 synthesized
  cells against about 50,000 wanted (r01).
* Bank timing, bank power and the drop that rests on them come from the
  kit's typical-only SRAM view and are estimates. The kit has no SRAM layout,
  so the chip must merge `fakeram_256x64` into the GDS.
* DRC ran on 66 of the die's 330 windows. The kit has no antenna rules and
  no LVS deck. No scan test patterns were generated.
* The bench falls back to 1.111 ns when it gets no `+period_ns`, which the
  sign-off command always gives.

The outline is frozen: die 217.458 x 144.720 um (31,470 um2), core 213.138 x
140.400 um. The sign-off command's `lock` check holds the specification's
limits of both grades, the testbench, the bank model and the reference
model. Release 1.3's figures and open items are in its README at commit
d62758f and in `runs/r16_release13.rst`.

## Building

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks for both
grades, with coverage and mutants once at 900 MHz; the directed test of the
predictor hash and the named mutants at 1.0 GHz; the flow through
placement at 1.0 GHz with its checks and the equivalence proof; the
floorplan check; and the early sign-off of the placed design in both
configurations. `GRADE=900mhz` builds the layout at release 1.3's grade
instead. Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis through detailed placement, in `build/flow/`, with the spare cells placed after global placement (`make spares`) |
| `make final` | clock trees, routing, threshold recovery, the clock arrival trim, final netlist, DEF and GDS |
| `make signoff` | the whole rebuild, the hand-off views, the sign-off command in both configurations, the project's own checks, the named mutants, the reports and the pictures |
| `make handoff` | GDS, abstract LEF, Liberty for func and shift at SS and FF, SPEF, netlist, scan definition and SDCs in `build/handoff/`, each read back |
| `make handoff-reports` | drop results and maps of both modes, and the models compared with flat timing, after the sign-off command |
| `make release` | the sign-off command at its release bars in both configurations, on the build that `make signoff` left |
| `make frozen-start` | release 1.1's floorplan, built from 238ab63 in `build/frozen/`, to which the sign-off command holds the pins and outline |
| `make views` | copies the abstract and the four models into `views/`, the released views |
| `make checks` | the project's own checks: scan shift, unknown outputs after reset, SLVT share, shift IR, spare cells, mean clock arrivals |
| `make check-spares` | the spare clusters, tie nets, spare flops, revision field and reach of the final layout against the specification's tables |
| `make named-mutants` | the directed test of the predictor hash (`tests/predictor_hash_tb.sv`) and the mutants in `tests/cases/mutants/` (CTRL.train_aged_disable, the revision field, two that the draw left out and the hash), each of which must fail a bench run or the directed test at the grade's period; `make named-mutants-negative` also runs an inert one, which must survive |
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
| `tests/` | harnesses and bad inputs of the own checks, the directed test of the predictor hash, and the named mutants |
| `views/` | released abstract and timing models of release 2.0, generated by `make views` |
