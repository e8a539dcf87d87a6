Release 1.2: spare cells, r14 and r15
=====================================

Release 1.2 puts spare cells and a metal revision field into the layout of
the block (specification, *Spare cells*), so that a late fix can be made in
the metal layers alone, and holds the pins and outline to release 1.1's. It
changes no function: the testbench, its runs and the power workload are
those of release 1.1, with one more directed case in the training run.

What changed
------------

* RTL: ID[3:0] comes from four tie cells behind ``iq_tie_cell``. The field
  reads 1, so ID reads 0x47510001 as before.
* Flow: a spare stage after global placement (``make spares``) places 49
  clusters of 19 cells and a spare tie cell beside each revision bit, all
  fixed in place. Spare flops join an ungated ``clk`` net before the tree and
  are stitched like other flops.
* Checks: ``make check-spares`` holds the layout to the specification's
  tables, with the ``spare_loaded`` fault. The sign-off configuration gains a
  ``[frozen]`` table that keeps ``pins``, ``pin_order`` and ``outline``
  against the floorplan of commit 238ab63 (``make frozen-start``). The
  floorplan check counts the spare cells in the starting utilization, and the
  parasitics read-back passes outputs on no net.
* Testbench: a case at the end of the training run in which tag bit 8 of the
  second update of a cycle decides the class seen at the issue ports.
* Reports: ``make hold-causes`` gives the registers that capture each input
  interface at FF against the register that the port budgets count from, and
  the shift hold report finds the group of gated registers.

Run r14
-------

One ``make signoff RUN=r14 SIGNOFF_FLAGS=--record`` of commit 525b3a5 in a
clean clone, with an empty build folder and the lock beside it. It took 58
minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       3 of 3 items passed
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       22 of 22 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS galatia_iq: 31 passed; not applicable: antenna, levels, record

Every own check passed on the same layout:

.. code-block:: text

   PASS scan_shift 16/16 chains shift, 0 unknown bits after capture, 0 bits differ between runs
   PASS reset_x 0 unknown control bits and 0 unknown data bits in 435 core and 193 fabric samples
   PASS slvt_share 6.12% of 65596 standard cells are SLVT (limit 25%)
   PASS ir_shift VDD 0.215%, VSS 0.196% of 0.7 V in shift (limit 2.4%)
   PASS check_spares: 49 clusters of 19 cells as specified, 735 gates and 98 flops, revision 1
        with 4 partners, tie nets within 4.32 um, registers within 21.6 um of a cluster (reach 25.0 um)
   PASS clock_spread: group means 18.3 ps apart, branch of u_entries.g_entry\[37\].u_gate_tied.u_cell
        +11.3 ps from its group, at the slow corner, within 20 ps
   PASS clock_spread: group means 9.6 ps apart, bank u_predictor.u_bank0.u_sram -8.3 ps from its
        group, at the fast corner, within 20 ps
   PASS handoff model check, 4 views within tolerance
   growth: PASS 55,668 synthesized and 65,596 placed standard cells
   hold_causes: PASS 2121 functional hold buffers, as make cell-growth counts

The mutants check caught 29 of 30 RTL mutants and 20 of 20 control mutants.
The tag mutant ``g_slot[5].tag_q[8]`` is now caught, in the training run at
cycle 4004. The one survivor is ``starved[18]`` held at 1 in the starvation
counter's gate enable, which only opens that gate more often and changes no
output.

Run r15
-------

``make release`` on r14's build at commit 5852c4d, which adds only r14's
record, bump comments, pictures and reports. It took 38 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS galatia_iq: 32 passed; not applicable: antenna, levels

Every planted fault was caught, the loaded spare gate of the spare check
among them, and the record equalled r14's. Release 1.2 is released from this
build. CI (``.ci/run`` with an empty HOME in a clean clone of commit 868f47e)
passed in 11.8 minutes, run beside r15.

Before and after
----------------

=================================  =============  =============
Figure                             r12 (1.1)      r14 (1.2)
=================================  =============  =============
Power at the workload              30.10 mW       29.91 mW
of which SRAM banks                13.81 mW       13.81 mW
combinational logic                8.74 mW        8.49 mW
sequential cells                   4.51 mW        4.55 mW
clock network                      3.04 mW        3.07 mW
leakage (among them)               1.17 mW        1.13 mW
Setup, func SS                     +72.4 ps       +49.8 ps
Setup, shift SS                    +1,452.9 ps    +1,430.7 ps
Hold, worst (FF)                   +11.4 ps       +10.1 ps
Synthesized cells                  56,465         55,668
Placed cells                       65,862         65,596
of which spare cells               none           935
Cell area                          8,923.6 um2    8,899.4 um2
SLVT share                         10.54%         6.12%
Static IR, func (worst rail)       1.420%         1.279%
Static IR, shift (VDD, VSS)        0.220, 0.211%  0.215, 0.196%
Group means apart, SS              13.4 ps        18.3 ps
Group means apart, FF              8.4 ps         9.6 ps
Worst gated branch, SS             +16.0 ps       +11.3 ps
Bank clock pins, SS                -9.2 to +0.1   -9.8 to +0.5
Bank clock pins, FF                -6.8 to -0.4   -8.3 to -2.4
Port skew (sign-off)               19.4 ps        23.2 ps
Clock slew (sign-off, TT)          36.2 ps        43.7 ps
Mean clk arrival, SS and FF        263.7, 171.9   264.7, 172.2
Mean hclk arrival, SS and FF       155.8, 96.7    160.6, 100.6
Wire length                        617,747 um     631,629 um
Model check, worst                 0.4, 18.8 ps   0.3, 14.4 ps
Mutants caught                     28/30, 20/20   29/30, 20/20
=================================  =============  =============

