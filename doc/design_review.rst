Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it and got only the requirements and the plan. Each row is a fault that they
showed with a failing case, the change made to the specification, and the
test or run that covers it. The bench runs are named by their plusargs
(``test=window`` and so on), and runs by their record in the run log.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - Dispatch wakeup window one cycle short. A latency-1 producer granted
       in c-2 fires in c-1 and is released in c, so its consumer presented
       in c gets neither a matrix bit nor a ready bit and never issues.
     - high
     - D1 covers the wakeups of c-1, c and c+1. A producer that fires in D1
       sets the source ready. Entries are held two cycles after firing so
       that D1 finds them by their stored tag.
     - ``test=window``
   * - A stalled lookahead group held back dispatch. A group with a taken
       branch conflicts for three of eight banks, so dispatch fell to about
       2.9 a cycle.
     - high
     - The lookahead port never stalls. The lower slot wins a bank, and the
       loser gets the normal class and is counted.
     - ``test=workload`` (taken branches sharing banks, 4.0 a cycle)
   * - Static IR over the limit at the macro band: the eight banks put
       20 mW into a band of about 199 x 42 um, 2.4 W/mm2, against about
       1.4 W/mm2 that one source point a bump can hold at 2.4%.
     - high
     - Bumps modelled as points on the M9 straps under a pad no wider than
       20 um, a denser grid over the macros, and a drop estimate at the
       floorplan.
     - floorplan drop estimate in the run log; sign-off ``ir``
   * - Class lost when L4 and D1 of the same group meet: D1 reads the table
       before L4 writes it, and L4 finds no entry yet.
     - medium
     - L4 forwards its class into a group in D1 with the same sequence
       number.
     - ``test=predictor`` (lead sweep from 0 to 8 groups)
   * - Training starved by lookups: a four-instruction loop looks up banks
       0 to 3 every cycle and its updates never get a free bank cycle.
     - medium
     - Updates merge by row, unchanged rows are not written, an update that
       has waited 16 cycles takes its bank ahead of a lookup, and drops are
       counted.
     - ``test=training`` (tight loop becomes critical; drop rate at full
       rate)
   * - Bank power counted twice: the limits added 2.5 mW to each bank on top
       of its Liberty view, which already gives 2.55 mW.
     - medium
     - The added macro power is removed. Bank clocks stay ungated so that the
       Liberty figure stands.
     - macro power in the sign-off power report: 20.6 mW for the eight
       banks in run r06
   * - Scan clock edges coincided: with 50% duty each falling edge landed on
       another group's rising edge.
     - medium
     - Each scan clock is high for 3.75 ns, so the eight edges of a shift
       cycle are 1.25 ns apart.
     - shift constraints; scan shift simulation on the final netlist (r06)
   * - Reset of one domain during a register transfer: ``hresetn`` after the
       request rose cleared address and data while the core used them, and
       ``rst_n`` could clear the acknowledge so that the fabric returned
       cleared data with OKAY.
     - medium
     - No reset changes the held address, data or response. The core side of
       the handshake is not reset, answers ERROR while its domain is in
       reset, and its acknowledge carries that status.
     - ``test=resets`` (each reset in each cycle of a read and a write)
   * - Shift hold behind clock gates never repaired, because with
       ``scan_en`` held at 1 the timer passes no edge through a gate whose
       test enable is 1.
     - medium
     - The flow's constraints leave ``scan_en`` free with the functional and
       scan clocks exclusive behind the multiplexers. Only the sign-off modes
       hold ``scan_en``.
     - shift hold at the fast corner in sign-off: worst hold +11.7 ps in
       r06
   * - The cell ceiling of 100,000 with the size check's ratio of 1.5 lets
       synthesis reach 150,000 cells.
     - low
     - Not taken. The ceiling is twice the plan because settings alone move
       the count by half. ``ENTRIES`` is set from the first synthesis to come
       nearest 50,000 cells.
     - first synthesis count in the run log

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - A wakeup pending at a flush fires into the entry's next occupant. A
       latency-3 producer in entry 5 granted in cycle 10 fires in 13. With a
       flush in 10, a new producer takes entry 5 in 12, its consumer gets bit
       5, and the old pulse wakes the consumer before its producer issues.
     - high
     - A flush clears the grant registers, the column delay registers and
       the load wakeup history as well as the entries. The load unit
       broadcasts no return of a discarded load after the flush.
     - ``test=flush`` (flush at each delay stage with immediate entry and
       tag reuse)
   * - The 3-bit sequence number lets a new lookup overwrite the class of an
       older entry still waiting: group 8 carries number 0 again, and its L4
       matched group 0's entries.
     - high
     - Each entry has a class pending bit, set at dispatch only when its
       class is not yet known and cleared by the first L4 write. L4 writes
       only pending entries.
     - ``test=starve`` (entries that outlive eight groups)
   * - Rename cannot gate ``rn_valid`` with ``rn_ready`` of the same cycle
       within the port budgets (``rn_ready`` may leave at 576 ps, ``rn_valid``
       must arrive by 440 ps), and a testbench that never drives
       ``rn_valid`` with ``rn_ready`` low lets RTL that accepts on
       ``rn_valid`` alone pass.
     - high
     - A transfer is ``rn_valid`` with ``rn_ready`` high at the edge, and
       rename holds the group otherwise. ``rn_ready`` is a register, computed
       a cycle ahead by a formula that guarantees room.
     - every run drives held groups while ``rn_ready`` is low
   * - ``scan_en`` switches the clock multiplexers with no rule that the
       functional clocks are stopped, so a multiplexer can give a short
       pulse and flops see ``scan_en`` change at different times.
     - medium
     - The tester holds ``clk`` and ``hclk`` low from 20 ns before until
       20 ns after each ``scan_en`` change, and pulses capture only with
       ``scan_en`` steady.
     - shift, capture and shift simulation on the final netlist (r06)
   * - The IR model had twice the bumps of a 50 um array, at positions that
       the block chose.
     - medium
     - One 50 um array with VDD and VSS alternating, analysed at the worst
       offset of the array over the block in both modes.
     - floorplan drop estimate over offsets; sign-off ``ir`` (1.92% in
       r06); shift IR (0.23% in r06)

