r11 to r13: bank clock hookup, sign-off and release of release 1.1
===================================================================

Release 1.1 was signed off by the command in r09 but not released, because
the project's clock spread check failed on the clock pins of banks 6 and 7
(+29.9 ps against 20 ps at SS) and the model check failed on the shift
models. These runs carry the fixes.

Causes and fixes
----------------

The bank gates hung on the net above the nearest ungated group 0 leaf. For
the east pair that net lay 63 um away and was driven by a ``BUFx4``, so the
bank clock pins came out late. An attempt in a dev build to hang each gate
directly on the tree net that timed nearest the target loaded leaf nets with
long wires, which moved the group 0 flops by 8 ps and left bank 7 at -24 ps
after routing. Each bank gate is now fed by a ``BUFx12f`` of its own, placed
beside the driver of an ungated group 0 leaf net, so the long wire never
loads the tree. The clock tree stage tries every leaf within 110 um, times the
bank clock pin on estimated wires, and keeps the leaf nearest a target 8 ps
ahead of the ungated group 0 flops. The lead lowers the hold that the banks'
inputs ask. Higher trunks are not tried, because the estimate put a bank on a
trunk about 10 ps later beside its flops than it came out after routing.

With the banks fixed, the dev layout failed on a gated branch instead: the
flops behind one entry gate came out 22.8 ps after the ungated group 1 flops
at SS, against 5.1 ps on the global-route estimate, because the long nets of
its subtree picked up coupling in detailed routing. The upper half of the
tree levels now get double spacing (``-apply_ndr half``), which brought the
worst branch to +16.0 ps on the same placement. A balancing buffer at the
roots of the earlier groups was also tried and dropped: the estimate after
the tree put the four group means within 6 ps, while the routed means lay
18 ps apart, so the buffer was chosen on figures that did not hold.

The flat reference of the model check held the clock gates' test enables at
1 in shift, where the timer passes no clock edge. It now holds them at 0,
which keeps the clock path through each gate. The hand-off scan writer and
the shift hold report gained ``CKINV`` cells, which timing repair put on one
chain.

The review of the revised bank hookup is in the design review, section
*Review of the bank clock hookup*.

r11: make signoff
-----------------

Commit 1a4286e, ``make signoff RUN=r11 SIGNOFF_FLAGS=--record`` in a clean
clone with an empty build folder and the lock beside it. The sign-off command
gave SIGNOFF PASS and every project check passed, but ``make`` stopped in the
cell growth report that follows them:

.. code-block:: text

   growth: unclassified cell bank_clock_buffer_7 (BUFx12f_ASAP7_75t_SL) at cts
   growth: FAIL 8 cells at cts fall into no class

The eight bank clock buffers had no class. Commit 238ab63 counts them as bank
clock buffers, and the run was repeated as r12.

r12: make signoff
-----------------

Commit 238ab63, rebuilt the same way. It took 50 minutes, and every figure
equalled r11's. The sign-off command ended:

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
   figures: power_mw=30.098 setup_slack_ns=0.072412 hold_slack_ns=0.011437
            cell_area_um2=8923.6 synth_cells=56465 exceptions=9 excepted_endpoints=708
   SIGNOFF PASS galatia_iq: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks on the same layout, and the hand-off reports, whose
negative checks each failed on their spoiled view as they must:

.. code-block:: text

   PASS scan_shift 16/16 chains shift, 0 unknown bits after capture, 0 bits differ between runs
   PASS reset_x 0 unknown control bits and 0 unknown data bits in 435 core and 193 fabric samples
   PASS slvt_share 10.54% of 65862 standard cells are SLVT (limit 25%)
   PASS ir_shift VDD 0.220%, VSS 0.211% of 0.7 V in shift (limit 2.4%)
   PASS clock_spread: group means 13.4 ps apart, branch of u_entries.g_entry\[2\].u_gate_tied.u_cell
        +16.0 ps from its group, at the slow corner, within 20 ps
   PASS clock_spread: group means 8.4 ps apart, branch of u_entries.g_entry\[31\].u_gate_tied.u_cell
        +8.5 ps from its group, at the fast corner, within 20 ps
   PASS handoff ir, both modes reported and drawn
   PASS handoff model check, 4 views within tolerance

r13: release run
----------------

``make release`` on r12's build, at commit 6ce0d94, which adds only r12's
figures, bump comments, pictures and reports. It took 27 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS galatia_iq: 31 passed; not applicable: frozen, antenna, levels

