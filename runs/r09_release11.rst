r09 and r10: sign-off and release run of release 1.1
=====================================================

Release 1.1 gates the clocks of registers that hold their value for most
cycles, and of the eight predictor banks, to bring the workload's power from
43.53 mW to at most 38.0 mW without changing the function or the outline.

r09: make signoff
-----------------

Commit 1a9cd4e, rebuilt by ``make signoff RUN=r09 SIGNOFF_FLAGS=--record``
in a clean clone with ``build/`` linked to an empty cache folder and the
locked limits, testbench and reference model beside the checkout. It took 36
minutes, 5 for the flow, 2 for the hand-off views and about 25 for the
sign-off command. The sign-off command ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       22 of 22 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: power_mw=29.924 setup_slack_ns=0.063421 hold_slack_ns=0.012149
            cell_area_um2=9017.2 synth_cells=56465 exceptions=9 excepted_endpoints=708
   SIGNOFF PASS galatia_iq: 30 passed; not applicable: frozen, antenna, levels, record

The goals now include the power target, ``power_mw`` at most 38.0. The
project's own checks on the same layout:

.. code-block:: text

   PASS scan_shift 16/16 chains shift, 0 unknown bits after capture, 0 bits differ between runs
   PASS reset_x 0 unknown control bits and 0 unknown data bits in 435 core and 193 fabric samples
   PASS slvt_share 6.28% of 66727 standard cells are SLVT (limit 25%)
   PASS ir_shift VDD 0.218%, VSS 0.199% of 0.7 V in shift (limit 2.4%)
   FAIL clock_spread: group means 17.8 ps apart, bank u_predictor.u_bank7.u_sram +29.9 ps
        from its group, at the slow corner, more than 20 ps

The spread check failed, so ``make signoff`` stopped there. The reports that
follow it were made afterwards on the same build, after r10, with ``make
handoff-reports`` and then ``make -k cell-growth hold-causes pictures``. The
drop results of both modes were written and drawn:

.. code-block:: text

   Mode   Rail Drop (mV) Drop (%) Power (mW)
   func   VDD       8.85    1.265      29.90
   func   VSS       8.16    1.166      29.90
   shift  VDD       1.53    0.218       6.04
   shift  VSS       1.39    0.199       6.04

The comparison of the timing models with flat timing failed on the shift
models only:

.. code-block:: text

   FAIL shift_ff: scan_out[9] delay_max against scan_clk2 has no path in the flat block
   FAIL shift_ss: ahb_hrdata[0] delay_min against scan_clk3: model 363.0 ps, flat 394.5 ps, -31.4 ps pessimistic, beyond 20.0 ps
   FAIL handoff model check, 1235 findings

The flat reference times shift with ``scan_en`` held at 1, and the timer
passes no clock edge through an integrated clock gate whose test enable is
held at 1, so the flops behind the 155 gates have no clock there while the
models, written by the layout tool, time them. The ten ``ahb_hrdata``
findings are minimum delays through the fabric read data register, which is
now behind a gate. The func models had no finding. The hand-off negative
checks were not run on this layout.

r10: release run
----------------

``make release`` (``signoff run signoff/galatia_iq.toml --release``) on r09's
build, at commit 4a172ea, which adds only r09's record and bump comments:

.. code-block:: text

   ERROR faults       4 of 5 items passed
         error late_branch: the command fails without the fault: make[1]: *** [Makefile:177: clock-spread] Error 1
   SIGNOFF FAIL galatia_iq (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The record check compared r09's figures and passed. Four faults were caught.
The fifth, a late gated branch for the spread check, could not be judged,
because the spread check already fails on the clean layout. Release 1.1 is
therefore not released.

Cause of the spread failure
---------------------------

Every gated branch lies within 12.2 ps of its group's ungated flops, and the
group means are 17.8 ps apart, within the 20 ps bar. The two banks of the east
pair are late:

.. code-block:: text

   clock: bank u_predictor.u_bank5.u_sram at  298.7 ps, +10.4 ps from the ungated mean of group 0
   clock: bank u_predictor.u_bank6.u_sram at  317.2 ps, +29.0 ps from the ungated mean of group 0
   clock: bank u_predictor.u_bank7.u_sram at  318.2 ps, +29.9 ps from the ungated mean of group 0

The clock tree stage hangs each bank's gate on the net above the nearest
ungated group 0 leaf. Most group 0 flops near the banks are now behind the
training gates, so the nearest ungated leaf of the east pair is far away and
its net reaches the gate over a long wire. The sign-off timing met every path
into and out of these banks. An attempt to pick, for each bank, the ungated
group 0 tree net whose arrival plus the gate's delay comes nearest the flops'
mean stopped in the clock tree stage, because no such net lies within 60 um
of bank 7. It was not carried into the flow. The next attempt must give the
east pair an ungated branch of its own near the banks.

Before and after
----------------

==================================  ===============  ===============
Figure                              r06 (1.0)        r09 (1.1)
==================================  ===============  ===============
Power at the workload               43.53 mW         29.92 mW
of which SRAM banks                 20.62 mW         13.81 mW
combinational logic                 9.94 mW          8.63 mW
sequential cells                    9.01 mW          4.49 mW
clock network                       3.97 mW          2.99 mW
leakage (among them)                1.25 mW          1.14 mW
Setup, func SS                      +25.8 ps         +63.4 ps
Setup, shift SS                     +1,525.1 ps      +1,456.9 ps
Hold, worst (FF)                    +11.7 ps         +12.1 ps
Hold, func SS                       +26.5 ps         +31.5 ps
Synthesized cells                   58,849           56,465
Placed cells                        69,599           66,727
Cell area                           9,203.7 um2      9,017.2 um2
SLVT share                          17.94%           6.28%
Static IR, func (worst rail)        1.924%           1.265%
Static IR, shift                    0.227% / 0.206%  0.218% / 0.199%
Group tree means apart, SS          12.3 ps          17.8 ps
Worst bank clock pin from group 0   not measured     +29.9 ps
Port skew (sign-off)                8.8 ps           21.9 ps
Clock slew (sign-off)               30.7 ps          36.3 ps
Mean clock latency (sign-off)       not recorded     267.4 ps
Wire length                         not recorded     622,917 um
Mutants caught                      30/30, 20/20     28/30, 20/20
==================================  ===============  ===============

All 1.1 figures are the sign-off command's, from r09 and repeated in r10,
except the spread, SLVT and shift IR, which are the project's own checks in
r09. The bank power and the drop that rests on it are estimates of the
typical-only bank view, whose clock energy is charged in every cycle the
clock reaches it. Gating the banks saves 6.81 mW there.

Hold buffers
------------

``make hold-causes`` on the final layouts, with the sign-off's fast
parasitics (``runs/r06_hold_causes.txt``, ``runs/r09_hold_causes.txt``):

================================  ======  ======
Functional hold buffers           r06     r09
================================  ======  ======
bank input hold                   1,412   1,838
skew between group trees          109     161
short paths                       779     1,227
of which from input ports         774     1,223
total                             2,300   3,226
================================  ======  ======

The job asked for the hold buffers that the trees cause to be removed. They
rose instead, in every class. The late east bank pair accounts for part of
the bank inputs, and group 0 now launches into groups 2 and 3 (109 buffers)
where it launched into none in r06. The port paths were not diagnosed. No
buffer was removed.

Mutants
-------

Two mutants survived the locked testbench. Survivor 13 holds
``u_entries.starved[18]`` at 1 in the starvation counter's gate enable, which
only opens that gate more often and changes no output. Survivor 22 holds bit 8
of a training slot's tag at 0 on the second update's path
(``u_predictor.g_slot[5].tag_q``). The bench is locked, so this needs a better
test that the block cannot add, and it stays listed.