Review of the specification
---------------------------

The specification that replaced the plan was reviewed the same way, by a
reader who got only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - A group held while ``rn_ready`` is low misses its producer's wakeup.
       A latency-1 producer granted in 10 fires in 11 and is free from 14. A
       consumer first presented in 12 with R = 0 and transferred in 13 finds
       nothing in its D1 window (cycle 14) and waits for a load forever.
     - high
     - *R* counts from the cycle of the transfer, and rename keeps updating
       the ready bits of a held group.
     - every run holds groups while ``rn_ready`` is low
   * - Scan groups by unit are about 1,700, 2,950, 2,350 and 1,850 flops, so
       four chains a group cannot be within 2%.
     - high
     - The layout scripts move flops between neighbouring groups to within
       5%, and the 16 chains are cut at equal lengths across the group order
       with lockup latches where they cross.
     - floorplan and scan check in CI; scan shift simulation (r06)
   * - Unnumbered sequence: lookahead groups 0, 2, 4, 6, 0 meet the
       eight-outstanding rule, and an L4 and an L0 of number 0 fall in one
       cycle.
     - medium
     - Both ports number groups consecutively modulo 8.
     - testbench assertion in every run
   * - After a flush or a reset, lookahead groups without a dispatch stay
       outstanding, and a dispatch without a new lookahead stays pending
       until an unrelated L4 of the same number writes it.
     - medium
     - A flush or a core reset ends every outstanding lookahead group, and
       rename presents a new lookahead group for every later dispatch group.
     - ``test=flush``, ``test=resets``
   * - The scan clocks together are always high somewhere in a 10 ns period,
       so ``scan_en`` changing with only ``clk`` and ``hclk`` stopped gives an
       out-of-order edge.
     - medium
     - All six clocks are held low from 20 ns before to 20 ns after each
       ``scan_en`` change.
     - shift, capture and shift simulation on the final netlist (r06)
   * - The issue-output budget ignored clock-to-output and derate.
     - medium
     - Budgets count from the mean arrival. About 450 ps remain for a
       two-level multiplexer placed toward the east edge.
     - sign-off ``slack`` on ``iss_*``
   * - The loop budget has no allowance for skew between the four group
       trees.
     - medium
     - The group trees are balanced at their roots to within 20 ps at both
       corners.
     - the clock script's spread report (12.3 ps at SS and 2.2 ps at FF in
       r06)
   * - M9 straps farther apart than a pad leave a bump with no strap of its
       rail at some offsets.
     - medium
     - The M9 straps of each rail repeat at most every 16 um.
     - floorplan check; drop estimate over offsets
   * - The SRAM view is typical-only and flat, which the plan did not say.
     - low
     - Stated, with the 10% derate. Figures on bank paths are estimates.
     - the README's table marks them
   * - The macro pins are on a 42 um side, not a short side, and the row
       width was not derived.
     - low
     - Corrected, with the channel width (about 10 um) and the row width.
     - floorplan check of macro orientation
   * - The loop budget of about 920 ps left out clock-to-output and setup.
     - low
     - Corrected to about 890 ps.
     - placed timing in the run log
   * - Power vias from M6 to M8 would land in the reserved M7 bands.
     - low
     - The via stacks stand only outside the bands.
     - floorplan check of the M7 reservation