The spares by kind are 49 tie cells of each value, 98 each of INVx1,
NAND2x1, NOR2x1, AO22x1, XOR2x1 and BUFx2, 49 each of AOI22x1, OAI22x1 and
BUFx4f, 98 scan flops, and 4 revision partners (``make cell-growth``). The
mean arrivals are the sign-off command's, over the port registers. Bank
power, and the drop that rests on it, are estimates of the typical-only bank
view.

Worst setup path by class at SS, ``make path-summary``
(``runs/r12_paths.txt``, ``runs/r14_paths.txt``):

==============================  =========  =========
Class                           r12 (ps)   r14 (ps)
==============================  =========  =========
worst of the block              +72.4      +49.8
wakeup-select loop              +155.8     +120.4
entry port field to a counter   +168.3     +180.6
clock gate enable               +160.9     +141.6
bank clock gate enable          +294.9     +287.5
into a bank                     +199.3     +175.4
out of a bank                   +205.1     +137.2
==============================  =========  =========

The revision field changed the synthesized netlist well beyond its four tie
cells: 797 fewer cells, and a critical path that synthesis put elsewhere.
The worst path of r14 runs along an event counter's carry chain.

Hold buffers
------------

``make hold-causes`` with the sign-off's fast parasitics
(``runs/r12_hold_causes.txt``, ``runs/r14_hold_causes.txt``):

================================  ======  ======  ======
Functional hold buffers           r06     r12     r14
================================  ======  ======  ======
bank input hold                   1,412   1,048   944
skew between group trees          109     169     166
short paths                       779     1,176   1,011
of which from input ports         774     1,167   1,000
total                             2,300   2,393   2,121
================================  ======  ======  ======

The total is 179 below release 1.0 and the port paths 167 below r12, as the
release asked, but not by a change to the tree. The new section of the
report gives the cause of the port class. The registers that capture each
interface sit within 6 ps of the late arrival of the register that the port
budgets count from, and the port's minimum delay counts from that register's
early arrival, so each port path must cover the derate window of the whole
tree, 28.7 ps at FF for ``clk`` in r14:

.. code-block:: text

   interface        ports registers gates gated  clock late mean late min late max    gap buffers
   rename dispatch    168       170     0     0  clk       192.1    184.2    199.0   32.8     335
   lookahead PC       199       107     0     0  clk       186.4    182.2    189.8   27.0     364
   load wakeup         20       100     0     0  clk       191.2    187.9    198.5   31.9      58
   training           102        52     0     0  clk       184.9    183.1    187.2   25.6      93
   AHB                 52        52     1    48  hclk      113.2     78.0    115.1   22.9     144

   clock  reference register                                                 early   late
   clk    u_wakeup_matrix.g_row[15].g_column[33].g_cell.dependence_q$_DFF_P_/CLK  159.3  188.0
   hclk   u_ahb_slave.hs_addr_q[3]$_DFF_P_/CLK                                     90.4  113.1

In r12 the same gaps were 23.0 to 33.4 ps against a window of 28.9 ps. The fewer buffers of r14
come from the smaller netlist and placement, not from a smaller window.

Development builds
------------------

Each was a build of the flow in a scratch folder from a copy of an earlier
build, judged on the flow's own extraction. Arrivals marked (flow) are
``mean_clock_arrival`` on that extraction, which reads 2.8 ps above the
sign-off's for ``clk`` on r12's layout (266.5 against 263.7 ps at SS).

==  ==============================================  =========================================
#   Change                                          Result
==  ==============================================  =========================================
e1  first spare stage, 45 clusters aimed at 25 um   ``clk`` 253.4 ps at SS (flow), 13 ps low
                                                    against r12; group means 12.2 ps apart
e2  one BUFx12f between the ``clk`` port and the    tree one level deeper, ``clk`` 281.9 ps
    tree, 49 clusters, spare flops on ``clk`` only  (flow), 15 ps high; dropped
e3  no root buffer: r14's inputs                    ``clk`` 267.3 ps, ``hclk`` 163.3 ps
                                                    (flow); group means 18.3 ps apart at SS
e4  clock trunks routed on M4 to M6                 group means 17.6 ps apart; dropped
e5  later groups drawn a buffer nearer the ``clk``  11.7 ps apart on global routes, 22.6 ps
    port, judged on global routes                   after routing (spread check fails), and
                                                    ``clk`` 11 ps low; dropped
e6  leaf nets of port-capturing registers hung one  88 fewer hold cells; group 1's gated flops
    level higher                                    6 ps later; dropped
==  ==============================================  =========================================

The placement estimate that the tree is built on put the four group means
3.2 ps apart on r14's layout, and routing made group 1 17 ps and group 3
11 ps later than group 0. The global-route estimate showed that order (e5)
and predicted each step's change within 2 ps, but its gaps between groups
were off by up to 11 ps against the routed result, so it could not aim a
15 ps gap. e6 needs the spread check to set the early port registers apart
from its reference, and saved too little for that.

Open
----

* The group means lie 18.3 ps apart at SS against the release's aim of
  15 ps, within the spread check's 20 ps bar.
* The port-path hold class was not reduced by a change to the tree (e6 was
  dropped).
* The sign-off's mean ``hclk`` arrival moved 4.8 ps at SS and 3.9 ps at FF,
  within the 5 ps that integration allows but near it.
* ``starved[18]`` survives the mutants, as above.