Every planted fault was caught, the late gated branch of the spread check
among them, and the record equalled r12's. Release 1.1 is released from this
build.

Before and after
----------------

==================================  ============  ============  ============
Figure                              r06 (1.0)     r09           r12 (1.1)
==================================  ============  ============  ============
Power at the workload               43.53 mW      29.92 mW      30.10 mW
of which SRAM banks                 20.62 mW      13.81 mW      13.81 mW
combinational logic                 9.94 mW       8.63 mW       8.74 mW
sequential cells                    9.01 mW       4.49 mW       4.51 mW
clock network                       3.97 mW       2.99 mW       3.04 mW
leakage (among them)                1.25 mW       1.14 mW       1.17 mW
Setup, func SS                      +25.8 ps      +63.4 ps      +72.4 ps
Setup, shift SS                     +1,525.1 ps   +1,456.9 ps   +1,452.9 ps
Hold, worst (FF)                    +11.7 ps      +12.1 ps      +11.4 ps
Placed cells                        69,599        66,727        65,862
Cell area                           9,203.7 um2   9,017.2 um2   8,923.6 um2
SLVT share                          17.94%        6.28%         10.54%
Static IR, func (worst rail)        1.924%        1.265%        1.420%
Static IR, shift (VDD, VSS)         0.227%        0.218, 0.199  0.220, 0.211
Group means apart, SS               12.3 ps       17.8 ps       13.4 ps
Worst gated branch, SS              none          12.2 ps       +16.0 ps
Bank clock pins, SS                 +6.4 to       +7.4 to       -9.2 to
                                    +13.7 ps      +29.9 ps      +0.1 ps
Port skew (sign-off)                8.8 ps        21.9 ps       19.4 ps
Clock slew (sign-off)               30.7 ps       36.3 ps       36.2 ps
Mean clock latency, clk, SS         228.2 ps      267.4 ps      263.7 ps
Wire length                         not recorded  622,917 um    617,747 um
Model check                         pass          1,235 finds   pass
Mutants caught                      30/30, 20/20  28/30, 20/20  28/30, 20/20
==================================  ============  ============  ============

The bank clock pins of r06 were measured with today's spread check on r06's
final database. The mean clock latency of r06 is the table of the integration
notes. Power of the banks, and the drop that rests on it, are estimates of
the typical-only bank view.

Hold buffers
------------

``make hold-causes`` on each final layout with the sign-off's fast parasitics
(``runs/r06_hold_causes.txt``, ``runs/r09_hold_causes.txt``,
``runs/r12_hold_causes.txt``):

================================  ======  ======  ======
Functional hold buffers           r06     r09     r12
================================  ======  ======  ======
bank input hold                   1,412   1,838   1,048
skew between group trees          109     161     169
short paths                       779     1,227   1,176
of which from input ports         774     1,223   1,167
total                             2,300   3,226   2,393
================================  ======  ======  ======

The bank inputs gave back 790 buffers against r09 and 364 against r06. The
buffers between group trees and on port paths were not reduced, and the total
is 93 above release 1.0.

Paths by class
--------------

``make path-summary`` at SS in func with the sign-off's parasitics. The r06
and r09 lines come from the same script run on those runs' final netlists and
parasitics, with today's functional constraints:

==============================  ==========  ==========  ==========
Worst setup slack               r06         r09         r12
==============================  ==========  ==========  ==========
the block                       +25.8 ps    +63.4 ps    +72.4 ps
wakeup-select loop              +204.5 ps   +136.1 ps   +155.8 ps
an entry's port field into an   +25.8 ps    +112.8 ps   +168.3 ps
event counter
clock gate enables              none        +113.2 ps   +160.9 ps
bank clock gate enables         none        +340.8 ps   +294.9 ps
paths into a bank               +215.8 ps   +147.3 ps   +199.3 ps
paths out of a bank             +259.5 ps   +173.4 ps   +205.1 ps
==============================  ==========  ==========  ==========

The loop lost 49 ps against release 1.0, because it launches from gated entry
and dependence flops, later than their ungated grants. The worst path of r12
runs from ``ld_cancel[1]`` into an entry's source ready bit. The worst gate
enable is a dependence row's, from an entry's valid flag through the fire
column (``runs/r12_paths.txt``).

Not done
--------

The two surviving mutants stay listed, since the testbench is locked. The dev
builds that chose the fixes were not recorded as runs of their own.