The reader also listed points that two engineers could build differently.
Each was settled in the specification: outputs gated by the registered reset
in every reset cycle, lookahead groups dropped by a flush, conflicts counted
in L1, walker drops counted and disabled training not, FLUSH_COUNT in the
cycle after the flush, grants of the flush cycle made normally, no chain from
group 3 to group 0, hold budgets of 0, a read returning the value at the start
of the access cycle, an abandoned transfer at ``hresetn``, ``rn_port`` of 0 to
5 only, and the group of the flops that reach the SRAM pins.

Reading of the signed-off layout
--------------------------------

After run r05 the landed design was read again, with the same aim of showing
each fault with a case. None of these changed the architecture.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - The shift constraints relaxed every path between groups into
       functional inputs to 10 ns and cut its hold check, 22,224 excepted
       endpoints in r05, although the staggered edges leave 2.5 ns or more
       for each.
     - medium
     - The relaxation is removed. The one path that then failed, ``rst_n``
       into the predictor's reset register in group 0, now counts from
       ``scan_clk1``.
     - sign-off ``slack`` in shift and ``exceptions`` (710 excepted
       endpoints in r06, all functional)
   * - The layout picture showed the supply grid and little else.
     - low
     - The pictures draw cells by unit, the macros' pin edges, pins by side,
       the M7 bands, the global-route congestion and the worst path.
     - ``make pictures`` in r06
   * - Cells grew 18% from synthesis to placement without a breakdown, and
       no figure showed that shift hold repair spares functional setup.
     - low
     - ``make cell-growth`` sorts every added cell by kind and times the
       functional setup through each shift hold buffer and its parent net.
     - r06 record: +25.8 ps through the worst parent, the block's own worst
   * - The Makefile named a tool in a build folder.
     - low
     - Renamed after the step.
     - no tool name outside ``tools/``
   * - The whole sign-off had never run with the locked limits beside it.
     - low
     - r06 ran from a clean checkout with them.
     - ``lock`` and ``goals`` pass in r06

Review of the clock gating plan
-------------------------------

Release 1.1 gates the clocks of registers that hold their value for most
cycles, and of the predictor banks (see *Clock gating* in the specification).
The clock gating section was reviewed the same way, by two readers who got
only the requirements and that section, one working function, reset and scan,
the other timing, clock trees and power. The first nine rows are the cases
that the work began from. Runs r09 and r10 are the sign-off and release runs of
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - Dependence rows gated on dispatch alone. Entries 5 and 6 wait on
       entry 2, which fires while 6 loses select. Bit 2 of row 6 never
       clears, so 6 never requests again.
     - serious
     - A row's gate also opens when a set bit of the row has its column
       firing, ``write_enable[r] | |(row & fire)``.
     - ``test=chains``, ``test=window``, ``test=random``, gate-level runs of
       every test in r09
   * - Age rows gated on dispatch into their own entry. Bit (3,7) lives in
       row 3 but is set when entry 7 is written, so with row 3 closed, 7
       wins over the older 3.
     - serious
     - The age matrix is not gated. A row gate would open on any write at
       or above its row, which the workload measures at 60% of the flop
       cycles, for about 0.3 mW.
     - ``make gate-activity``, ``test=starvation``, ``test=random``
   * - Clears other than dispatch and reset lost behind a gate opened only
       on its load, such as the predictor's L0 clear of the result table
       and flush.
     - serious
     - Each gate's enable lists every condition that changes its flops.
       The result table, valid bits and fire delay registers, which flush
       and L0 clear, are not gated.
     - ``test=flush``, ``test=predictor``, ``test=resets``, the unknown
       output check after reset
   * - ``ld_cancel`` at a gate enable: 610 ps of input delay and 400 ps of
       logic against the period less uncertainty, gate setup and the gate's
       earlier clock.
     - serious
     - No load-port signal reaches an enable. The ready bits are not gated.
       The only port-fed enable is the fabric request gate's.
     - clock gating checks in sign-off timing at SS (r09)
   * - Gate delay in the wakeup-select loop hidden by group means. A gate
       near its loads adds 35 to 75 ps to gated entry and dependence flops
       while the grant registers stay ungated.
     - serious
     - Gated branches are balanced against the ungated flops of their group,
       and the spread check judges the gated mean, every gate's own flops
       and every bank pin against the group's ungated mean.
     - ``make clock-spread`` at SS and FF, worst loop path in r09
   * - Group balance against port-tied flops. Group 1 holds 1,831 flops
       that must keep their group, and one gate per entry would pin 400
       free flops there, 27% above the other groups.
     - serious
     - Each entry has one gate for the fields that reach the issue outputs
       and one for the free fields. A free gate moves with all its flops.
     - group sizes of the scan stitching in r09 (1,761, 1,831, 1,761,
       1,761), chain lengths
   * - Bank gate in series with the bank's clock buffer would add 18 to
       45 ps to the bank clock, and with it about 1,000 hold buffers on the
       bank inputs.
     - minor
     - The gate takes the buffer's place at the same level of the group 0
       tree.
     - hold buffers by cause before and after (``make hold-causes``)
   * - A fabric gate on a group tree would clock the handshake registers
       from ``clk``.
     - minor
     - The fabric gates hang on the ``hclk`` tree and never move.
     - ``crossings`` in r09, ``test=registers``
   * - The target. Flop gating alone was estimated at 2.9 to 4 mW, and the
       banks' clock energy decides the rest at a duty not yet measured.
     - budget
     - Enable duty and change share of every candidate measured on the
       release 1.0 workload before the RTL change. The target, 38.0 mW, is
       a goal of the sign-off configuration. Bank figures are estimates.
     - ``make gate-activity``, ``power`` and ``goals`` in r09
   * - A reset of one domain alone reloads the handshake registers. With
       every gate open in reset and the load multiplexers gone, a fabric
       reset during a write to THRESH loads the next bus address (CTRL) and
       data, and the core writes them.
     - serious
     - Only gates whose flops have a synchronous reset open in reset. The
       fabric request and register response gates stay closed, and their
       flops keep their value.
     - ``test=resets`` (each reset alone in each cycle of a read and of a
       write)
   * - The fabric gates were given a group called "fabric", and no group
       held the ``hclk`` flops in shift.
     - minor
     - The ``hclk`` tree carries ``scan_clk3`` in shift, so the fabric gates
       and flops are in group 3 and are never moved.
     - scan stitching in r09, the scan shift check
   * - The response gate's duty (0.003) is below the reset-only duty of the
       configuration gate (0.007).
     - budget
     - No fault in the figure: after the previous row the response gate has
       no reset term. The total was corrected to 32.4 mW.
     - ``make gate-activity``
   * - The bank gate does not keep the bank clock arrival. An ``ICGx4``
       arrives 6.8 ps later at FF than the ``BUFx6f`` it replaces, and gives
       80 ps of slew at SS against the 60 ps limit.
     - serious
     - The bank gate is an ``ICGx6p67DC``, 5.7 ps earlier at SS and 3.6 ps
       at FF, with a 49 ps slew.
     - bank pin rows of ``make clock-spread``, ``clocks`` in r09
   * - The bank chip enable loses 50 to 60 ps, because it now meets the
       gate's setup at the gate's earlier clock pin, and the kit's gate
       setup is 43 to 77 ps, not 30.
     - budget
     - The specification budgets the bank enable against its release 1.0
       slack and uses the kit's setup in every enable budget.
     - clock gating checks in sign-off timing at SS (r09)
   * - The spread check averages one late branch away: one of 20 row gates
       30 ps late moves the gated mean by 1.5 ps.
     - serious
     - The check also judges each gate's own flops and each bank pin
       against the group's ungated mean.
     - ``make clock-spread``, seen to fail on a bad input
   * - The 20 ps bar at FF allows more skew than the 11.7 ps hold margin of
       release 1.0.
     - serious
     - Not taken as a tighter bar. The bar is a check of the tree builder.
       Hold is judged path by path, with extracted clock arrivals, by the
       sign-off timing at SS and FF in both modes.
     - hold in ``slack`` (r09)
   * - The bank saving exists only in the power model, since the bank view
       charges its clock energy whatever the chip enable.
     - budget
     - Stated wherever the figure appears. The flops alone would leave
       39.1 mW, above the target.
     - ``power`` in r09
   * - The IR floor of the banks holds only through input-pin energy: a
       bank read every cycle gives 2.468 mW.
     - minor
     - Not taken. The reading left out the view's 0.13 mW of leakage. At an
       access share *a* the view gives 2.42 *a* + 0.13 mW, at least
       2.5 *a* for every share.
     - ``ir`` in r09
   * - The dependence row enable adds one gate input per row, about 20 fF,
       to each fire column of the loop.
     - minor
     - No change. The loop's worst path is given before and after.
     - setup in ``slack`` (r09)
   * - The age matrix saving was overstated (0.4 mW).
     - minor
     - Corrected to 0.3 mW. The decision stands.
     - ``make gate-activity``

Review of the bank clock hookup
-------------------------------

In r09 the clock pins of banks 6 and 7 came out 29.9 ps after the ungated
group 0 flops at SS, because their gates hung on a net 63 um away. The
revised hookup (specification, *Clock gating*, the paragraphs on the bank
gates) feeds each bank gate from a buffer of its own on a group 0 leaf net,
chosen by timing, and aims the bank clock 8 ps ahead of the flops. One reader
who got only the requirements and that plan worked its cases. Run r12 is the
sign-off run that followed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - No leaf can reach the target. The bank sees the leaf's arrival plus a
       buffer, up to 110 um of wire and the gate, about 55 ps after the flops
       on that leaf, so every bank lands near +40 ps.
     - serious
     - Not taken. The leaves tried include those that feed clock gates, which
       the tree builder starts ahead of the flops by about a gate and its
       subtree. From those the bank clock pins came out 9.2 ps early to
       0.2 ps late against the ungated group 0 flops on the routed layout.
       Where the best leaf misses the target, the bank lands late and the
       spread check fails.
     - ``make clock-spread`` in r12, and the clock tree stage's report of
       each bank against its target
   * - The lead is measured against all ungated group 0 flops, not those
       that launch into the bank, and a far leaf loses the common part of
       the clock paths (about 10 ps of hold at FF).
     - minor
     - Not changed. The saving is judged by the hold buffers on the bank
       inputs after routing, not by the lead.
     - bank input hold buffers in ``make hold-causes`` (r12)
   * - The target is set at SS, but hold is decided at FF, where the cell
       delays that the lead rests on shrink.
     - minor
     - Not changed. The bank pins lay 0.4 to 6.8 ps ahead of the mean at FF
       on the same layout, so the saving at FF is smaller. The spread check
       judges both corners.
     - ``make clock-spread`` at FF (r12)
   * - The plan put the gate's clock pin one buffer after the leaf, but the
       gate stands at the bank, after the buffer and the long wire.
     - minor
     - Corrected: the gate's clock pin sees the clock one gate delay before
       the bank clock pin, and its enable is timed there.
     - clock gate enables in ``make path-summary`` (r12)
   * - Setup into the banks: banks 6 and 7 move from +30 to -8 ps, 38 ps
       off the 147 ps of r09.
     - none
     - Checked, no fault: more than 100 ps remain.
     - paths into a bank in ``make path-summary`` (r12)

Review of the spare cell plan
-----------------------------

Release 1.2 adds spare gates, spare flops and a metal revision field
(specification, *Spare cells*) to a new layout, for a later change made in
the metal layers alone. The first seven cases below were found by reading
the plan against release 1.1's scripts and run records. One reader who got
only the requirements and that section then worked fix cases through it, and
gave the last six. Run r14 is the sign-off run that followed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - A spare flop with a tied clock stops scan stitching, the clock spread
       check, the floorplan check's group counts, shift IR and cell growth,
       and can later be clocked only by loading a balanced leaf.
     - serious
     - Spare flops are scan flops on an ungated clk net of their unit's
       group, joined before the tree and stitched by location. Only D is
       tied. Cell growth counts spares as a class of their own, and the
       other scripts count spare flops as the group flops they are.
     - ``make check-spares``, ``make clock-spread``, ``make checks`` and
       ``make cell-growth`` in r14
   * - The margin of a gated branch must survive the metal-only change's
       rerouting, in which new signal nets run beside the leaves, not only
       1.2's own routing.
     - serious
     - 1.2 aims every gated branch, bank clock pin and group mean gap within
       15 ps at SS and FF on the routed layout. The metal-only change holds
       every clock net's wiring as special wires and runs the spread check
       again.
     - ``make clock-spread`` at SS and FF in r14
   * - The port-path hold class was judged on the 19.4 ps port skew, a
       slow-corner figure over input and output registers, while the buffers
       serve ungated input registers at FF against the register that the
       budgets count from, which moves with the gated branches.
     - medium
     - ``make hold-causes`` now gives each input interface's capture
       registers at FF against that reference register, with its early and
       late arrival. The gap is the reference's own early-to-late spread
       (28.9 ps for clk in r12), not distance.
     - the interface section of ``make hold-causes`` in r12 and r14
   * - A tree change moves the insertion delay that integration balances
       to, so every input with zero minimum delay needs more hold at the top.
     - medium
     - The mean clk and hclk arrivals are held within 5 ps of 1.1's at SS
       and FF, or the new figures lead the integration notes' changes.
     - the insertion delays in the r14 run record
   * - The ID constant is checked by the testbench and the model, so any
       other value in 1.2 fails the bench, the gate simulation and the
       mutants' baseline.
     - medium
     - The revision field is ID[3:0] and reads 1 in 1.2. A metal-only
       change updates RTL, testbench and model together in its patch.
     - the registers run of the bench in r14
   * - The kit has no MUX2, and its fractional-drive gates and HB delay
       cells are barred.
     - medium
     - A multiplexer is an AO22 or an AOI22 with an inverter, a delay is a
       buffer, and every spare gate is of x1 drive or more.
     - the cluster table, held by ``make check-spares``
   * - The bench holds the twelve runs that the sign-off command allows and
       may not reach inside the design, and ``starved[18]`` held at 1 in the
       starvation gate's enable changes no output.
     - medium
     - The tag survivor ``g_slot[5].tag_q[8]`` is caught by a case inside
       the training run. The gate-enable survivor stays listed with its
       reason.
     - the mutants check in r14
   * - A new control bit loaded from the fabric side and used in issue logic
       crosses clocks, and a metal-only change cannot move a spare flop to
       another clock.
     - serious
     - Partly taken. The registers are in the core domain, and a new bit is
       loaded from the held write data after the synchronized request, as
       the existing control bits are. Spare flops are now all on clk, never
       on the fabric clock, and a fix inside the fabric domain is listed as
       not served.
     - ``make check-spares`` (every spare flop on a clk group tree)
   * - The control bit's flop has no reset, so it stays unknown until the
       first write and its unknown reaches an issue output.
     - serious
     - Taken. The cone gains the reset term (``rst_q`` AND the write
       multiplexer), six gates in all, with the bit's reset value the one
       that keeps today's behaviour.
     - the cone table; the metal-only change's bench and unknown-output
       check
   * - The 75 ps cost counts one gate, but several fixes put two or three
       gates in series (an AOI22 and an inverter on the wakeup-select loop
       costs about 95 ps and leaves 61 ps of its 156 ps).
     - medium
     - Taken. The cost is given as 55 ps for the two nets plus 20 ps for
       each gate level, with the slack that each served path set keeps.
       The reach stays 25 um, since every served path keeps at least 40 ps.
     - the fix cost in the specification; sign-off timing of the
       metal-only change
   * - The counter 7 cone assumes an adder input for a two-bit increment,
       but synthesis may have built a plain incrementer for a one-bit event.
     - medium
     - Taken. The cones are counts from the RTL, and the metal-only change
       derives its patch from the synthesized netlist and proves it with the
       equivalence check. Counter 7's fix is given with its carry rewrite.
     - the equivalence check of the metal-only change
   * - Releases 1.1 and 1.2 read the same ID, though 1.2 is a new placement.
     - medium
     - Not taken. The testbench and the reference model check 0x47510001,
       and the field counts metal revisions of one base. The release notes
       and the integration notes tell the two bases apart.
     - the registers run of the bench
   * - The 24.9 um farthest distance was measured at global placement, with
       0.1 um of margin, before legalization and repair move the registers.
     - minor
     - Taken. Clusters are placed for 22 um at global placement, and the
       spare check judges 25 um on the final layout.
     - ``make check-spares`` in r14

Review of the metal-only change of release 1.3
----------------------------------------------

Release 1.3 adds CTRL.train_aged_disable in the metal layers alone
(specification, *Metal-only change of release 1.3*). The four cases below
were found by reading the change's plan against release 1.2's design, its
spare check and its sign-off records.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - A new bit that resets to 1 changes the behaviour for software
       written for release 1.2. Its training run writes CTRL = 0x0000000F,
       which would clear a reset-1 enable in bit 4 and turn the aged
       priority off, so its check that an aged update took a bank fails, as
       would release 1.2's firmware.
     - serious
     - Taken. The bit is a disable that resets to 0, so a write of
       0x0000000F keeps release 1.2's behaviour.
     - the change's bench, which keeps every run, case and assertion of
       release 1.2's bench and changes only its ID value and CTRL read-back
       mask, on the patched RTL (``bench``) and on the change's final
       netlist (``gatesim``) in the change's sign-off (r16)
   * - One spare check cannot pass on both layouts from one specification.
       It reads the revision value and the spare tables from the
       specification's text, so release 1.2's layout fails with the value
       of 1.3, and the change's layout fails on its used spares and its
       moved revision bits.
     - medium
     - Taken. make gives the check the expected revision and the list of
       used spares, and without them it judges exactly as in release 1.2.
     - ``make check-spares`` on both layouts in ``make signoff``, and the
       ``spare_loaded`` fault on an unused spare of the change's layout
   * - A bound on rerouted nets that counts only the functional nets fails
       a correct change. Every spare pin that the patch takes moves off its
       cluster's tie net, so each cluster used changes one or both of its
       tie nets, at least 18 nets beyond the functional ones.
     - medium
     - Taken. The bound is the count of the change's net list: the
       functional nets, the tie nets of every cluster used and the revision
       nets, each listed by name in the run record.
     - ``goals`` (``nets_rerouted``) in the change's sign-off, against
       ``build/eco/patch/nets.txt``
   * - The group clock means lie 18.3 ps apart at SS against the spread
       check's 20 ps, and release 1.2's aim of 15 ps was missed, so any
       change to clock wiring can fail the check with no clock cell to
       spend.
     - medium
     - Taken. The clock nets are held as special wires while the changed
       nets are routed, and the spread is given before and after.
     - ``make clock-spread`` on the change's layout at SS and FF

Review of the 1.0 GHz speed grade plan for release 2.0
------------------------------------------------------

Release 2.0 is a new base-layer layout of release 1.3's function, closed at
1.0 GHz at SS, 0.63 V, 100 C, within release 1.2's outline and pins, with the
testbench and the reference model held fixed while the RTL and the layout
change for speed. The cases below were found by reading the plan for 2.0
against release 1.3 and by trying the 1.0 GHz limits before they were fixed.
Cases 5, 7 and 9 are closed by the closure to 2.0, the others by the
preparation that builds both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - Draft limits for 1.0 GHz kept the 900 MHz port budgets (rename 440,
       load 610, training 550, issue 500 ps) while the plan scaled them. An
       SDC built to either figure fails one of the two grades, and
       ``ld_cancel`` would keep 355 ps inside the block.
     - serious
     - Taken. The budgets of the ports on ``clk`` scale by 1.000/1.111 (396,
       549, 495 and 450 ps, with ``rn_ready`` and ``rst_n`` at 450 ps), and
       each grade's constraints take exactly its own figures from one grade
       variable (specification, *Clocks, resets and modes*).
     - ``sdc`` and ``slack`` of both configurations (early runs of both on
       the placed trial r18, ``slack`` of the 1.0 GHz configuration on its
       routed layout)
   * - ``hresetn`` matches no port entry but the catch-all, so a catch-all
       scaled to 450 ps would hold a port on the unchanged 400 MHz ``hclk``
       to the core's budget.
     - serious
     - Taken. The catch-all stays at 500 ps for ``hresetn`` and the idle scan
       ports, and ``rst_n`` and ``rn_ready`` have entries of their own ahead
       of it.
     - ``sdc`` of the 1.0 GHz configuration (r18, 25 of 25 items)
   * - One design list and one SDC for two grades. The bench, the workload's
       power and the drop take the clock from the design list, and the
       power check wants the workload's clock within 1% of the SDC's period,
       so one configuration fails ``power``, and a fixed 1,111 ps in the
       report scripts gives 900 MHz figures.
     - serious
     - Taken. Each grade has its own design list, the constraints take the
       period from the grade variable, and the timing report, the activity
       run, the named mutants and the drop results take it from the grade.
     - ``power`` and ``ir`` of both configurations, passed in the first
       whole sign-off at 1.0 GHz (r19)
   * - The bench fails at the faster clock. Release 1.3's bench at 1.0 ns
       passes 10 of 12 runs. The training and resets runs place their AHB
       accesses a fixed number of phase periods of 2,500 cycles after a
       measured access, which at 1.0 ns lands in the past, and the refused
       access prints ERROR for a CTRL read in the first operating cycle.
     - serious
     - Taken. Each trial takes the first phase period that leaves room for
       its traffic, with every case, check and assertion kept. The ERROR
       read was the bench's: the access never reached the bus. With the
       placement fixed the block answers OKAY 0x0000000F in its first
       operating cycle, so the RTL is unchanged.
     - all 12 runs at 1.111, 1.05 and 1.0 ns, and the mutant draws of both
       configurations at their bars (r18)
   * - Insertion delay under the integrator. A tree built anew for 1.0 GHz
       can move the mean ``clk`` and ``hclk`` arrivals, against which the
       chip is balanced (264.7/172.3 ps and 160.6/100.6 ps at SS/FF in
       release 1.3), by more than the 5 ps that integration allows. The
       routed trial r18 moved ``clk`` to 274.9/177.9 ps, +10.2 ps at SS.
     - serious
     - Taken. ``make check-clock-arrival`` holds every clock within 5 ps of
       release 1.3's at SS and FF. The register clock gates are built at
       x5, which took a level out of the deepest gated branches, and a trim
       stage adds delay cells at the ports of clocks that come early. In
       r21 every clock lies within 3.7 ps (``clk`` -0.38 ps at SS, -1.40 ps
       at FF).
     - that check in ``make signoff`` and as a fault of both
       configurations (r21, r22)
   * - CI at the fold landing. ``make ci`` applied release 1.3's patches with
       no fuzz, so the first landing with the folded sources would fail, and
       the 1.0 GHz configuration would be judged only in a whole run.
     - serious
     - Taken. The fold commit takes the patching out of CI and runs release
       1.3's named mutants as ``make named-mutants`` over ``rtl/``. CI runs
       lock, design and bench of both configurations and the early
       sign-off of both.
     - CI on the fold and grade commits
   * - The worst 1.0 GHz path class was left out of the path summary: the
       disable bit through a bank's aged term and the lookup grants into
       CONFLICT_COUNT, r16's worst, about -93 ps at 1.0 ns on release 1.2's
       placement.
     - medium
     - Taken. It is a class of its own in ``make path-summary``, with the
       event counters' carry chains and every port class.
     - the placed trial's path report (r18), and the closure's
       before-and-after (r20: +122.1 ps, against +181.3 in r18 and +17.7
       in release 1.3)
   * - The floorplan check holds the starting utilization to 46% +/- 0.5%,
       release 1.3 sits at 45.55% with spares, and the outline may not grow,
       so a tighter synthesis and RTL changes for speed can pass 46.5%.
     - medium
     - Taken. The starting utilization is read at the first 1.0 GHz
       synthesis, and sizing for speed is left to placement repair.
     - the floorplan check in CI (46.01% in r18)
   * - The plan's wording put clock slew (43.7 ps in release 1.2, against
       the command's 60 ps) among the figures held within 20 ps.
     - medium
     - Taken. The 20 ps bar and the 15 ps aim cover group means, gated
       branches and bank clock pins only. Slew stays at the command's bar
       and the SDC's limit at every corner.
     - ``clocks`` and the spread check in the closure's sign-off (r21:
       clock-pin slew 31.1 ps at TT against 60 ps, ``electrical`` 13 of 13
       items against the Liberty limits at each corner)
   * - A README that names the folder holding the locked limits breaks the
       rule that the repository stands alone.
     - medium
     - Taken. Each release is rebuilt from its own commit against the
       limits file of that commit, and the README says how.
     - README

Review of the closure plan for release 2.0
------------------------------------------

The closure holds the mean clock arrivals within 5 ps of release 1.3's,
takes skew and hold buffers off the register-to-register classes, recovers
SLVT cells where paths keep their margin, sets the spare table for the new
placement and releases 2.0 in both configurations with the testbench and the
models fixed. The plan was read against the configurations, the Makefile,
runs r16, r18 and r19 and the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - Release steps in the wrong order. ``views/`` holds release 1.3's
       models and ``make views`` is not part of ``make signoff``, so the
       900 MHz configuration's ``rebuilt`` fails on the new layout, and the
       record rows of the open items stop fitting once the record is taken.
     - serious
     - Taken. The views, the spare table, the clock figures and the open
       items go in the layout commit, one clean ``make signoff`` runs
       there, and the record and the release run follow at a record
       commit, as at releases 1.2 and 1.3.
     - the release run
   * - Scan clock arrivals neither held nor measured. The integration notes
       give ``scan_clk0`` to ``scan_clk3`` insertion delays (236.1/153.0 ps
       at SS/FF for ``scan_clk1`` in r14), the rebuilt group trees carry
       them in shift, and r18 and r19 measured only ``clk`` and ``hclk``.
     - medium
     - Taken. The arrival check covers every clock in its mode at SS and
       FF. r19's layout has ``scan_clk1`` 21.3 ps late and ``scan_clk2``
       16.0 ps early at SS.
     - ``make check-clock-arrival``
   * - The arrival check is not held at release, and the product's grade has
       no bad inputs. An own check that only prints lets ``make release``
       pass with ``clk`` 10.2 ps late, and the 1.0 GHz configuration has no
       ``[[fault]]`` or ``[[rebuilt]]`` rows.
     - medium
     - Taken. The check fails on a late clock root, as a fault of both
       configurations, and the 1.0 GHz configuration holds the released
       views and every bad input of the own checks.
     - ``faults`` and ``rebuilt`` in both configurations
   * - RTL options against the utilization window. Moving the dispatch
       source compare to D0 adds about 320 flops, about 117 um2, against
       about 147 um2 left below 46.5% in the frozen outline.
     - medium
     - Taken. An RTL option is tried only with its area estimated and the
       window held. The closure changed no RTL.
     - the floorplan check
   * - Wrong reference figures. Release 1.3's mean ``clk`` arrival at FF is
       172.3 ps (r16), and the plan quoted release 1.2's 172.2. The command
       gives clock-pin slew at the typical corner only, and the constraints
       set no clock slew limit.
     - minor
     - Taken. The specification gives 172.3 ps. Slew is quoted from
       ``clocks`` at the typical corner and from ``electrical`` against
       the Liberty limits at each corner.
     - the specification and the closure's run record
